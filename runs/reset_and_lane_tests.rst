.. ============================================================================
.. reset_and_lane_tests.rst: reset race and lane rate runs on 3551fba
.. ============================================================================

===================================================
Reset race and lane rate runs on the RTL of 3551fba
===================================================

1 Result
========

Three testbench runs were added and run on the RTL of commit 3551fba, in
the four-state simulator and, at one lane, in the sign-off build of the
testbench. Two of them fail at every lane count and in both revisions, and
the third fails at four lanes. The twelve older runs still pass. All
three pass on the repaired RTL (section 3).

The runs are listed in the following table. Cycles are those of the run at
one lane in the four-state simulator, and the times are wall-clock seconds
there and in the sign-off build.

====================  ======  ========  =========  ==========  ===============================
Run                   LANES   Cycles    Simulator  Sign-off    Verdict on 3551fba
====================  ======  ========  =========  ==========  ===============================
``reset_ctl_writes``  1       56,452    1.6 s      3.0 s       FAIL, base and ``gce_eco``
``reset_core_beats``  1       32,560    0.5 s      1.8 s       FAIL, base and ``gce_eco``
``lane_rate``         1       161,746   2.2 s      7.5 s       pass
``lane_rate``         2       158,388   2.1 s      not run     pass
``lane_rate``         4       227,068   3.1 s      not run     FAIL
====================  ======  ========  =========  ==========  ===============================

``make sim`` runs the three at one lane after the twelve runs of
design.json, and ``make sim_eco`` runs them on the patched copy. ``make
sim_lanes`` runs ``lane_rate`` at two and four lanes, and CI runs it as a
step of its own. The runs are not in design.json, because sign-off takes at
most twelve bench runs there and fails its design group with more.

2 Runs
======

2.1 Control reset beside a write
--------------------------------

``reset_ctl_writes`` checks the rules of the Narberth-GCE design
specification, sections 9.1 and 11.4, for a control reset that meets a
write. The master is not reset with the control domain, keeps BREADY high
and keeps AW and W on offer through the reset. ``ctl_rst_n`` falls from 4
``clk`` cycles before to 4 after the write is presented, one trial per
offset, and is held low for 8 control cycles.

- Grid word. GRID_INDEX points at node 1637 (row 25, column 37), and the
  word is far from the node's old one. A one-vertex frame that reads the
  node then shows which word the grid holds. A word answered OKAY must
  have been written.
- Commit. The staged set differs from the committed one by 12,000 in a02.
  A commit answered OKAY must correct the next frame, sent after the
  reset.
- Waiting commit. Sets A and B are held by two frames with one drawn
  segment each (245 and 253 tests). The commit of set C is answered at
  once, and COMMIT_PENDING reads 1. A control reset of 6 to 9 control
  cycles follows 0 to 40 cycles later, in seven trials. Frame C, sent after
  the reset, must use set C, and COMMIT_DONE must be set after it.

The marks of the outcome lines are ``-`` for no response, ``K`` for OKAY,
``o`` for the old word or set and ``n`` for the new one. The command and
the failing lines are the following.

.. code-block:: text

   make sim    (build/sim/reset_ctl_writes.log)

   grid word with ctl_rst_n falling -2 cycles from the write: answered OKAY, old word read
   grid word with ctl_rst_n falling -1 cycles from the write: answered OKAY, old word read
   grid word beside a control reset, offsets -4 to 4: -o -o Ko Ko Kn Kn Kn Kn Kn
   ERROR reset_ctl_writes cycle 3818 (28635000): 2 grid words answered OKAY were not written
   commit with ctl_rst_n falling -2 cycles from the write: answered OKAY, old set used
   commit with ctl_rst_n falling -1 cycles from the write: answered OKAY, old set used
   commit with ctl_rst_n falling 0 cycles from the write: answered OKAY, old set used
   commit with ctl_rst_n falling 1 cycles from the write: answered OKAY, old set used
   commit beside a control reset, offsets -4 to 4: -o -o Ko Ko Ko Ko Kn Kn Kn
   ERROR reset_ctl_writes cycle 5456 (40920000): 4 commits answered OKAY were not made
   waiting commit, control reset of 6 cycles 0 cycles after it: frame C used set B, COMMIT_DONE 0
   ...
   waiting commit, control reset of 8 cycles 40 cycles after it: frame C used set B, COMMIT_DONE 0
   waiting commit beside a control reset, by trial: B- B- B- B- B- B- B-
   ERROR reset_ctl_writes cycle 56420 (423150000): 7 waiting commits lost in a control reset
   reset_ctl_writes: 3 errors in 56452 cycles
   BENCH FAIL

