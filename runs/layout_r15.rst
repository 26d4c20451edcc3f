.. ============================================================================
.. layout_r15.rst: run R15 and sign-off run S7, the RTL of fabe782
.. ============================================================================

==========================================
R15 and S7: the frozen RTL of fabe782
==========================================

1 Layout
========

R15 ran the whole flow on the RTL of fabe782 (144,695 cells at
synthesis), with the lane registers held west of the bank field and each
bank's read registers held in its channel during global placement (commit
f4766a8; the run's placement script differed from it only in comments and
in a name match that found nothing). The same netlist without those guides
failed global routing, with 803 nets through one channel entry of 526
tracks. The figures are given in the following table.

==============================================  ==================
Figure                                          R15
==============================================  ==================
Gcell edges over their tracks, first route      0 (12 over the adjusted capacity, all with free tracks)
Gcell edges over their tracks, after repair     0 (25 over the adjusted capacity)
Hold buffers of the repair on global routes     2,112
Setup at the end of global route (ns)           +0.508
Router violations                               0
Routed ECO stage                                met in round 1
Setup / hold, flow at the RC corners (ns)       +0.172 / +0.111
Utilization at the end                          75%
Clock insertion, slow / fast (ns)               2.404 / 1.146
Clock skew, slow / fast (ns)                    0.302 / 0.201
==============================================  ==================

The own checks on R15: the route check (12 of 12), the clock report, scan
shift through 16 chains of 1,668 and 1,669 flops and its broken copy, the
four-state reset run and the equivalence proof pass. The floorplan check
passes but for the front stage density: 52 of 547 windows are over 60%
(densest 84.8% at the west edge below the vertex buffer), which stands in
``signoff/pending``; its cause is not yet found.

2 Sign-off run S7
=================

S7 ran ``signoff run signoff/gce.toml -j 3`` on R15 with every group but
the bench, coverage, mutants, gate simulation and RTL check (``--only``),
so that it ended within the session; CI's sign-off lane runs the bench,
coverage and mutants on every landing. It took 4,743 s. All 22 groups
that ran passed: design, size, placement, structure, antenna, grid,
equiv, crossings, lvs, parasitics, electrical, corners, slack (36 of 36),
macros, power, drc (the kit's 590 rules, without its extra rules and
density), exceptions, constrained, clocks, sdc, ir and routing. The goals
group stopped on its throughput item, which needs the bench's figure and
so cannot be judged without the bench. The run's figures line reads:

.. code-block:: text

   figures: synth_cells=1.4468e+05 die_area_um2=6.437e+06 core_area_um2=6.3253e+06
   cell_area_um2=3.6494e+06 wire_length_um=1.2081e+07 power_mw=87.564 period_ns=7.5
   setup_slack_ns=0.2824 hold_slack_ns=0.12975 timed_endpoints=1.3629e+05
   SIGNOFF FAIL gce (not signed off): 22 passed; failed: goals; not run: lock, bench,
   coverage, mutants, gatesim, rtl, frozen, rebuilt, levels, faults, record

S7 is not a sign-off: the whole run with the bench, gate simulation and
RTL check on R15 is the next step.
