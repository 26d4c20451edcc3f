.. ============================================================================
.. first_placement.rst: first placement at one lane
.. ============================================================================

================================
R03: first placement at one lane
================================

1 Result
========

The LANES = 1 netlist of R02 was placed on the planned floorplan, scaled
to its measured area: cells of 4.62 mm2 with flip-flops at their scan
area plus 1.092 mm2 of macros at 62% give a core of 3,728.2 by 2,475.9 um
and a die of 3,748.3 by 2,498.6 um (9.37 mm2). All 34,456 flip-flops
became scan flip-flops in 16 chains of 2,153 or 2,154. Utilization was
64.7% after repair. The floorplan check passed 14 of its 16 items and
failed the outline (over 7 mm2) and the density at the bank channel
entries (71% against 60%).

The worst placed paths are listed in the following table.

=========  ==========================================  ===========================================
Slack      From                                        To
=========  ==========================================  ===========================================
-1.899     port ``ctl_rst_n``                          ``u_regs.coef0_q[131]``
-1.627     ``u_chord.side_s6[72]``                     ``u_subdiv.g_ctx[20].u_context.ready_q``
-1.129     ``u_bicubic.pass[1]``                       ``u_bicubic.g_lane[0].u_lane.product_x[0]``
-0.877     ``u_bicubic.column_weight[15]``             ``u_lane.product_y[1]``
-0.834     ``u_rob_unit.release_q[11]``                ``u_rob_unit.release_q[12]``
-0.812     ``u_subdiv.iss_set``                        ``u_keystone.p20[42]``
-0.800     ``u_subdiv.cand_q[0]``                      ``u_rob_unit.link_q[484][2]``
-0.672     ``u_keystone.reciprocal_s6[1]``             ``u_keystone.py_high[39]``
=========  ==========================================  ===========================================

2 Diagnosis and fixes
=====================

- The reset ports reached core registers through the scan bypass of the
  reset synchronizer, which synthesis had merged into the following logic
  where case analysis on ``scan_mode`` no longer cut it. The bypass is now
  a kit multiplexer cell kept by synthesis.
- A decision updated a context's list and its ready flag in one cycle.
  The decision is to be registered before the update.
- At one lane the row and weight selection of the lane sat in front of
  its multiplier, and the keystone selected its coefficient set in front
  of its 24 by 24 products. Both selections move a stage earlier.
- Emission chose a context through the reorder window's ready into a link
  write in one cycle.
