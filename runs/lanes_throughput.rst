.. ============================================================================
.. lanes_throughput.rst: throughput by lane count and segment class
.. ============================================================================

===================================================
R19: throughput by lane count and segment class
===================================================

1 Result
========

The engine corrects at least 0.95 ``LANES``/4 corrections per cycle on
segments of 1 to 30 tests at one, two and four lanes with the RTL of commit
d920ec6. Before it (commit 3551fba) four lanes reached 467 to 850
corrections per 1,000 cycles and two lanes 476 on the longest segments. The
figures are given in the following table, in corrections per 1,000 cycles,
against a need of 237.5, 475 and 950.

=============  =======  =======  =======  =======  =======  =======
Tests          LANES=1  LANES=1  LANES=2  LANES=2  LANES=4  LANES=4
per segment    before   after    before   after    before   after
=============  =======  =======  =======  =======  =======  =======
1              250.0    250.0    500.0    500.0    818.7    991.9
2 to 6         250.0    250.0    500.0    500.0    850.1    954.5
7 to 15        250.0    250.0    500.0    500.0    676.9    962.4
16 to 30       250.0    250.0    476.0    500.0    466.6    975.0
=============  =======  =======  =======  =======  =======  =======

At four lanes the class of 1 test is held by the source port, which takes
one beat in two cycles (1.98 corrections a beat). Two more workloads of 2
to 6 and of 7 to 15 tests with other seeds gave 957.6 and 954.7, and 962.4
and 963.1, at four lanes. Every point left in the order and with the value
of the reference model in every run.

2 Workload
==========

Each run takes one coefficient set near the identity and one grid, and a
stream of frames of 40 to 80 drawn segments. The segments of a run are drawn
at random and kept only where the reference model needs a test count of
its class, as the following table gives.

=============  =========  =========================  ==================
Tests          Tolerance  Mean tests per segment     Segments in stream
=============  =========  =========================  ==================
1              2000       1.00                       18,747
2 to 6         4          3.70                       10,861
7 to 15        2          11.02                      4,794
16 to 30       1          22.55                      2,623
=============  =========  =========================  ==================

The matrix lies within 24 of the identity, a20 and a21 within 40, k1
within 20,000 and k2 within 10,000, cx and cy are 0, and the grid offsets
lie within 1,500 quarter codes. ``pt_tready`` is high throughout, and the source offers a
beat in every cycle. After 3,000 cycles from the first beat,
CORRECTION_COUNT is read twice, 30,000 cycles apart.

3 Cause
=======

What held each class at four lanes before the change is listed in the
following table. The shares are of the measured cycles.

=============  ==================================================================
Tests          Limit
=============  ==================================================================
1              Contexts. A one-test segment holds its context for the vertex and
               the test in turn, about 80 cycles, so 32 contexts carry about 0.41
               segments per cycle. All 32 were open in 59% of the cycles.
2 to 6         Reorder window. It refused the emission in 42% of the cycles. A
               point waited for a write cycle, and a close spent a cycle on each
               join after its point.
7 to 15        Entry store. No context could be picked for the reserve of 9 in
               32% of the cycles, with 10 entries free on average.
16 to 30       Entry store, in 53% of the cycles, with 9.5 entries free.
=============  ==================================================================

At two lanes the store held the class of 16 to 30 tests in 4.8% of the
cycles. With 64 contexts and a store of 128 entries at four lanes, the
reorder window's macro was the limit of every class but the first. It is
busy in 94 to 97% of the cycles with a write or a read, since the points
of younger segments pass through it and no read follows a read.

4 Change
========

The sizes now follow the lane count, as the specification gives in
section 6.4. The changes are listed in the following table.

==============================  =========  =========  =========
Item                            LANES = 1  LANES = 2  LANES = 4
==============================  =========  =========  =========
Contexts                        32         32         64
Store entries                   64         128        128
Store writes, reorder window    write      any cycle  any cycle
                                cycles     w/o read   w/o read
Younger close without trail     2 cycles   1 cycle    1 cycle
Final join of an oldest close   always     next has   next has
                                           stored     stored
First free store entry          priority   decrement  decrement
==============================  =========  =========  =========

The reserve of 9 entries and the window's reserve of four words are the
same at every lane count. A store of 256 entries at four lanes gave 983.1
on segments of 16 to 30 tests and the same as 128 on the other classes, for
about 31,000 more cells, so 128 was kept.

5 Size and timing
=================

The flat builds at each lane count, before and after, are given in run
record U01, section 6. Every build after the change meets the clock by
the synthesis estimate. At one lane the netlist of d920ec6 is byte for byte
the netlist of 3551fba, and the equivalence checker proves it equal to the
RTL of 3551fba. The laid out build is therefore unchanged.

6 Not run
=========

No layout or sign-off ran at two or four lanes, and the two- and four-lane
timing is the synthesis estimate only. The testbench has no throughput
check of its own in this commit, so these figures come from a separate
bench over the same ports and registers. The committed testbench runs all
passed at one, two and four lanes, and the runs of ``gce_eco`` at one and
four lanes. The mixed workload of run record R04 was not measured again.
