.. ============================================================================
.. eco_r11.rst: run R11, the kit's via resistances and the routed ECO stage
.. ============================================================================

===========================================================
Run R11: the kit's via resistances and the routed ECO stage
===========================================================

1 Diagnosis
===========

Sign-off run S2 on the layout of R10 missed hold at the fast corner by
0.098 ns on 201 scan data inputs, where the flow had read +0.074 ns on its
own extraction. The worst path, into ``u_bicubic.read_data[330]``, was
timed in the layout tool on the same database twice, once with the flow's
SPEF and once with the SPEF that sign-off had extracted in S2:

===========================================  ===========  ==================
Quantity                                     Flow's SPEF  Sign-off's SPEF
===========================================  ===========  ==================
Hold slack of the path, fast corner          +0.214 ns    -0.137 ns
Gated clock stage ``clkbuf_2_2_0__001893_``  0.401 ns     0.774 ns
Resistance of the net ahead of it            1.62 kohm    4.48 kohm (flow's
                                                          extraction with
                                                          the kit's cuts)
===========================================  ===========  ==================

The capture clock runs through a long gated clock net, and its resistance
nearly tripled once the vias were priced as the kit prices them. The
platform's RC settings give Via1 to Via4 2 ohm a cut and write that into
the database, from which the extraction takes it; the kit's technology LEF
gives 20 ohm, and sign-off extracts with the kit's values. The flow had
therefore built and repaired the clock tree and the hold paths on clock
nets that were too fast.

2 Changes
=========

* Estimates and extraction take every cut layer's resistance from the
  kit's technology LEF (``read_timing`` in ``flow/settings.tcl``).
* Detailed placement pads crowded channel-entry windows for up to twelve
  passes and six sites a side (six passes and four sites before).
* A routed ECO stage, ``11_eco`` (``flow/eco.tcl``), follows the routed
  repair. It extracts the layout once, times the slow corner with 12% more
  and the fast corner with 12% less capacitance (sign-off's maximum and
  minimum RC lie about 11% from nominal), puts a buffer in front of each
  macro clock pin that the clock reaches before the earliest register,
  repairs slew, load, setup and hold with 10% and 0.10 ns in hand, and
  routes the changed nets again. It runs up to three rounds until one
  meets every target. Every later step reads its database.

3 Results
=========

R11 ran the whole flow on commit 306c0ac (the RTL of the freeze, 8 routing
threads). The figures by stage are given in the following table. Slacks
up to the routed repair are the flow's, at the slow and fast corners on
one nominal extraction with the kit's cuts; the ECO stage's are at the RC
corners.

=====================  =========  =========  =====================================
Stage                  Setup      Hold       Notes
=====================  =========  =========  =====================================
Detailed placement     n/a        n/a        63.9% utilization; padding left one
                                             watched window at 60.1% in its last
                                             pass, none over 60% in the floorplan
                                             check
Global route           -3.518     +0.022     34 gcell edges over their tracks after
                                             the incremental repair
Detailed route         -0.654     +0.054     0 router violations
Routed repair          +0.189     +0.115     75% utilization
ECO, round 1           -0.054     +0.097     two macro clock buffers, 4,850 hold
                                             buffers; a bank read net that the
                                             round rerouted round congestion lost
                                             0.23 ns
ECO, round 2           +0.106     +0.105     met; 76% utilization, 0 router
                                             violations
=====================  =========  =========  =====================================

Checks on the final database of R11:

* ``make route_check``: all twelve items pass (setup +0.106 ns and hold
  +0.105 ns at the RC corners, no router violation, no unrouted net).
* ``make clock_report``, each corner with its own SPEF: insertion delay
  2.890 ns and skew 0.547 ns at the slow corner, 1.424 ns and 0.343 ns at
  the fast one. Before the macro clock buffers, the slow corner's skew was
  0.650 ns, between the vertex buffer's SRAM (2.247 ns) and the read
  registers behind the row clock gate (2.897 ns).
* ``make check_floorplan``: every channel-entry window at or under 60%
  (densest 59.7%); the outline stays open.
* ``make scan_shift`` (16 chains pass), ``make scan_shift_bad`` (the broken
  copy fails in exactly its broken chains), ``make reset_x`` (no output
  unknown after reset, RTL and routed netlist), ``make equivalence``
  (proved) and the GDS merge (370.4 MB) pass.

4 Sign-off
==========

Sign-off's slack and electrical groups ran on an earlier state of R11, the
first ECO round without the macro clock buffers (flow: setup +0.095 ns,
hold +0.096 ns at the RC corners). Every item passed in both modes at every
corner (worst setup +0.167 ns at the slow corner, worst hold +0.124 ns at
the fast one, no slew, load or fanout miss); only the pending rows for hold
and slew failed, since nothing failed under them, and they were removed.

Sign-off run S3, on the layout of R10, was stopped after 1 h 33 min, when
R11 had replaced that layout. By then lock, design, size, structure,
equiv, grid, placement, bench (runs of 42 s in all) and coverage had
passed. The whole sign-off run on R11 is recorded in
``runs/signoff_s4.rst``.
