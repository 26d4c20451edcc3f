.. ============================================================================
.. clock_tree_r21.rst: run R21, the clock tree over the bank field
.. ============================================================================

==========================================
R21: the clock tree over the bank field
==========================================

1 Cause
=======

R20 is the layout of the current RTL, whose control registers hold about
300 flip-flops more than R18's (the commit set of ``u_regs``), built with
R18's flow. Its clock came to 2.862 ns of insertion delay and 0.392 ns of
skew at the slow corner, against R18's 2.467 ns and 0.384 ns and the
plan's 2.5 ns and 0.4 ns. The clock report of R20 gave these lines (slow
corner, maximum RC)::

  group      sinks      min     mean      max  mid max  skew late skew early     skew   spread
  all        27020    2.469    2.638    2.862    2.725      0.392      0.355    0.392    0.628

The sink latencies were read on each saved stage of R20 as the clock
report reads them (late side, slow corner, 5% derate). They are given in
the following table, with the tree builder's own figures.

==============================  ===============  ========  ========  =======
R20 stage                       Parasitics       Earliest  Latest    Skew
==============================  ===============  ========  ========  =======
Tree builder                    its own          2.103     2.395     0.292
Clock tree (7_cts)              placement        2.152     2.463     0.311
Detailed route (9_route)        nominal RC       2.013     2.646     0.633
Routed ECO (11_eco)             maximum RC       2.469     2.862     0.392
==============================  ===============  ========  ========  =======

All figures are in ns. The builder did not reach its bound of 0.22 ns
and foresaw 0.068 ns more from routing; routing added 0.32 ns. The tree
stage's skew report counts the clock gates' own clock pins as sinks
(1.390 ns on R20, 1.295 ns on R21), so it says nothing on the registers'
skew.

1.1 Where routing added delay
-----------------------------

From the tree stage to detailed routing, the 528 sinks in the bank field
(the 16 bank clock pins and the 512 read registers behind the row clock
gate ``u_bicubic.u_row_gate``) came 0.151 ns later on average and up to
0.270 ns later, while the other 26,492 sinks came 0.071 ns earlier on
average. The latest sinks after routing were the read registers
(``u_bicubic.read_data[335]``, 2.646 ns) and banks 9 to 11 (2.598 ns);
the earliest were the clock pins of the vertex buffer (2.013 ns) and of
bank 14 (2.043 ns).

The banks close Metal1 to Metal4 over their area, and their two columns
fill the field from x = 2,254 to 3,097 um, with the channels between their
rows. The clock is routed on Metal4 and Metal5 alone. A clock wire from
one channel to another, or from the south of the field into a channel,
therefore runs out of the field on Metal5 and round it on Metal4. The tree
builder prices such nets on their straight way. The five nets that carried
the late sinks are given in the following table: their routed length
against the span of their pins, and their wire capacitance estimated at
the tree stage, on the global routes and after detailed routing.

======================  ================  ======  =========  ==========  ===========  ======
Net                     Loads             Routed  Span of    Tree stage  Global       Routed
                                          (um)    pins (um)  (pF)        routes (pF)  (pF)
======================  ================  ======  =========  ==========  ===========  ======
``clknet_0__001517_``   behind the row    3,886   1,573      0.234       0.527        0.468
                        gate
``clknet_7_35__f_clk``  banks 9 to 11     2,329   1,278      0.177       0.319        0.292
``clknet_7_37__f_clk``  first channel's   2,203   1,025      0.143       0.260        0.258
                        banks
``clknet_leaf_63_clk``  bank branch       1,936   837        0.112       0.285        0.235
``clknet_7_39__f_clk``  third and fourth  1,881   880        0.153       0.230        0.202
                        channels' banks
======================  ================  ======  =========  ==========  ===========  ======