All three checks fail. A grid word is lost where ``ctl_rst_n`` falls one or
two cycles before the write is presented, a commit where it falls from two
cycles before to one after, and the waiting commit in every trial. The log
of ``gce_eco`` (``make sim_eco``, build/eco/sim/reset_ctl_writes_1.log)
holds the same lines.

2.2 Core reset with a beat on offer
-----------------------------------

``reset_core_beats`` checks the block of the specification, section 3.2,
at the source port. A frame streams with a beat on offer in every cycle,
and the offer is kept up through the reset until the block has ended.
``rst_n`` falls 48 times, after 3 to 14 beats of the frame and 0 to 3
further cycles, and is held low for 6 to 9 cycles. E0 is the first edge
that samples ``rst_n`` low and F0 the first that samples it high again. No
beat may be taken at E3 or later, nor at F0 to F3. After each reset the
frame and correction counts read 0, and a short frame must come out whole,
with its own correction count, so nothing of the cut frame is left. Every
frame runs on the reset set, to which a core reset returns the committed
sets. The command and the failing lines are the following.

.. code-block:: text

   make sim    (build/sim/reset_core_beats.log)

   core reset 0: beat taken at E3
   core reset 2: beat taken at E3
   ...
   core reset 46: beat taken at E3
   core resets with a beat on offer, x where one was taken while blocked: x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.x.
   ERROR reset_core_beats cycle 32540 (244050000): 24 of 48 core resets took a source beat while blocked
   reset_core_beats: 1 errors in 32560 cycles
   BENCH FAIL

The port check fails in the 24 resets with an even number of extra cycles,
each with one beat taken at E3. The accounting checks pass. ``gce_eco``
fails in the same resets.

2.3 Sustained rate at the build's lane count
--------------------------------------------

``lane_rate`` checks the rate of the specification, section 1, of
``LANES``/4 corrections per cycle. The point stream is ready throughout,
and the source offers a beat whenever the port may take one. The set is
near identity (matrix within 24 of it, a20 and a21 within 40, k1 and k2
within 20,000 and 10,000), and the grid offsets are within 1,500 quarter
codes. Each of four classes has two frames of 40 to 80 drawn segments
whose test counts lie in one range, with its own tolerance, as the
following table gives.

=====  ===========  =========  ==================
Class  Tests        Tolerance  Segments per frame
=====  ===========  =========  ==================
1      1            2000       78, 54
2      2 to 6       4          75, 49
3      7 to 15      2          58, 72
4      16 to 30     1          62, 69
=====  ===========  =========  ==================

The frames of a class are sent again and again until the engine has work
for 37,000 cycles at full rate. After 3,000 cycles of warm-up,
CORRECTION_COUNT is read at the start and the end of 30,000 cycles, and at
least 0.95 x ``LANES``/4 x 1,000 corrections per 1,000 cycles are required.
Every point is compared with the reference model. The command and the
failing lines at four lanes are the following.

.. code-block:: text

   make sim_lanes    (build/sim_lanes/lane_rate_4.log)

   class 1 (1 test): 816 corrections per 1,000 cycles at 4 lanes, 950 required
   class 2 (2 to 6 tests): 855 corrections per 1,000 cycles at 4 lanes, 950 required
   class 3 (7 to 15 tests): 714 corrections per 1,000 cycles at 4 lanes, 950 required
   class 4 (16 to 30 tests): 479 corrections per 1,000 cycles at 4 lanes, 950 required
   ERROR lane_rate cycle 227048 (1702860000): 4 of 4 classes below 0.95 x LANES / 4 corrections per cycle
   lane_rate: 1 errors in 227068 cycles
   BENCH FAIL

