.. ============================================================================
.. unit_sizes.rst: cells, flip-flops and area by unit
.. ============================================================================

======================================
U01: size by unit after synthesis
======================================

1 Method
========

The RTL of main at commit a64cb41 (the same RTL as the frozen design) was
synthesized at one lane and the slow corner with every unit under ``gce``
kept as a module of its own, the subdivision contexts and the bicubic lane
included (``make synth_units``). The settings, constraints and two-cycle
macro reads are those of the flat build. The kept borders stop optimization
across units, so the total is 187,843 cells against 184,492 in the flat
build of the same RTL (1.8% more). The table counts standard cells, and the
area is that of the standard cells before scan insertion. The 18 macros
(1.092 mm2) are left out.

2 Size by unit
==============

The units are held against the estimates of the Narberth-GCE
architecture, section 4, taken at one lane (one bicubic lane), in the
following table. A ratio above 1.5 is given a
cause in section 3.

=============  ==============  =======  ==========  ============  ==========  ==========  ==========  ==========
Instance       Module          Cells    Flip-flops  Area (um2)    Est. cells  Est. flops  Cell ratio  Flop ratio
=============  ==============  =======  ==========  ============  ==========  ==========  ==========  ==========
u_src_in       gce_src_in          406         103       7,599.3       1,000         300        0.41        0.34
u_vbuf_unit    gce_vbuf            992         238      18,233.8       1,500         300        0.66        0.79
u_subdiv       gce_subdiv       91,962      22,914   1,793,720.1      24,000      10,500        3.83        2.18
u_keystone     gce_keystone     30,214       2,245     380,901.7      12,000       1,200        2.52        1.87
u_radial       gce_radial        9,753         861     128,541.3       7,000         700        1.39        1.23
u_bicubic      gce_bicubic      19,831       2,440     282,982.9      15,000       1,300        1.32        1.88
u_chord        gce_chord        11,961         767     146,806.5       5,000         500        2.39        1.53
u_rob_unit     gce_rob          17,297       6,512     430,209.4      14,000       5,400        1.24        1.21
u_pt_out       gce_pt_out          192          67       4,427.9         500         150        0.38        0.45
u_regs         gce_regs          5,077       1,196      92,796.9       5,000       2,400        1.02        0.50
(top level)    gce                 140           8       1,475.1
Total                          187,825      37,351   3,287,694.8      85,000      22,500        2.21        1.66
=============  ==============  =======  ==========  ============  ==========  ==========  ==========  ==========

Two units are split further in the following table.

=================================  =======  ==========  ============
Part                               Cells    Flip-flops  Area (um2)
=================================  =======  ==========  ============
Subdivision, 32 contexts            73,472      21,824   1,572,457.0
Subdivision, issue and allocation   18,490       1,090     221,263.1
Bicubic, one lane                   10,857         372     120,532.8
Bicubic, address, banks, sum         8,974       2,068     162,450.1
=================================  =======  ==========  ============

The totals report of the run reads:

.. code-block:: text

   cells 187843
   registers 37351
   area 4379715.638
   worst slack -3.8588

With the estimated layout the clock is missed by 2.26 ns, on the path from
the subdivision's set register into the keystone partial products. The
miss comes from the kept borders, because the set select in front of the
keystone multipliers cannot be rebuilt across them. The flat build of the
same RTL meets the clock by the same estimate (+0.17 ns).

3 Causes
========

Subdivision (3.8 times the cells, 2.2 times the flip-flops). Each of the
32 contexts holds 682 flip-flops: a list of ten entries (valid, state,
9-bit position, 4-bit slot index), ten 32-bit corrected points in fixed
slots, the head and start points, and the 48-bit source start and 50-bit
difference. Every list entry has an insert and shift multiplexer in front
of it, and every slot a load multiplexer. The issue and allocation part
holds the 496-bit age matrix and the 32-way selects of the picked and
decided context. This unit is being rebuilt as records with a shared entry
store and is counted again after that.

