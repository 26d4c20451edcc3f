.. ============================================================================
.. release_1_0.rst: release runs of gce and gce_eco
.. ============================================================================

=======================================
Release 1.0: release runs S10 and S11
=======================================

1 Runs
======

Release 1.0 is commit c930de9. Its design, testbench, constraints, flow and
sign-off configuration are those of the sign-off runs S8 (``gce`` on R16)
and S9 (``gce_eco`` on E2), with the two frames that ``deep`` gained for
survivor 90 of S8 (commit 291ad85) and the changed revision's patch
rebased onto them (commit b70fe6e). The layouts are R16 and E2, unchanged.

Each revision had one release run, ``signoff run signoff/NAME.toml -j 3
--release``, which applies the release bars and compares every recorded
figure with ``runs/signoff.csv`` (within 2%). The runs are given in the
following table.

====  ========  ================================  ===========  ========  ==============
Run   Revision  Database                          Checkout     Time (s)  Verdict
====  ========  ================================  ===========  ========  ==============
S10   gce       R16                               0f82429 (1)  7,421     SIGNOFF PASS
S11   gce_eco   E2 on R16                         c930de9      8,056     SIGNOFF PASS
====  ========  ================================  ===========  ========  ==============

(1) Commit c930de9 changes only a comment in ``signoff/gce_eco.toml``,
which S10 does not read.

2 gce (S10)
===========

Every group passed, and frozen, rebuilt, levels and faults had nothing to
judge. All 19 recorded figures equal those of S8, and the main figures are
given in the following table.

========================  ===================================================
Figure                    S10
========================  ===================================================
Setup / hold slack (ns)   +0.244 / +0.129, 36 of 36 slack items
Power on the workload     85.08 mW, typical corner
IR drop                   VDD 0.118%, VSS 0.083% of the 3% limit
DRC / LVS                 590 rules of the kit's deck, no marker / 0 opens,
                          0 shorts, 705,550 instances compared
Coverage                  lines 99.887%, branches 99.826%
Mutants                   29 of 30 over all modules, 19 of 20 in control
                          (one of them proved equivalent)
Throughput per lane       250 corrections per 1,000 cycles
Die                       6.437 mm2, 70.4% utilization
========================  ===================================================

The mutation check left survivors 7 (the store's accepted bit) and 97
(``close_oldest_q`` without reset), both argued in the survivors' record
(sections 2.2 and 3). With the new frames of ``deep`` no other survived.
The rtl group proved 25,240 of 26,703 registers' next states, and the rest
showed no difference in 64 random runs of 20,000 cycles. The last lines of the log are given below.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 7065 s
   PASS  mutants      2 of 2 items passed, 7387 s
           note: survivor 7 (all): rtl/gce_subdiv_store.sv:116: u_subdiv.u_store.g_entry[53].entry_accept_q stuck at 0 ...
           note: survivor 97 (control): rtl/gce_rob.sv:412: u_rob_unit.close_oldest_q is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 gce_eco (S11)
===============

Every group passed, and rebuilt, levels and faults had nothing to judge.
All 20 recorded figures lie within 2% of those of S9, and the main figures
are given in the following table.

========================  ===================================================
Figure                    S11
========================  ===================================================
ECO cells (goal)          119 added, 0 moved (1 removed), at most 150
Frozen base               8 of 8, no change to placement, clock tree, pins,
                          outline or the TopMetal1 grid
Setup / hold slack (ns)   +0.243 / +0.129, 36 of 36 slack items
Power on the workload     85.18 mW, typical corner
IR drop                   VDD 0.118%, VSS 0.083% of the 3% limit
DRC / LVS                 590 rules of the kit's deck, no marker / 0 opens,
                          0 shorts, 705,294 instances compared
Coverage                  lines 99.887%, branches 98.976%
Mutants                   29 of 30 over all modules, 18 of 20 in control
                          (two of them proved equivalent, one set aside
                          and redrawn)
Throughput per lane       250 corrections per 1,000 cycles
========================  ===================================================

The mutation check left survivors 7, 97 and 100 of the S9 draw, with the
outcomes of the survivors' record, section 4. Survivor 90 of S9 is caught
by the new frames of ``deep``. The rtl group proved 25,354 of 26,726
registers' next states, and the rest showed no difference in 64 random
runs of 20,000 cycles. The last lines of the log are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 7671 s
   PASS  rtl          7 of 7 items passed, 8015 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gce_eco: 31 passed; not applicable: rebuilt, levels, faults

4 Not run
=========

* The kit's extra design rules and its density rules. A release run of a
  block over 10,000 cells leaves the extra rules out.
* The shift mode was not searched by the crossings group.
* The clock insertion delay at the slow corner (2.551 ns on R16, the
  project's clock report) is over the plan's budget of 2.5 ns and within
  the specification's 3.0 ns. No release bar judges the plan's budget.
