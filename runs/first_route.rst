.. ============================================================================
.. first_route.rst: clock tree and first routes, runs R07 and R08
.. ============================================================================

=========================================
Clock tree and first routes (R07, R08)
=========================================

1 R07: first clock tree and global route
========================================

R07 took the placed design of R05 through the clock tree and global route
(flow between commits 2727e69 and ae4168d, with 80 um bank channels,
global route adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5,
and clocks on all signal layers).

The tree builder's default aim of 92 ps slew at the registers gave 17
levels and 3.15 ns of insertion delay at the slow corner. With 160 ps
(still under the 150 ps limit at the typical corner) the depth fell to 11
to 15 levels, and the clock report read 2.938 ns of insertion delay and
0.370 ns of skew at the slow corner on placement estimates.

The global route then overflowed at the west ends of the bank channels::

    [WARNING GRT-9016] 3173 gcell edges exceed the adjusted capacity by 10163
    tracks, and 42 have more wires than free tracks; the tightest area is
    near (3024.0, 1526.4) um.

Of the 2,394 congested gcells, 1,590 lay between x = 2,600 and 3,000 um,
where every signal of a channel leaves the bank field. Slack on the global
routes was -1.58 ns before repair and -3.07 ns after it, on bank read paths
whose nets detoured round the congestion (0.28 to 0.38 pF on one net).

2 R08: wider channels
=====================

R08 (commit ae4168d) grew the channels from 80 to 110 um, lowered the route
adjustments to 0.5, 0.3, 0.1 and 0.1, and routed clocks on Metal4 and
Metal5. The table compares the two runs.

==============================================  ==============  ==============
Figure                                          R07             R08
==============================================  ==============  ==============
Insertion delay, slow, placement estimate       2.938 ns        2.746 ns
Skew, slow, placement estimate                  0.370 ns        0.333 ns
Clock buffers                                   14,707          14,854
Setup slack after the tree (estimate)           +0.317 ns       +0.407 ns
gcell edges over their free tracks              42              2
gcell edges over the adjusted capacity          3,173           1,248
Setup slack on global routes, before repair     -1.58 ns        -1.85 ns
Setup slack on global routes, after repair      -3.07 ns        -3.41 ns
Hold buffers                                    6,874           6,155
==============================================  ==============  ==============

The detailed route of R08 finished in 2 min 8 s at eight threads with no
violation left and no antenna violation. Timed with the routed SPEF, setup
slack was -1.61 ns at the slow corner. The worst path runs from the read
stage's valid register to ``u_bicubic.read_data[255]``, through a NOR gate
that drives 0.278 pF with a 3.6 ns slew: with one lane the read registers
shift their rows by one bank pair after each pass, so these nets join
registers in two channels and leave the field at its west end to do so.
The clock report on the routed parasitics read 3.073 ns of insertion delay
(the lane's product registers) and 0.844 ns of skew (the vertex buffer
macro's clock pin at 2.230 ns), against 3.0 and 0.6 ns. The flow's own
report after the detailed route had read +0.613 ns, because the extraction
had not reached the timer; the stage now reads its SPEF back.

3 R09: routed repair
====================

R09 (commit 9b2d76c) added the routed repair stage on R08's routes: the
clock tree evened out on the extracted wires, then rounds of setup, hold
and limit repair that route and extract again. The table gives the flow's
own figures, on its nominal extraction.

==============================  ==============  ==============
Figure                          R08 routed      R09 repaired
==============================  ==============  ==============
Setup slack, slow               -1.610 ns       +0.087 ns
Total negative slack            -8.10 ns        0
Hold slack, slow and fast       +0.062 ns       +0.100 ns
Clock skew, slow                0.844 ns        0.556 ns
Insertion delay, slow           3.073 ns        3.098 ns
Router violations               0               0
==============================  ==============  ==============

A full sign-off run was started on R09. It ran out of memory during the
decks, and its report was not written, so DRC, LVS, IR drop and the
project checks of that run are missing. Before that it gave three timing
misses, all on paths that the flow's nominal extraction had met::

    fail setup/func/slow_1p08V_125C: -0.37 ns, u_bicubic.u_bank_0.u_macro/A_DOUT[25]
         to u_bicubic.read_data[25]$_DFF_PN0_/D; 17 of 76881 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.14589 ns, u_regs.hold_data_q[20]$_DFFE_PN0P_/Q
         to u_bicubic.u_bank_8.u_macro/A_DIN[20]; 26 of 76881 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.055644 ns, u_bicubic.column_weight_y[15]$_DFF_PN0_/Q
         to u_bicubic.valid[1]$_DFF_PN0_/SCD; 7 of 76081 endpoints miss

Nine pins were up to 8% over their load limit and five over the slew limit
at the slow corner. The reserved source bits and the two byte address bits
of the register bus were reported as unread inputs. The RTL check ended
when its reader was killed for memory, not on a finding.

4 R10: repair aimed at sign-off's corners
=========================================

Sign-off reads the slow corner with maximum and the fast corner with
minimum RC, where the flow extracts one nominal set. R10 (commit e6c60ce)
therefore aims the routed repair at 0.45 ns of setup and 0.30 ns of hold,
keeps 20% of slew and load in hand, and leaves scan_en free in the repair
so that shift paths get hold repair too. The unread inputs are listed with
their reasons. In the flow R10 reached +0.257 ns of setup and +0.074 ns of
hold, short of both aims, with one pin at a limit. The clock insertion
delay rose to 3.205 ns (late arrival with the 5% derate) and the skew to
0.573 ns at the slow corner.