The row gate sits in the second channel from the south, at (2,705, 1,179)
um, and drives its registers in all four channels and 56 weight registers
south of the field through one net. The banks' branch leaves the trunk
south of the field, at (2,748, 427) um, and climbs through two rows of
banks. With the extraction rules read at the tree stage, the estimate of
the row gate's net was 0.220 pF, so the rules are not what the estimate
misses.

1.2 The routed retune
---------------------

The retune found 0.603 ns of skew on its extraction. Its first round,
which changed 2,017 clock cells and connections, was kept at 0.346 ns;
the second was undone. It evened the tree by delaying the early side:
the mean latency rose from 2.326 ns after detailed routing to 2.638 ns at
the end, of which about 0.1 ns is the maximum RC corner. It also put
``clkbuf_1_0_0_clk``, which every sink lies behind, back from
``sg13g2_buf_16`` to ``sg13g2_buf_8``. The store entries behind their
clock gates then became the latest sinks: ``u_subdiv.u_store.g_entry[27]``
rose from 2.360 ns after detailed routing to 2.862 ns.

1.3 Other suspects
------------------

The following were checked and found not to be the cause.

* The new ``u_regs`` registers: the block's 1,497 sinks lie at x = 10 to
  1,951 um, y = 166 to 1,308 um, most at x = 500 to 1,000 um and y = 250
  to 750 um, at 2.305 to 2.431 ns at the tree stage and 2.198 to 2.408 ns
  after detailed routing. None was among the late sinks.
* The clock gates: 24,409 of the 27,020 sinks lie behind 881 gates. The
  row gate is the only one with sinks in more than one channel.
* The trunk sizing by name: on R20 the names matched four buffers, of
  which two were sized up after the builder (``clkbuf_1_0_0_clk`` and
  ``clkbuf_4_0_0_clk``, the latter ahead of 205 sinks only). The builder
  had already chosen ``sg13g2_buf_16`` for the level 2 and 3 buffers whose
  names the pattern misses. The retune set both back to ``sg13g2_buf_8``.

So the cause is the clock nets that join the channels of the bank field:
the builder balances them on their straight length, routing takes them
round the field, and the retune then pays for 0.6 ns of skew with
insertion delay.

2 Changes
=========

Three changes were tried, each on top of the last.

* R21a, the bank field feed (``flow/cts.tcl``): a clock net whose sinks
  lie in more than one channel gets a buffer at the west end of each
  channel, which drives that channel's sinks and is kept by the builder.
  On R21 these are eight buffers: four for the bank clock pins and four
  for the 128 read registers of each channel. The feed's own nets run
  along the west edge of the field, where Metal4 is free.
* R21b, the routed ECO stage's round test (``flow/eco.tcl``): a round is
  met at the sign-off aims of +0.10 ns setup and +0.05 ns hold, from which
  its margins are derived, instead of at zero.
* R21c, the trunk by the tree's shape (``flow/cts.tcl``): the buffers from
  the clock port to the first buffer that branches are sized up, and no
  others. On R21a the name pattern had also sized three branch buffers
  ahead of 739 to 1,878 sinks each.

3 Trials
========

Each trial is a full run of ``make`` from the tree stage on R20's
placement (stages 1 to 6 and the synthesized netlist are R20's, the
content stamps matched). R21a and R21b ran the code of commits 6ca2032
and 1f3111a before their comments were reworded, R21c that of bec2063.
R21b repeats R21a up to the routed repair. The clock figures are given in
the following table: the builder's own range and skew, the retune's skew
on its extraction before its first round, its outcome, and the clock
report's insertion delay and skew at the end.

=====  ===============  ===========  ========  =============  =============
Run    Builder (ns)     Routed skew  Retune    Slow corner:   Fast corner:
                        (ns)                   insertion /    insertion /
                                               skew (ns)      skew (ns)
=====  ===============  ===========  ========  =============  =============
R20    2.103-2.395,     0.603        round 1   2.862 / 0.392  1.354 / 0.232
       0.292                         kept
R21a   2.060-2.337,     0.320        undone    2.495 / 0.278  1.185 / 0.165
       0.277