All four classes miss the rate at four lanes, and every point matches the
model. At one lane each class reaches 250 corrections per 1,000 cycles
against 237 required, and at two lanes 500, 500, 500 and 484 against 475.

3 After the repair
==================

The RTL was repaired in commit f36ad69 (writes answered OKAY are taken by
the core until the control clear begins, a commit with a copy of its
staging set, and ``src_tready`` takes the block a cycle early) and in the
lane-count sizing merged at commit 36e6070 (contexts, entry store and
reorder writes by lane count, ``runs/lanes_throughput.rst``). At 36e6070
every run passes: ``make sim`` 15 of 15, ``make sim_eco`` 19 of 19 and
``make sim_lanes`` 2 of 2. The outcome lines of the two reset runs, the
same in both revisions, are the following.

.. code-block:: text

   grid word beside a control reset, offsets -4 to 4: -o -o Kn Kn Kn Kn Kn Kn Kn
   commit beside a control reset, offsets -4 to 4: -o -o Kn Kn Kn Kn Kn Kn Kn
   waiting commit beside a control reset, by trial: Cd Cd Cd Cd Cd Cd Cd
   core resets with a beat on offer, x where one was taken while blocked: ................................................

Every write answered OKAY now takes effect, each waiting commit corrects
frame C with set C and sets COMMIT_DONE (``Cd``), and no core reset takes
a beat while blocked. ``lane_rate`` gives the rates of the following
table, in corrections per 1,000 cycles.

=====  ===========  ==========  ==========  ==========
Class  Tests        1 lane      2 lanes     4 lanes
=====  ===========  ==========  ==========  ==========
1      1            250         500         992
2      2 to 6       250         500         952
3      7 to 15      250         500         963
4      16 to 30     250         500         974
=====  ===========  ==========  ==========  ==========

Class 2 at four lanes passes with 2 corrections per 1,000 cycles in hand
(950 required). The three runs also form an extra bench of both sign-off
configurations, so they count in the coverage and mutation groups; the
design's bench list stays at the twelve runs that sign-off takes.

4 Class of 3 and 5 tests on the RTL of 8e97a09
==============================================

A fifth class was added to ``lane_rate``, with segments of exactly 3 or
exactly 5 chord tests. It is measured in three draws, each with its own
coefficient set, grid and frames. On the RTL of commit 8e97a09 every draw
reaches 250 corrections per 1,000 cycles at one lane and 500 at two lanes,
but all three fall short of 950 at four lanes, so ``make sim_lanes`` fails
at four lanes. The four older classes keep their frames and give the same
figures as in section 3.

4.1 Workload
------------

Each draw takes a set near the identity within the bounds of section 2.3,
with tolerance 4, and a grid of its own with offsets within 1,500 quarter
codes. Each of its four frames is a move followed by drawn segments only.
A segment is kept where the reference model needs exactly the count of 3
or 5 tests that was drawn for it, and each frame holds as many segments
of 3 tests as of 5, in random order. A segment of 3 tests gives 2 points
and 4 corrections, and one of 5 tests gives 3 points and 6 corrections.
The frames are listed in the following table.

====  =====  =====  ========  =======  =======  ===========
Draw  Seed   Frame  Segments  3 tests  5 tests  Corrections
====  =====  =====  ========  =======  =======  ===========
1     1601   8      72        36       36       361
1     1601   9      44        22       22       221
1     1601   10     70        35       35       351
1     1601   11     76        38       38       381
2     1602   12     66        33       33       331
2     1602   13     60        30       30       301
2     1602   14     80        40       40       401
2     1602   15     58        29       29       291
3     1603   16     76        38       38       381
3     1603   17     60        30       30       301
3     1603   18     66        33       33       331
3     1603   19     42        21       21       211
====  =====  =====  ========  =======  =======  ===========

