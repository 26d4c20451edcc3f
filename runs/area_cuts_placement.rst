.. ============================================================================
.. area_cuts_placement.rst: placement after the area cuts
.. ============================================================================

=======================================
R05: placement after the area cuts
=======================================

1 Result
========

After the reorder and context rebuilds and the datapath path fixes
(commit 916f6b6), synthesis at one lane gave 184,492 cells, 37,351 of
them flip-flops, and 4.357 mm2 with the macros (294,651 cells and 5.211
mm2 in R02). The placed design meets the clock with ideal clocks and
estimated wires. The figures before and after are given in the following
table.

=========================  ===================  ===================
Figure                     R03 (before)         R05 (after)
=========================  ===================  ===================
Cells after synthesis      294,651              184,492
Flip-flops                 34,456               37,351
Clock gates                71                   1,390
Die                        3,748.3 x 2,498.6    3,476.2 x 2,317.1
Die area                   9.37 mm2             8.055 mm2
Utilization after repair   64.7%                64.0%
Worst setup slack          -1.899 ns            +0.418 ns
Total negative slack       -5,166 ns            0
=========================  ===================  ===================

The worst path now runs from grid bank 7 (clock to output 5.41 ns) into
its read register. The next are keystone partial products (+0.42 ns) and
the radial differences (+0.45 ns). The control clock has 2.4 ns to spare.
The reset recovery paths have 0.85 ns. The floorplan check passed 16 of
17 items, with the channel-entry windows at most 59.5% and the front
stages at most 59.7% against 60%.

2 Open
======

The outline is 8.055 mm2 against 7 mm2. At the fixed 62% starting
utilization it follows from 3.97 mm2 of cells (scan flip-flops included)
and 1.092 mm2 of macros. The subdivision contexts alone hold 22,900
flip-flops, against 15,500 in the plan, because each keeps its points in
fixed slots and its order in a separate list. Three cuts were made (one
lane instead of four, the reorder links, the context slots), and the
cells would need to fall by another 0.6 mm2 to fit. The item stands in
signoff/pending.

Timing here uses ideal clocks. The clock tree, routing and extraction are
the next runs.
