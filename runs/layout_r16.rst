.. ============================================================================
.. layout_r16.rst: run R16, room along the front stages
.. ============================================================================

==========================================
R16: room along the front stages
==========================================

1 Cause
=======

R15 left 52 of 547 front stage windows over the 60% that the ECO reserve
allows, densest 84.8% at (130, 1611) um, while the flow's own density loop
reported no window over 64.5%. Two faults in the flow were behind it.

The density loop in detailed placement fixed its set of watched windows
before the first padding pass. Padding pushes cells, front stage registers
among them, into windows that held none, and those windows were never
measured. The loop also counted the macro halos as free area, where the
floorplan check does not, and the state after its last pass was never
measured at all.

Placement itself left too little room. The cells need 65% of the free
area after timing-driven placement (GPL-1004: 2.867 mm2 of cells on
4.432 mm2), so the placer raises its target to what is left over. The
front stage blockage covered two windows around each front stage window,
1,615 windows at 85%, and the incremental pass then ran at a target of
0.71 over the whole design. 248 of 652 front windows came out of
detailed placement over 60%, and padding of at most six sites left 40.

2 Trials
========

Five placements were tried from R15's floorplan (the flow of commit
3cc377a with the recount of commit 1bc72f0), each through detailed
placement. The results are given in the following table.

=====  =========================================  ============  ===========  ==========  =========
Trial  Front blockage and padding                 Over, pass 1  Over, final  Densest     Setup (ns)
=====  =========================================  ============  ===========  ==========  =========
A      reach 2 at 85, up to 12 sites, 30 passes   248           3            75.7%       -0.129
B      reach 0 at 70, up to 6 sites               168           28           69.6%       0.000
C      reach 1 at 75, up to 6 sites               43            4            72.3%       -0.023
D      reach 1 at 75, up to 12 sites, halos       44            1            61.0%       -0.322
E      reach 1 at 70, up to 12 sites, halos       43            0            59.9%       +0.047
=====  =========================================  ============  ===========  ==========  =========

Densest is the floorplan check's figure, and setup the placed estimate.
Without reach (B) the registers leave the blocked windows for full ones.
E was taken into the flow (commit 196db23) and run to the end as R16.

3 Results
=========

R16 ran the whole flow of commit 196db23 on the RTL of fabe782. The
figures are given in the following table, beside R15.

==============================================  ================  ================
Figure                                          R15               R16
==============================================  ================  ================
Front stage windows over 60%, densest           52, 84.8%         0, 59.9%
Channel entry windows, densest                  45.0%             37.4%
Gcell edges over their tracks, first route      0                 0
Gcell edges over their tracks, after repair     0                 0
Hold buffers of the repair on global routes     2,112             1,670
Setup at the end of global route (ns)           +0.508            +0.442
Router violations                               0                 0
Setup after detailed routing (ns)               +0.077            -0.330
Routed ECO stage                                met in round 1    met in round 1
Setup / hold, flow at the RC corners (ns)       +0.172 / +0.111   +0.106 / +0.114
Utilization at the end                          75%               70%
Clock insertion, slow / fast (ns)               2.404 / 1.146     2.551 / 1.159
Clock skew, slow / fast (ns)                    0.302 / 0.201     0.393 / 0.202
==============================================  ================  ================

The own checks on R16 pass: the floorplan check (no pending row left),
the route check, the clock report against the specification's 3.0 ns and
0.6 ns, scan shift through 16 chains of 1,668 and 1,669 flops and its
broken copy, the four-state reset run and the equivalence proof.

4 Clock insertion
=================

The slow corner's insertion delay of 2.551 ns is within the
specification's 3.0 ns but over the plan's budget of 2.5 ns, by 51 ps. The
latest sinks are the clock pins of banks 0 to 7. After the tree stage
(placement estimates) bank 3 is clocked at 2.173 ns against 2.065 ns in
R15, and after detailed routing at 2.283 ns against 2.143 ns. The routed
setup miss of one path, from ``u_subdiv.s2_left_index[2]`` to
``u_subdiv.iss_side[23]`` through a ``sg13g2_nor4_1`` that drives 51 fF,
came with a routed skew of 0.446 ns, and the tree's routed retune then
evened the skew by delaying the whole tree by about 0.1 ns (the earliest
sink from 1.881 to 2.084 ns). Three changes to that retune were tried on
R16's routed database; none was taken into the flow. They are given in
the following table.

=====  ==============================================  ==============  ========
Trial  Retune                                          Insertion (ns)  Skew (ns)
=====  ==============================================  ==============  ========
R16    as the flow, two rounds                         2.551           0.393
F      slew aim of 0.16 ns given, so that it judges    2.551           0.387
G      no skew spent on data paths                     2.551           0.393
H      one round                                       2.520           0.355
=====  ==============================================  ==============  ========

The rest lies in the tree to the north bank pairs, which is 0.11 ns
longer than R15's from the tree stage on. Both trees reach bank 3 through
ten buffers, but R16's branch to the banks leaves the trunk at (2031, 427)
um, runs to a buffer at (2674, 839) south of the bank field and climbs
from there through (2662, 1474) to bank 3 at the north edge, about
1,000 um. R15's left the trunk at (1914, 1202) and reached the banks from
(2606, 1561). Fixing it needs the banks' clock pins on a branch of their
own from the trunk near the field's middle, which is left to the next
layout run.
