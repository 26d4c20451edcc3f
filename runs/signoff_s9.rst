.. ============================================================================
.. signoff_s9.rst: sign-off run S9 of gce_eco on ECO run E2
.. ============================================================================

=============================================
S9: sign-off of gce_eco on E2, SIGNOFF PASS
=============================================

1 Run
=====

S9 ran ``signoff run signoff/gce_eco.toml -j 3 --record`` on run E2, the
functional ECO of ``gce_eco`` on the routed database of R16, from the main
checkout at commit 2854800 (patch of ce813cc). It took 8,910 s and ended
with SIGNOFF PASS of ``gce_eco``: 30 groups passed, and rebuilt, levels,
faults and record had nothing to judge. Its figures were written into
``runs/signoff.csv``. Two earlier starts were stopped: one on a bench that
overrode the design's parameters and found no case data, one on a frozen
list that named fill cells instead of the swept gate.

2 Results
=========

The main figures are given in the following table.

========================  ===================================================
Figure                    S9
========================  ===================================================
Frozen base               8 of 8; the swept gate and the two new flops excepted
ECO cells (goal)          119 added or moved, at most 150
Setup / hold slack (ns)   +0.243 / +0.129, 36 of 36 slack items
Power on the workload     85.18 mW, typical corner
IR drop                   VDD 0.118%, VSS 0.083% of the 3% limit
Coverage                  lines 99.887%, branches 98.976%
Mutants                   29 of 30 over all modules, 17 of 20 in control
Throughput per lane       250 corrections per 1,000 cycles
========================  ===================================================

.. code-block:: text

   SIGNOFF PASS gce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

3 Left open by the run
======================

* The DRC group ran the kit's main rules without its extra rules.
* The bench was the one from before the two frames that ``deep`` gained
  for survivor 90 (commit 291ad85); the patch was rebased onto it after
  the run (commit b70fe6e).
* The mutation check left survivors 7, 90 and 100 (the store link,
  context 19's start point and the reorder window register, as in S8,
  where the last is 97) and survivor 97 of this draw, ``block`` of bank 0
  stuck at 0 in ``!block`` of ``gce_bicubic.sv`` line 230 of the patched
  RTL, which is new and not yet analysed.