Keystone (2.5 times the cells, 1.9 times the flip-flops). The six 24 by 24
matrix products are built as twelve 24 by 12 multipliers behind a 300-bit
set multiplexer, and their twelve 36-bit halves are registered (432
flip-flops). The scale of nx and ny by the 17-bit reciprocal takes two
41 by 9 and two 41 by 8 multipliers with a 58-bit add, and two 58-bit
arithmetic shifters of 1 to 40 places with 58-bit range checks. The
reciprocal adds a 40-bit leading-one search, a 40-bit normalizing shifter,
a 128-entry seed table and two 17 by 17-18 Newton products. Of the
flip-flops, 810 carry the 81-bit side band through ten stages and 492 carry
the 41-bit nx and ny from stage 2 to stage 7.

Chord test (2.4 times the cells, 1.5 times the flip-flops). Two 17 by 17
cross products and two 17 by 17 squares, the square of the 33-bit cross
magnitude in three parts (16 by 16, 16 by 17, 17 by 17), the 57-bit bound
as a 24 by 16 and a 24 by 17 product, and a 68-bit sum of five operands of
which only the sign is used. The stage 4 partial products take 181
flip-flops and the galvo point carried for six stages 192.

Bicubic (1.9 times the flip-flops). The side band passes nine registers
(about 710 flip-flops), the 16 banks have 512 read registers, the 18-bit
base codes pass eight registers (288), and the column weights are held
twice (112) to halve their fan-out, which one lane does not need.

4 After the width cuts
======================

The keystone, chord test, radial and bicubic were then cut to the widths
that their values can take, and the vertex buffer's queue read was made
to stay within its entries. Only the keystone scale (the last row below)
changes results, and the specification and reference model changed with
it. The cuts and their effect are given in the following table. Unit
figures are from ``make synth_units`` before and after each cut, flat
totals from ``make synth``.

====================================  ==================  ================  ===========
Cut                                   Unit cells          Unit flip-flops   Flat cells
====================================  ==================  ================  ===========
(main RTL)                                                                  184,492
Keystone reciprocal widths            30,214 to 29,762    2,245 to 2,231    182,747
Chord cross product square            11,980 to 11,380    767 to 751        183,126
Bicubic weights and lane sums         19,895 to 19,760    2,440 to 2,364    182,652
Radial term widths                    9,653 to 9,671      861 to 860        182,737
Vertex buffer queue read              no change           no change         182,938
Keystone numerator scale              29,934 to 26,594    2,231 to 1,945    179,611
====================================  ==================  ================  ===========

Because the build is timing driven, the cells of an unchanged unit moved
by up to about 600 between runs (the keystone went from 29,327 to 29,934
with the radial cut alone), and the flat total moved up after the chord
and queue changes. Cuts smaller than that spread, such as the radial
one, cannot be told from it, and only the flip-flop counts are exact.

The size by unit after the last cut is given in the following table,
against the estimates of section 2.

=============  =======  ==========  ============  ==========  ==========
Instance       Cells    Flip-flops  Area (um2)    Cell ratio  Flop ratio
=============  =======  ==========  ============  ==========  ==========
u_src_in           404         103       7,575.3        0.40        0.34
u_vbuf_unit        995         238      18,261.1        0.66        0.79
u_subdiv        91,665      22,914   1,791,548.2        3.82        2.18
u_keystone      26,594       1,945     333,256.9        2.22        1.62
u_radial         9,637         860     127,574.3        1.38        1.23
u_bicubic       19,724       2,364     279,243.5        1.31        1.82
u_chord         11,288         751     139,120.1        2.26        1.50
u_rob_unit      17,271       6,512     430,029.1        1.23        1.21
u_pt_out           193          67       4,407.8        0.39        0.45
u_regs           5,016       1,196      92,036.9        1.00        0.50
(top level)        134           8       1,444.3
Total          182,921      36,958   3,224,497.5        2.15        1.64
=============  =======  ==========  ============  ==========  ==========

The flat build now has 179,611 cells, 36,958 of them flip-flops, and
4,295,809 um2 with the macros, against 184,492, 37,351 and 4,356,688
um2 on the main RTL. It meets the clock by the estimate with 0.07 ns to
spare (0.17 ns on the main RTL). The keystone and chord test stay more
than twice their estimates, because the matrix products, the reciprocal
and the chord squares are needed at the widths of the number formats.

The skid register of the source slice was kept. It fills whenever a beat
arrives while the vertex buffer holds all 512 words and the output
register waits, which happens under a long stall of the subdivision. No
testbench run reaches that state, which is why coverage marks it.

