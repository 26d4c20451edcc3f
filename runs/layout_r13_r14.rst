.. ============================================================================
.. layout_r13_r14.rst: scan order, tree clusters and the first layouts in 6.437 mm2
.. ============================================================================

=====================================================================
R13 and R14: scan order, leaf clusters and the new outline
=====================================================================

1 Scan order by clock net (R13a)
================================

Run R11 left 3,381 endpoints under the 0.10 ns hold margin on global-route
estimates, 2,496 of them scan data inputs, and the repair on global routes
put in 7,680 hold buffers. Scan chains were stitched by location alone, so
a shift path often joined two flops under different clock gates, whose
arrivals differ by up to 0.46 ns near the bank channel entries. R13a ran
R11's placement (commit a64cb41) with the chains stitched so that, within
each half strip, the flops of one clock net follow each other. The
following table compares the end of the global-route stage.

=============================================  ==========  ==========
Figure                                         R11         R13a
=============================================  ==========  ==========
Endpoints under the hold margin, global route  3,279       967
Hold buffers of the repair on global routes    7,680       2,323
Gcell edges over their tracks, first route     16          1
Gcell edges over their tracks, after repair    34          24
Setup at the end of the stage (ns)             -3.518      -3.515
=============================================  ==========  ==========

The flow takes the new order (commit a64cb41).

2 Leaf clusters (R13b, R13c)
============================

The tree's leaf clusters were limited to a span of 60 um, so most leaf
buffers drove two to four sinks: R13a's tree had 14,787 clock buffers for
37,369 sinks in 12 levels. R13b and R13c built the tree on R13a's
placement with spans of 150 and 300 um. The tree stage's own figures are
given in the following table.

=======================  ===========  ===========  ===========
Figure                   60 um        150 um       300 um
=======================  ===========  ===========  ===========
Clock buffers            14,787       10,546       9,819
Levels                   12           11           12
Estimated latency (ns)   2.13 - 2.50  2.06 - 2.37  2.17 - 2.50
Estimated skew (ns)      0.368        0.309        0.329
Slew at a register (ps)  70           63           105
=======================  ===========  ===========  ===========

A span of 150 um was taken into the flow. Larger clusters need stronger
leaf drivers and slower edges, which gave back the latency.

3 First layouts in the outline of 6.437 mm2 (R14a to R14d)
==========================================================

The netlist of commit 9af0cfe (145,515 cells) was placed in the outline
derived from it. R14a used the placement of R11's flow with the two changes
above. Its first global route had 260 gcell edges over their tracks, at
the west ends of the bank channels, and the repair on global routes
stopped with the router's congestion error (658 edges over). The channels
were 52,000 um2 full of 94,000 (55%): besides the read registers and bank
input gates they held lane products, lane weights and, in the southern
channel, 374 reorder cells. One channel's entry had to carry 782 nets
across 553 tracks.

R14b put a partial blockage at 60% over each channel (about 20% of cells
left room, for the channel's own 16%), and its first global route had 18
edges over. The congestion report still named ``u_bicubic.read_data`` bits
of other channels at each entry: at one lane the read registers moved
their rows from channel to channel after each pass, and with no routing
from north to south across the field those links left through the
entries. Commit 100fe71 made the registers hold their rows for all passes
and added a pass multiplexer beside the lane.

R14c is that netlist (145,007 cells) with the blockage, routed through the
whole flow. Its placement came out otherwise: the entry store next to the
reorder macro and the reorder logic in the southwest, so that its first
global route had 101 edges over and 133 after the repairs, near the west
ends of the two southern channels. The detailed router still ended with
no violation. Setup was not met: the routed ECO stage ended its third
round at -1.148 ns (slow corner, RC corners of the stage), with hold met
(+0.109 ns). The failing paths are of three kinds, each missing by about
1.1 ns:

- the emission of a context's first entry, which fetches the new second
  entry by two chained store reads into every record
  (``u_subdiv.candidate_onehot`` to ``u_subdiv.g_ctx[5].u_record.second_accept_q``);
- the issue stage's record read followed by a store read in one cycle
  (``u_subdiv.s1_grant`` to ``u_subdiv.s2_side``);
- the new pass multiplexer in front of the lane multipliers, with the
  read registers of far channels on its inputs (``u_bicubic.pass`` and
  ``u_bicubic.read_data`` to ``u_bicubic.g_lane[0].u_lane.product_x``).

All three are RTL structure, not placement: they are fixed in the RTL (the
point read moves one stage later, the refill is taken off the emission
cycle, and the selected row is registered beside the lane).

R14d tried to pull the reorder logic to its macro with an inclusive region
in the southeast, below the field. Kept through the tree stage, the region
held the clock tree's cells out and gave 1.35 ns of estimated skew; taken
off after global placement, the denser reorder logic routed its links
through the southern channel (2,383 nets across an entry of 569 tracks),
and global routing failed. The region was not taken.

The following table gives the figures of these runs (flow's own, slow
corner; hold at the fast corner).

=======================================  ==========  ==========  ==========  ==========
Figure                                   R14a        R14b        R14c        R14d
=======================================  ==========  ==========  ==========  ==========
Commit of the netlist                    9af0cfe     9af0cfe     100fe71     100fe71
Edges over their tracks, first route     260         18          101         failed
Edges over their tracks, after repair    658         42          133         failed
Setup before repair on global routes     -3.585      -3.002      -3.245      n/a
Setup at the end of global route         failed      -1.552      -4.641      n/a
Hold buffers on global routes            n/a         4,239       1,526       n/a
Router violations                        n/a         n/a         0           n/a
Setup, routed ECO stage                  n/a         n/a         -1.148      n/a
Hold, routed ECO stage                   n/a         n/a         +0.109      n/a
Utilization at the end                   n/a         69%         72%         n/a
=======================================  ==========  ==========  ==========  ==========

R14c's own checks on the routed database: scan shift (16 chains of 1,642
and 1,643 flops) and its broken copy, the four-state reset run and the
equivalence proof pass; the floorplan check fails on one channel entry
window at 68.1% (limit 60%); the clock report gives 2.963 ns insertion
and 0.653 ns skew at the slow corner (limit 0.6 ns; latest sinks in the
entry store) and 1.425 / 0.426 ns at the fast corner; the route check
fails on setup only. Sign-off run S6 ran on this layout
(``runs/signoff_s6.rst``).
