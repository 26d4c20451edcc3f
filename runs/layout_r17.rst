.. ============================================================================
.. layout_r17.rst: run R17, the clock tree's skew bound
.. ============================================================================

========================================
R17: the clock tree's skew bound
========================================

1 Cause
=======

R16 ended with a clock insertion delay of 2.551 ns at the slow corner,
51 ps over the plan's budget of 2.5 ns (``runs/layout_r16.rst``, section
4). The clock report was run again on each saved stage of R16 to find
where the delay came from. Its figures (late side, 5% derate) are given in
the following table.

===============================  ===============  ==========  ==========  ==========
R16 stage                        Parasitics       Earliest    Latest      Skew
===============================  ===============  ==========  ==========  ==========
Clock tree (7_cts)               placement        1.898 ns    2.211 ns    0.313 ns
Global route (8_global_route)    global routes    1.942 ns    2.385 ns    0.443 ns
Detailed route (9_route)         nominal RC       1.881 ns    2.312 ns    0.431 ns
Routed repair (10_repair)        nominal RC       2.084 ns    2.422 ns    0.338 ns
Routed ECO (11_eco)              maximum RC       2.158 ns    2.551 ns    0.392 ns
===============================  ===============  ==========  ==========  ==========

The tree builder's own figures at the tree stage were 1.805 to 2.103 ns
(0.298 ns of skew), with a warning that routing may add about 0.11 ns of
skew. Routing added 0.12 ns, and the routed skew of 0.43 ns was over the
0.35 ns that the routed retune at the start of the routed repair holds.
The retune evened it in two rounds that changed 2,139 clock cells and
connections, among
them trunk buffers that the latest sinks share (``clkbuf_1_0_0_clk`` and
``clkbuf_3_2__f_clk`` went from ``sg13g2_buf_16`` to ``sg13g2_buf_8``).
That raised the earliest sink by 0.20 ns, but also the latest by 0.11 ns:
bank 3's clock pin went from 2.283 to 2.422 ns. The rest, 0.13 ns, is the
maximum RC corner against nominal.

The latest sinks after routing but before the retune were not the banks
but registers of the shared store behind their clock gates
(``u_subdiv.u_store.g_entry[57]``, 2.312 ns), whose gated branches span up
to 600 um and came out about 0.19 ns later than estimated. The branch to
the bank field runs its vertical wires round the banks, at x = 2,231 um
and 3,099 um, since the banks block Metal4 (R16's net
``clknet_8_15__f_clk`` carries 0.28 pF against the estimate's 0.16 pF),
but it was not the latest before the retune.

So the cause is the skew bound of the tree builder: it left no room for
what routing adds, and the retune then paid for the routed skew with
insertion delay.

2 Trials
========

Each trial ran the tree stage and global route from R16's placement with
another skew bound of the builder and the same slew aim of 0.16 ns, and
the two closest were run to the routed ECO stage in scratch folders. The
results are given in the following table: the builder's own latency range
and skew, then the clock report's latest sink and skew at global route,
after detailed routing (nominal RC) and at the end (maximum RC).

=====  ======  ==================  =============  =============  =============
Trial  Bound   Tree (builder)      Global route   Routed         End, slow
=====  ======  ==================  =============  =============  =============
R16    0.35    1.805-2.103, 0.298  2.385, 0.443   2.312, 0.431   2.551, 0.392
R17a   0.22    2.049-2.225, 0.177  2.521, 0.349   not run        not run
R17b   0.25    1.938-2.084, 0.146  2.435, 0.361   2.334, 0.310   2.442, 0.341
R17c   0.27    1.912-2.097, 0.186  2.362, 0.272   2.308, 0.292   2.405, 0.305
R17d   0.30    1.752-2.051, 0.298  2.453, 0.441   not run        not run
=====  ======  ==================  =============  =============  =============

All figures are in ns. With a bound of 0.22 ns the builder held back
0.23 ns for what routing may add and built the whole tree 0.12 ns later;
with 0.30 ns it kept R16's tree skew of 0.30 ns. With 0.27 ns the tree is as late
as R16's and its skew 0.11 ns smaller, and the routed skew stays under the
retune's 0.35 ns, so the retune's round was undone and the tree kept its
sizes. R17c's bound was taken into the flow (commit a035c25).

3 Rings of wire
===============

The route check of the first full run failed on two wiring faults: rings
of wire on Metal1 on nets ``_000689_`` and ``_000702_``, which join an
output of the vertex buffer's macro to a ``sg13g2_buf_1`` and the antenna
diode beside it. The router joined the diode's pin and the buffer's input,
which abut, by a Metal1 strip over the diode's pin and a Metal2 jog
between two vias on that pin. Both rings were left by detailed routing and
kept by the routed repair; R16 had none, by the routing alone.

Five fixes were tried on R17c's database in the ECO stage. The layout tool's
own mending step left both rings, routing the two nets again alone gave
the same rings, mirroring the diodes left one, and
freeing the nets of every cell on the faulty nets freed all outputs of
the vertex buffer and gave four. The fix taken (commits 468f617, 40e874c
and 9676be3): the ECO stage routes again every net that the wiring check
names, and a diode on such a net that abuts another cell of the net moves
away from it, into free sites on its far side or, where the row is full,
by swapping places with the cell that abuts it there. On R17 three diodes
moved, 18 nets were routed again, and no wiring fault is left. The route
check takes its count from a hook of the layout tool (``tools/``) and
fails where the tool has none.

4 Results
=========

R17 ran the whole flow of commit 10c2e24 on the RTL of fabe782. Every stage
up to detailed placement is R16's (the content stamps matched), and the
tree stage and global route repeat R17c exactly. The figures are given in
the following table, beside R16.

==============================================  ================  ================
Figure                                          R16               R17
==============================================  ================  ================
Front stage windows over 60%, densest           0, 59.9%          0, 59.9%
Channel entry windows, densest                  37.4%             37.4%
Gcell edges over their tracks, first route      0                 0
Gcell edges over their tracks, after repair     0                 0
Hold buffers of the repair on global routes     1,670             1,659
Setup at the end of global route (ns)           +0.442            +0.562
Router violations                               0                 0
Setup after detailed routing (ns)               -0.330            +0.105
Routed retune                                   2 rounds kept     1 round undone
Hold buffers of the routed repair               15,807            24,945
Routed ECO stage                                met in round 1    met in round 1
Setup / hold, flow at the RC corners (ns)       +0.106 / +0.114   +0.106 / +0.115
Wiring faults                                   0                 0 (2 rings mended)
Utilization at the end                          70%               72%
Clock insertion, slow / fast (ns)               2.551 / 1.159     2.404 / 1.096
Clock skew, slow / fast (ns)                    0.393 / 0.202     0.305 / 0.142
==============================================  ================  ================

The clock insertion delay at the slow corner is 96 ps inside the plan's
budget of 2.5 ns, and the skew 95 ps inside the plan's 0.4 ns. The own
checks on R17 pass: the floorplan check, the route check, the clock
report, scan shift through 16 chains of 1,668 and 1,669 flops and its
broken copy, the four-state reset run and the equivalence proof.

The routed repair added 9,138 more hold buffers than R16's, and the
utilization rose from 70% to 72%. R16's repair began at a setup slack of
-0.290 ns, and wherever more hold margin would have cost setup it stopped
short of its 0.30 ns aim (at 0.057 ns); R17 began at +0.105 ns, and its
second round took the hold margin of 0.30 ns on more ends. The hold slack
at the end is the same, +0.115 ns at the RC corners.