5 After the entry store
=======================

The RTL of commit 9af0cfe joins the width cuts with the subdivision unit
rebuilt as 32 context records and one store of 64 entries. It is the RTL
of the second freeze. The size by unit from ``make synth_units`` on that
RTL is given in the following table, against the estimates of section 2.

==================  =======  ==========  ============  ==========  ==========
Instance            Cells    Flip-flops  Area (um2)    Cell ratio  Flop ratio
==================  =======  ==========  ============  ==========  ==========
u_src_in                405         103       7,529.9        0.41        0.34
u_vbuf_unit             999         238      18,413.6        0.67        0.79
u_subdiv             57,105      11,865   1,016,124.1        2.38        1.13
u_keystone           25,769       2,065     326,984.2        2.15        1.72
u_radial              9,735         932     130,176.7        1.39        1.33
u_bicubic            19,866       2,472     284,014.0        1.32        1.90
u_chord              11,356         823     141,247.1        2.27        1.65
u_rob_unit           17,250       6,512     430,190.7        1.23        1.21
u_pt_out                189          67       4,318.9        0.38        0.45
u_regs                5,026       1,196      91,820.0        1.01        0.50
(top level)             149           8       1,545.9
Total               147,849      26,281   2,452,365.0        1.74        1.17
==================  =======  ==========  ============  ==========  ==========

The subdivision unit splits as the following table gives.

==================================  =======  ==========  ============
Part                                Cells    Flip-flops  Area (um2)
==================================  =======  ==========  ============
32 context records                   23,193       7,552     510,698.6
Entry store (64 entries)             12,109       3,008     239,444.1
Issue, decision and emission         21,803       1,305     265,981.4
==================================  =======  ==========  ============

The subdivision unit now holds 11,865 flip-flops against 22,914, close to
its estimate of 10,500. Its cells stay 2.4 times the estimate because of
the issue, decision and emission logic: the 496-bit age matrix with three
oldest-first searches (issue pick, emission candidate and oldest open
context), the 32-way reads of the picked and emitted records, and the
store's read ports (two 64-way reads at issue, one at emission and one at
the decision register) and its first-free search.

The keystone, radial, bicubic and chord test each gained about 70 to 120
flip-flops, because the side band grew from 81 to 91 bits to carry the
store indices of a test. Their causes are otherwise those of sections 3 and
4: the keystone's matrix products and reciprocal, the chord test's cross
products and squares, and the bicubic's 512 read registers and side band.
The points carried in the side band (64 bits through every stage, about
2,000 flip-flops) could be read from the record and store at the chord
test instead; that was not done, since the cell area after scan insertion
is under its budget.

The flat build of this RTL has 145,515 cells, 26,281 of them flip-flops,
and 3,527,271 um2 with the macros, and meets the clock by the estimate with
0.007 ns to spare. At two and four lanes it has 156,106 and 176,674 cells,
so one lane stays nearest the planned 100,000 cells. The layout's floorplan
counts 2.818 mm2 of cells after scan insertion, under the budget of
3.0 mm2.

6 Size by lane count
====================

The RTL of commit d920ec6 sizes the contexts and the entry store by lane
count (run record R19). Its flat builds are held against those of commit
3551fba in the following table, in cells with the flip-flops in brackets,
and with the slack of the synthesis estimate.

=======  ===================  ===================  =========  =========
LANES    3551fba              d920ec6              Slack      Slack
                                                   3551fba    d920ec6
=======  ===================  ===================  =========  =========
1        144,695 (26,701)     144,695 (26,701)     +0.24 ns   +0.24 ns
2        155,814 (27,209)     184,351 (30,666)     +0.05 ns   +0.03 ns
4        177,138 (27,470)     261,610 (42,023)     -0.001 ns  +0.001 ns
=======  ===================  ===================  =========  =========

At one lane both netlists are the same byte for byte. The four-lane build
grows by 84,472 cells with the 32 added context records, the age matrix
over 64 contexts and the 64 added store entries. No unit build was made at
two or four lanes, so the growth is not split by unit.

7 Not covered
=============

The table is not a layout figure: clock gates, scan flip-flops and repair buffers come
later. The cut RTL has not been placed, routed or proved equivalent, and
the bicubic at four lanes, where each column weight now feeds eight
multipliers, has not been timed.
