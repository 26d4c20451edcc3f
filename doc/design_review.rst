.. ============================================================================
.. design_review.rst: review findings against the plan
.. ============================================================================

==========================
Narberth-GCE design review
==========================

1 Scope
=======

The plan was read against the requirements by reviewers who had no part in
it, with concrete cases worked through it step by step. A second reading
added cases S1 to S5. The plan and the specification carry every fix below.
Each row names the testbench run (``+test=NAME``) or flow step that covers
it.

2 Findings
==========

The findings of the first review are given in the following table.

====  ==============================================================  ========  ============================================================  ==========================================
Item  Failing case                                                    Severity  Fix                                                           Covered by
====  ==============================================================  ========  ============================================================  ==========================================
R1    One test in flight per context and round-robin contexts: a      serious   Contexts close on their last emission and are reused in any   ``workload`` figure, ``deep``
      15-test segment in every 32 holds the engine at about 0.15                order; lists of ten with two tests in flight; a 512-point
      corrections per cycle                                                     reorder window
R2    Clamped window origin with unshifted weights returns the        serious   Weights shifted by the clamp and merged at the edge (edge     ``grid_edges``
      surface one or two rows off at the grid edges                             replication), in the RTL and the model
R3    Three lanes need two windows in the read registers at once     serious   ``LANES`` takes 1, 2 or 4                                      synthesis at each value
R4    A grid write held only for the next frame's first vertex        serious   Load window holds every context of the next frame             ``grid_window``
      lets later vertices read the old grid
R5    Two sets alternated by frame serve frame N+2 with frame N's     serious   Per-context set index; commit copies into an unused set       ``commits``
      set when short frames overlap                                             and waits while both are in use
R6    Control reset alone cleared the running frame's coefficients    serious   Committed sets live in the core domain                        ``reset_ctl``
R7    Core reset alone left grid words accepted into a dead core      serious   Core reset state passed to the control domain; SLVERR        ``reset_core``
R8    Registered ready inputs lose and repeat beats                   serious   Ready inputs drive their slice's load enable directly         ``backpressure``
R9    Reorder regions had no flow control against a loop that can't   serious   Accepted points stay in their list until written; tests      ``deep``, ``window_full``
      stall                                                                     issue only with list room; head reserve
R10   Reorder port caps throughput where points cost fewer than two   serious   Bypass for the oldest segment                                 ``workload`` figure
      corrections
R11   ECO freeze: full leaf clusters, gated leaves, a removed hold    serious   One enable net per front stage; ungated leaf with clusters    ECO run (open)
      input, a bubble that reaches the banks too late                           of at most 6 near the channels; 60% local density
R12   Subdivision region too small for its flip-flops                 serious   Regions sized from their own cells at 65%                      first placement's density and picture
R13   Bank field height, macro snapping, region overlaps, the         minor     Corrected in the floorplan script                             floorplan check in CI
      outline ratio, the one-lane estimate, ``ctl_phase`` exemption
====  ==============================================================  ========  ============================================================  ==========================================

The cases of the second reading are given in the following table.

====  ==============================================================  ========  ============================================================  ==========================================
Item  Failing case                                                    Severity  Fix                                                           Covered by
====  ==============================================================  ========  ============================================================  ==========================================
S1    Two leftmost tests that always fail fill the list of ten at     serious   The second test issues only with room for the first entry's  ``deep`` (zero-tolerance segments)
      depth 5, and the leftmost can no longer split: the engine hangs           descent to depth 8 (specification section 6.4)
S2    An asynchronous reset assertion clears staging flops while the  serious   Reset assertion synchronized; the domain is blocked one      ``reset_both`` (reset in each cycle of a
      core copies them, and changes macro inputs between edges                 cycle before its flip-flops clear                              transfer), recovery and removal in timing
S3    A window opened at the running frame's end mixes grids inside   serious   Only frames that have issued nothing are held; the window    ``grid_window``
      an overlapping frame that had already started                             opens when every started frame has finished
S4    A waiting commit misses the next frame, or copies a mixture of  serious   New frames wait while a commit is pending; staging and       ``commits``
      two poses written meanwhile                                               commit writes wait until the copy
S5    Four-word chunks let at most 155 segments follow the oldest,    serious   Reorder window allocated by single words with flip-flop     ``window_full``, ``workload`` figure
      about 0.82 points per cycle for one long and 200 short segments           links
====  ==============================================================  ========  ============================================================  ==========================================