Before each draw its grid is loaded and its set committed. The four frames
are then sent in turn, again and again, until the engine has work for
37,000 cycles at full rate. The source offers a beat in every cycle in
which the port can take one, and ``pt_tready`` is high throughout. After
3,000 cycles of warm-up, CORRECTION_COUNT is read at the start and the end
of 30,000 cycles. Each draw is judged on its own against 0.95 x
``LANES``/4 x 1,000 corrections per 1,000 cycles, and every point is
compared with the reference model.

4.2 Seeds
---------

Candidate seeds were drawn from 1601 on, three at a time, and measured at
four lanes on the RTL of 8e97a09. The first three were kept, since each of
them falls short there. The twelve candidates that followed (1604 to 1615)
gave 942.9 to 951.5 corrections per 1,000 cycles, and six of them fell
short. The class therefore lies at the edge of the required rate on this
RTL, and a draw misses it about as often as it meets it.

4.3 Results
-----------

The run was made with ``make sim`` at one lane and ``make sim_lanes`` at
two and four lanes (logs build/sim/lane_rate.log and
build/sim_lanes/lane_rate_N.log). The rates are given in the following
table, in corrections per 1,000 cycles.

==================  ==========  ==========  ==========
Class               1 lane      2 lanes     4 lanes
==================  ==========  ==========  ==========
1, 1 test           250.0       500.0       992.5
2, 2 to 6 tests     250.0       500.0       952.0
3, 7 to 15 tests    250.0       500.0       963.3
4, 16 to 30 tests   250.0       500.0       974.9
5, draw 1           250.0       500.0       948.1
5, draw 2           250.0       500.0       944.4
5, draw 3           250.0       500.0       949.5
Required            237.5       475.0       950.0
==================  ==========  ==========  ==========

The run passes at one and two lanes and fails at four. The lines of the
four-lane log are the following.

.. code-block:: text

   make sim_lanes    (build/sim_lanes/lane_rate_4.log)

   class 1 (1 test): 992.5 corrections per 1,000 cycles at 4 lanes, 950.0 required
   class 2 (2 to 6 tests): 952.0 corrections per 1,000 cycles at 4 lanes, 950.0 required
   class 3 (7 to 15 tests): 963.3 corrections per 1,000 cycles at 4 lanes, 950.0 required
   class 4 (16 to 30 tests): 974.9 corrections per 1,000 cycles at 4 lanes, 950.0 required
   class 5 (3 and 5 tests), draw 1: 948.1 corrections per 1,000 cycles at 4 lanes, 950.0 required
   class 5 (3 and 5 tests), draw 2: 944.4 corrections per 1,000 cycles at 4 lanes, 950.0 required
   class 5 (3 and 5 tests), draw 3: 949.5 corrections per 1,000 cycles at 4 lanes, 950.0 required
   ERROR lane_rate cycle 285616 (2142120000): 3 of 7 measurements below 0.95 x LANES / 4 corrections per cycle
   lane_rate: 1 errors in 285636 cycles
   BENCH FAIL

Every point matched the reference model at each lane count, and the frame
and correction counts were right after every class. The failure is the
rate alone.

4.4 Run time
------------

The three draws add about 120,000 cycles to the run at each lane count.
The cycles and wall-clock times before and after the change are given in
the following table. Times are the median of six runs in the four-state
simulator, build included, on four cores of a shared machine. Single runs
took up to 70% longer than the median.

=====  ============  ============  ===========  ===========
LANES  Cycles        Cycles        Time         Time
       before        after         before       after
=====  ============  ============  ===========  ===========
1      161,746       281,918       3.1 s        4.3 s
2      156,982       276,974       3.8 s        5.1 s
4      160,068       285,636       5.2 s        10.2 s
=====  ============  ============  ===========  ===========

In the sign-off build of the testbench ``lane_rate`` passes at one lane with
the same figures. It ran there in 6 to 8 s before and in 9 to 13 s after.

4.5 Other runs
--------------

``make sim`` passes all 15 runs, and ``make sim_eco`` applies the patch of
``gce_eco`` without offset or fuzz and passes all 19 runs. No sign-off
group was run.
