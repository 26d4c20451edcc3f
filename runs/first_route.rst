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