R21b   as R21a          0.320        undone    2.495 / 0.278  1.185 / 0.166
R21c   2.060-2.337,     0.319        undone    2.475 / 0.255  1.197 / 0.181
       0.277
=====  ===============  ===========  ========  =============  =============

The timing and routing figures are given in the following table. Setup
and hold are those of the routed ECO stage's status at the RC corners.
Hold buffers are counted in the final database. The global route column
counts the gcell edges over their adjusted capacity at the end of the
global route stage; none was over its tracks in any run.

=====  ================  ======  =======  =================  ==========  ===========
Run    Setup / hold      ECO     Hold     Edges over         Router      Utilization
       (ns)              rounds  buffers  adjusted capacity  violations
=====  ================  ======  =======  =================  ==========  ===========
R20    +0.188 / +0.094   2       3,334    121                0           69%
R21a   +0.196 / +0.031   1       2,054    84                 0           68%
R21b   +0.196 / +0.085   2       2,216    84                 0           68%
R21c   +0.201 / +0.089   2       2,220    118                0           68%
=====  ================  ======  =======  =================  ==========  ===========

R21a met the clock budget, but its first ECO round ended at +0.031 ns of
hold, on the address inputs of banks 9 and 11 from
``u_bicubic.word_row[9]``, and counted as met. The round had repaired them
to its margin of 0.065 ns; rerouting took back the rest. In R21b the
second round repaired them again. R21c's first round left a wiring fault
and +0.004 ns of hold, and its second met both aims. In R21c the store
entries behind ``clkbuf_4_4_0_clk``, which R21a had sized up, are still
the earliest sinks (2.220 ns), and the latest is
``u_subdiv.g_ctx[5].u_record.draw_q`` (2.475 ns). The bank clock pins
arrive at 2.336 to 2.447 ns, the vertex buffer's at 2.237 ns.

4 R21
=====

R21 is R21c, built by ``make`` at commit bec2063. The clock report of R21
gave these lines (slow corner, maximum RC)::

  group      sinks      min     mean      max  mid max  skew late skew early     skew   spread
  all        27020    2.220    2.370    2.475    2.357      0.255      0.231    0.255    0.466

The figures are given in the following table, beside R20's.

============================================  ================  ================
Figure                                        R20               R21
============================================  ================  ================
Clock insertion / skew, slow corner (ns)      2.862 / 0.392     2.475 / 0.255
Clock insertion / skew, fast corner (ns)      1.354 / 0.232     1.197 / 0.181
Routed skew before the retune (ns)            0.603             0.319
Setup / hold, ECO stage status (ns)           +0.188 / +0.094   +0.201 / +0.089
Hold buffers                                  3,334             2,220
Gcell edges over their tracks                 0                 0
Router violations                             0                 0
Wiring faults                                 0                 0
Design area, standard cells and macros (um2)  4,355,245         4,321,970
============================================  ================  ================

The own checks that ran on R21 pass: ``make`` with the floorplan check,
the views, the route check (12 of 12) and the clock report at the slow
and fast corners, and separately the equivalence proof of the routed
netlist, the scan shift through 16 chains of 1,687 and 1,688 flops and
the four-state reset run of the RTL and the netlist.

5 What was not run
==================

* No sign-off group has run on R21, so its skew and slacks at sign-off
  are not known. R18's sign-off read 0.008 ns less skew than the flow.
* The clock report at the typical corner, the hold account and the
  correlation were not run.
* The ECO layout of ``gce_eco`` was not run with this flow. Its
  committed netlist patch names a base netlist older than R20's, so
  ``make eco_search`` has to run on R21 first.
* Routing the clock on TopMetal1 over the field was not tried: the block
  hands off signals up to Metal5 alone.
* The tree builder's skew bound stays at 0.22 ns. Copies of the row clock
  gate, one per channel, and a retune on the global routes were not
  tried; the feed removed the crossings that they were to avoid.
