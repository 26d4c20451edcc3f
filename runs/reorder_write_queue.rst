.. ============================================================================
.. reorder_write_queue.rst: write queue of the reorder window
.. ============================================================================

=======================================
R23: write queue of the reorder window
=======================================

1 Result
========

Above one lane the reorder window now writes its macro from a queue of four
points, and every class of the lane rate run is corrected at 992.5 to
1,000.0 corrections per 1,000 cycles at four lanes. Before (RTL of commit
8e97a09) the three draws of segments of 3 and 5 tests gave 948.1, 944.4
and 949.5, below the 950 that the specification, section 6.5, requires.
The figures of the testbench's lane rate run (``make sim_lanes``) at four
lanes are given in the following table, in corrections per 1,000 cycles
over 30,000 cycles each.

=============================  ==========  ==========
Tests per segment              8e97a09     05027f7
=============================  ==========  ==========
1                              992.5       992.5
2 to 6                         952.0       999.7
7 to 15                        963.3       1000.0
16 to 30                       974.9       999.6
3 and 5, draw 1                948.1       1000.0
3 and 5, draw 2                944.4       1000.0
3 and 5, draw 3                949.5       1000.0
=============================  ==========  ==========

Two lanes give 500.0 and one lane 250.0 in every class, before and after
(``make sim_lanes``, ``make sim``). The changed revision ``gce_eco`` gives
the same figures at one, two and four lanes. The class of 3 and 5 tests and
its failing run on 8e97a09 are described in run record
``reset_and_lane_tests``, section 4.

2 Cause
=======

At four lanes half a point per cycle passes through the reorder window,
since each emitted point stands for two corrections. A point of a segment
that is not the oldest takes one write and one read of the single-port
512x64 macro, and no read follows a read. At the full rate the port must
therefore be busy in nearly every cycle. Before the change a point could
be written only in a cycle without a read, straight from the one-point
input buffer. A read cycle, or a close's join steps in the buffer, held the
emission back, and a cycle in which the buffer had no point to write left
the port idle. The contexts then stayed open longer, all of them filled,
the source was held off, and the issue stage found nothing to pick.

The port's use in the measured spans of 30,000 cycles at four lanes was
counted by a probe added to a scratch copy of the RTL, as the following
table gives with the points that passed by the bypass. The probe is not
part of the repository.

=================  ===============  ========  ===============  ========
Tests per segment  Port busy        Bypassed  Port busy        Bypassed
                   8e97a09          8e97a09   05027f7          05027f7
=================  ===============  ========  ===============  ========
2 to 6             27,943 (93.1%)   359       30,000 (100%)    0
3 and 5, draw 1    28,058 (93.5%)   236       30,000 (100%)    0
3 and 5, draw 2    27,833 (92.8%)   291       30,000 (100%)    0
3 and 5, draw 3    28,020 (93.4%)   279       30,000 (100%)    0
=================  ===============  ========  ===============  ========

After the change the macro takes one write and one read in every two
cycles of these spans, and 15,000 points leave the window in 30,000 cycles.
The port and the issue stage, which issues one correction per cycle, then
limit the rate together. The one-test class passes every point by the
bypass and is held by the source port, which takes one beat in two cycles.

3 Change
========

The write path of the reorder window by lane count is given in the
following table (commit 05027f7, specification section 7).

===========================  ==========================  ==========================
Item                         LANES = 1                   LANES = 2 and 4
===========================  ==========================  ==========================
Point store                  write cycles only           any cycle, into the queue
Macro write                  from the input buffer       from a queue of 4 points,
                                                         in any cycle without a read
Macro read                   read cycles only            any cycle after one without
                                                         a read, not of a queued word
Link array read ports        1                           2 (free word and release)
===========================  ==========================  ==========================

The free and used word counts take a store and a release in one cycle above
one lane. Commit 99b6d76 keeps each queue entry's registers in a generate
block of its own, since the linter reported the queue arrays as driven from
several blocks. At one lane its netlists and equivalence references are
byte for byte those of 05027f7, two and four lanes keep their cell counts,
and the runs of sections 1 and 4 and the 15 bench runs at two and at four
lanes give the same results. A queue of two points gave 995.2 to 1,000.0 on the committed run
and 988 to 1,000 on the workloads of section 4, a little less than four on
segments of 16 to 30 tests, so four were kept.

4 Other workloads
=================

Workloads beyond the committed run were drawn by a scratch generator, which
is not part of the repository, and run through the same testbench run at
four lanes. Each kind had five seeds of four draws, each draw with its own
near-identity set and two frames of 40 to 80 segments. The range of the 20
draws of each kind is given in the following table, in corrections per
1,000 cycles over 30,000 cycles.

===========================================  ============  ============
Workload                                     8e97a09       05027f7
===========================================  ============  ============
3 and 5 tests, equal numbers                 938 to 955    999 to 1000
3 and 5 tests, 2% of the vertices jumps      934 to 953    991 to 999
2 to 6 tests at random                       941 to 957    998 to 1000
1 test                                       988 to 993    988 to 993
7 to 15 tests                                954 to 966    1000
16 to 30 tests                               963 to 976    993 to 1000
===========================================  ============  ============

Spans of 120,000 cycles on three of the draws after the change (two of 2
to 6 tests, one of 3 and 5) gave 996 to 997. Every point left in order and
with the value of the reference model in every run.

5 Size and timing
=================

The flat synthesis at each lane count before and after the change is given
in the following table.

=======  ==========================  ==========================  ==================
LANES    Cells, 8e97a09              Cells, 05027f7              Estimated slack
=======  ==========================  ==========================  ==================
1        145,497 (27,002 registers)  145,497 (27,002 registers)  +0.19 ns, +0.19 ns
2        186,205 (30,967 registers)  191,592 (31,154 registers)  +0.14 ns, +0.21 ns
4        265,600 (42,324 registers)  272,015 (42,511 registers)  -0.02 ns, +0.05 ns
=======  ==========================  ==========================  ==================

The added cells are those of the reorder window's queue, its word compares
and the second link read port. At one lane the synthesized netlists of ``gce`` and of ``gce_eco`` are byte
for byte those of 8e97a09, and the equivalence checker proves each equal
to the RTL of 05027f7 (with and without the changed revision's patch), so
layouts R22 and E6 and their sign-off runs S17 and S19 stand. The
patched synthesized netlist of ``gce_eco``, which is the base's with the
committed patch, is the same file as before, and ``make equivalence_eco_synth`` proves it
equal to the changed RTL of 05027f7 in about 2,050 s of its 2,400 s
budget, run alone. A first run of that proof beside the CI trial below ran
out of its budget with 229 compare points undecided, so its margin is thin
on a loaded machine. In a clean clone of commit
80bd020, ``.ci/run`` laid out a routed netlist and DEF byte for byte those
of R22, and its sign-off mutation group drew the mutants of S17, with the
same two survivors (29 of 30 and 19 of 20 caught).

6 Not run
=========

No layout or sign-off ran at two or four lanes, and their timing is the
synthesis estimate only. Sign-off's bench, coverage and mutants run at one
lane, where the queue is not built, so the queue is checked only by the
testbench runs at two and four lanes: ``make sim_lanes``, the changed
revision's lane rate runs in ``make sim_eco``, and all 15 bench runs at two
and at four lanes, which passed once on 05027f7 and are not part of CI. The generator and the probe of
sections 2 and 4 are scratch scripts and are not committed.
