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
R3    Three lanes need two windows in the read registers at once      serious   ``LANES`` takes 1, 2 or 4                                     synthesis at each value
R4    A grid write held only for the next frame's first vertex        serious   Load window holds every context of the next frame             ``grid_window``
      lets later vertices read the old grid
R5    Two sets alternated by frame serve frame N+2 with frame N's     serious   Per-context set index; commit copies into an unused set       ``commits``
      set when short frames overlap                                             and waits while both are in use
R6    Control reset alone cleared the running frame's coefficients    serious   Committed sets live in the core domain                        ``reset_ctl``
R7    Core reset alone left grid words accepted into a dead core      serious   Core reset state passed to the control domain; SLVERR         ``reset_core``
R8    Registered ready inputs lose and repeat beats                   serious   Ready inputs drive their slice's load enable directly         ``backpressure``
R9    Reorder regions had no flow control against a loop that can't   serious   Accepted points stay in their list until written; tests       ``deep``, ``window_full``
      stall                                                                     issue only with list room; head reserve
R10   Reorder port caps throughput where points cost fewer than two   serious   Bypass for the oldest segment                                 ``workload`` figure
      corrections
R11   ECO freeze: full leaf clusters, gated leaves, a removed hold    serious   One enable net per front stage; ungated leaf with clusters    ``eco_words``; equivalence and sign-off
      input, a bubble that reaches the banks too late                           of at most 6 near the channels; 60% local density             of the changed revision (open)
R12   Subdivision region too small for its flip-flops                 serious   Regions sized from their own cells at 65%                      first placement's density and picture
R13   Bank field height, macro snapping, region overlaps, the         minor     Corrected in the floorplan script                             floorplan check in CI
      outline ratio, the one-lane estimate, ``ctl_phase`` exemption
====  ==============================================================  ========  ============================================================  ==========================================

The cases of the second reading are given in the following table.

====  ==============================================================  ========  ============================================================  ==========================================
Item  Failing case                                                    Severity  Fix                                                           Covered by
====  ==============================================================  ========  ============================================================  ==========================================
S1    Two leftmost tests that always fail fill the list of ten at     serious   The second test issues only with room for the first entry's   ``deep`` (zero-tolerance segments)
      depth 5, and the leftmost can no longer split: the engine                 descent to depth 8 (specification section 6.4)
      hangs
S2    An asynchronous reset assertion clears staging flops while the  serious   Reset assertion synchronized; the domain is blocked one       ``reset_both`` (reset in each cycle of a
      core copies them, and changes macro inputs between edges                  cycle before its flip-flops clear                             transfer), recovery and removal in timing
S3    A window opened at the running frame's end mixes grids inside   serious   Only frames that have issued nothing are held; the window     ``grid_window``
      an overlapping frame that had already started                             opens when every started frame has finished
S4    A waiting commit misses the next frame, or copies a mixture of  serious   New frames wait while a commit is pending; staging and        ``commits``
      two poses written meanwhile                                               commit writes wait until the copy
S5    Four-word chunks let at most 155 segments follow the oldest,    serious   Reorder window allocated by single words with flip-flop       ``window_full``, ``workload`` figure
      about 0.82 points per cycle for one long and 200 short                    links
      segments
====  ==============================================================  ========  ============================================================  ==========================================

3 Shared entry store
====================

The first full pass gave a die of 8.055 mm2 against the cap of 7 mm2, so the
32 contexts were reduced to small records that share one store of 64
pending midpoints. The changed plan was read against the requirements and
the plan once more, in the same way. Frame numbers in the last column are
those of the run's case files. The findings are given in the following
table.

====  ==============================================================  ========  ============================================================  ==========================================
Item  Failing case                                                    Severity  Fix                                                           Covered by
====  ==============================================================  ========  ============================================================  ==========================================
R14   With the in-test mark kept in the entry, a failed test must     serious   The record notes which of its first two entries is in test;   ``deep`` frames 9 and 10 (a segment that
      write the midpoint, the link to it and the tested entry back              an entry keeps only an accepted bit, and depth 8 follows      splits to depth 8, alone and among deep
      to pending. With one write a cycle the tested entry stays                 from the positions. A pick writes the record only, a pass     segments, within a cycle bound); the
      marked, is never picked again, and its context never closes               one entry, a fail one entry and one link                      store's one-write assertion in
      and, once oldest, stops every output                                                                                                    ``make sim``
R15   The accepted first entry is emitted in the cycle in which the   serious   An emission is held for one cycle while a decision for its    ``collision`` (reorder window filled,
      second entry's failed test returns. The midpoint is linked                context lands, so the two list updates never fall in one      points freed at sweeping intervals;
      behind the emitted entry and lost with it, the chord of S1 is             cycle                                                         at least four meetings in ``make sim``);
      formed from the wrong point, and each such cycle leaks one                                                                              end-of-run store check in every run
      store entry until only the oldest context can issue
R16   A deep segment is oldest while a younger one stores its point   moderate  The oldest open context is the oldest not yet closed. Its     ``window_full`` frame 3 (deep segments
      in the reorder macro and closes. When the deep one closes by              points bypass the macro only while nothing older waits        with slow one-point segments behind
      bypass, the next open segment has an empty chain, and a                   there, and the store and window reserves both belong to it    them), frame 4 (every context open,
      bypass would send its first point ahead of the waiting one                                                                              window full, oldest at depth 8)
R17   The ECO's one-cycle stall holds the issue register while the    serious   Every side effect of a pick is enabled by the issue stage's   The end-of-run store check in every base
      pick still reserves an entry and counts a test in flight for    (ECO)     enable net in the base revision                               run, and ``eco_words`` of the changed
      a test that never enters the pipeline. The entry is never                                                                               revision at four lanes (words beside a
      freed and the context never closes                                                                                                      context turning ready)
R18   The records and the store save about 12,980 flip-flops (0.82    serious   Every unit is counted against its estimate at the next        Per-unit synthesis table of the run
      mm2), but the store's multiplexers give some of it back, so               synthesis, widths beyond the number formats' needs are        record of the first synthesis after the
      3.81 mm2 of cells falls to about 3.0 mm2 at best, at the                  removed with the model changed alike, and no function is      store change
      budget. The rest of the logic is about twice its estimate                 cut. The design stays one flat level
      (keystone 28,900 cells against 12,000, chord 12,100 against
      5,000)
====  ==============================================================  ========  ============================================================  ==========================================

4 Changed revision
==================

The ECO revision ``gce_eco`` accepts grid words during frames. The change
is given in the following table, and its runs are made with
``make sim_eco``.

====  ==============================================================  ========  ============================================================  ==========================================
Item  Failing case                                                    Severity  Fix                                                           Covered by
====  ==============================================================  ========  ============================================================  ==========================================
E1    A grid word during a frame finds no free bank cycle at four     serious   A refused word holds the pick for one cycle, then a           ``eco_words`` and ``eco_resets`` at one
      lanes, and a held issue register would read its context a                 registered stall holds the front stages for one cycle, so     and four lanes, with stalls, words beside
      cycle late or keep a stalled pick's side effects (R17)                    the stall never meets a pick; points switch once from the     a context turning ready and words to the
                                                                                old word to the new one in issue order                        read bank word counted
====  ==============================================================  ========  ============================================================  ==========================================
