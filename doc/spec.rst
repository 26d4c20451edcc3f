.. ============================================================================
.. spec.rst: Narberth-GCE design specification
.. ============================================================================

==================================
Narberth-GCE design specification
==================================

1 Design
========

Narberth-GCE (``gce``) is the geometric correction engine of a laser-template
projector controller. Once per frame the display list is streamed in from
DDR2 as source vertices. Every segment between two vertices is corrected
through a keystone transform, a radial pre-distortion and a bicubic offset
grid, and drawn segments are subdivided until every corrected midpoint lies
within the programmed tolerance of its chord. Corrected galvo points leave in
path order.

The block is one flat level in IHP SG13G2 with 18 SRAM macros, clocked at
133 MHz. The ECO revision ``gce_eco`` is described in section 11. Ports and
registers are specified in Narberth-GCE ports and registers, sections 1 to 3;
this document covers function, arithmetic, timing and implementation.

The lane count ``LANES`` (1, 2 or 4) is the one build parameter. A build
with ``LANES`` lanes corrects ``LANES``/4 points per cycle.

2 Normal operation
==================

Software programs a coefficient set (keystone matrix, radial terms,
tolerance) into the staging registers and commits it. It loads the 64 by 64
offset grid inside a grid load window. The DMA engine then streams each
frame's vertices on the source stream, the last with ``src_tlast``. Each
vertex opens a segment from the previous vertex of the same frame. The first
vertex of a frame opens no segment and is emitted as a move with the laser
off. A vertex whose draw flag is clear ends a jump segment, which is
corrected but not subdivided and emitted with the laser off.

A drawn segment is corrected at its end vertex and then tested at midpoints,
depth first. Each test corrects the midpoint of a sub-segment and compares
it with the chord between the corrected end points of that sub-segment. A
test that fails splits the sub-segment in two, and a test that passes
accepts it. A sub-segment at depth 8 is accepted without a test. The points
of the frame leave in path order on the point stream, the last with
``pt_tlast``.

Frames may follow each other without a gap and may overlap inside the
engine. Each frame uses one coefficient set and one grid content from its
first correction to its last.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed in the following table.

============  ===========================================  =========  ==========================================
Clock         Source                                       Period     Loads
============  ===========================================  =========  ==========================================
``clk``       port ``clk``, the DDR2-266 memory clock      7.5 ns     every register and macro of the core
``ctl_clk``   clock gate on ``clk``, enable ``ctl_phase``  15.0 ns    AXI4-Lite slave and control registers
``clk``       port ``clk`` in shift mode                   40 ns      every scan flip-flop
============  ===========================================  =========  ==========================================

``ctl_phase`` is high in the ``clk`` cycle before each control clock edge.
It drives the enable of one clock gate (``sg13g2_slgcp_1``), so ``ctl_clk``
is a generated clock of ``clk`` with edges 1, 2 and 5, on the same tree. All
paths between the domains are single-cycle paths at 7.5 ns. Signals from the
control domain to the core that mean an event (commit, grid word) are carried
as toggles, and the core acts once per change. Core events for the
interrupt status are held for two ``clk`` cycles and reach the control
registers with no register between, so one control clock edge samples each
of them. A core reset's clear does not cut the hold short for an event
raised up to its block edge.

Input and output budgets of ``ctl_phase`` are 3.75 ns. The scan ports have
budgets of 10 ns at the 40 ns shift period.

3.2 Resets
----------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low and both are synchronized to their own clock for assertion
and release, so no flip-flop or macro input changes between clock edges. The
sequence in each domain is as follows.

1. Two synchronizer stages sample the reset port.
2. One cycle later the domain is blocked: its ports make no transfer
   after the block edge, its macros are disabled, and the other domain
   ignores the strobes that it sends after the block edge.
3. One cycle after that, every flip-flop of the domain is cleared.
4. On release the clear ends first and the block one cycle later.

The clock of the domain must run throughout. In scan mode (``scan_mode`` =
1) the clear follows the port directly and the synchronizers are bypassed.

The minimum reset lengths are given in the following table. Each covers
the two synchronizer stages, the block cycle, one clear cycle and one sample
of the block by the other domain.

=============  ============================  ================================================
Reset          Minimum length                Reason
=============  ============================  ================================================
``rst_n``      6 ``clk`` cycles (45 ns)      2 sync, 1 block, 1 clear, 2 for one control edge
``ctl_rst_n``  6 ``ctl_clk`` cycles (90 ns)  2 sync, 1 block, 1 clear, 2 margin
=============  ============================  ================================================

What each reset does alone is given in the following table.

=====================  =================================================================
Reset                  Effect
=====================  =================================================================
``rst_n`` alone        Contexts, pipeline, vertex buffer pointers, reorder window and
                       both committed coefficient sets are cleared. Committed sets
                       return to the reset values of the staging registers. The grid
                       banks keep their contents. Frames in flight are lost, and
                       ``src_tready`` and ``pt_tvalid`` are low. The control domain
                       keeps running. Writes to CTRL, COMMIT and GRID_DATA get SLVERR
                       while the core is blocked. Other registers answer as usual.
                       The load window closes, and opens again after the reset, with
                       WINDOW_OPENED, while WINDOW_REQ stays set.
``ctl_rst_n`` alone    The staging set, CTRL, IRQ_ENABLE, IRQ_STATUS and GRID_INDEX
                       return to their reset values, ``irq`` is low and the AXI4-Lite
                       ports accept nothing. The core ignores control strobes from
                       the clear on, keeps both committed sets and finishes its
                       frames. A commit or grid word answered OKAY before the block
                       still takes effect, and a commit keeps the staging set that it
                       was answered for, also while it waits for a free set. A window
                       request is taken as withdrawn from the block cycle on, exactly
                       as a CTRL write that clears it.
both together          Both of the above.
=====================  =================================================================

3.3 Modes
---------

============  =============  ===========  ===================================
Mode          ``scan_mode``  ``scan_en``  Use
============  =============  ===========  ===================================
``func``      0              0            normal operation, scan capture
``shift``     1              1            scan shift through 16 chains
============  =============  ===========  ===================================

While ``scan_en`` is high, every macro is disabled and every clock gate is
open.

4 Number formats
================

All arithmetic is on two's complement integers. ``>>`` is an arithmetic
shift right, so it rounds toward minus infinity. ``clamp(v, lo, hi)`` limits
``v`` to the range. ``sat18(v)`` is ``clamp(v, -131072, 131071)``.
Intermediate values are exact, and every register that holds one is wide
enough for its range.

=====================  ================  =========================================
Quantity               Format            Meaning
=====================  ================  =========================================
Source X, Y            signed 24 bits    source units
Normalized u, v        signed 18 bits    16 fraction bits, range [-2, 2)
Galvo code X, Y        unsigned 16 bits  0 to 65535 across the scan field
Grid offset X, Y       signed 16 bits    quarter galvo codes
Matrix a00 to a22      signed 24 bits    integer, scaled as in section 5.1
cx, cy                 signed 18 bits    as u, v
k1, k2                 signed 18 bits    16 fraction bits
Tolerance              unsigned 12 bits  galvo codes
Subdivision position   9 bits            0 to 256 along the segment
=====================  ================  =========================================

5 Correction
============

A correction maps a source point (X, Y) to a galvo point with the
coefficient set of its frame. The reference model (model/gce_model.py)
computes exactly the steps below.

5.1 Keystone
------------

.. code-block:: text

   nx = (a00*X + a01*Y + a02*2^16) >> 8
   ny = (a10*X + a11*Y + a12*2^16) >> 8
   w  = (a20*X + a21*Y + a22*2^16) >> 8
   wc = clamp(w, 1, 2^40 - 1)                 denominator fault if w < 1
   e  = floor(log2(wc))                       0 to 39
   m  = (wc << (39 - e)) >> 23                2^16 to 2^17 - 1
   i  = (m >> 9) & 127
   r0 = floor(2^25 / (257 + 2*i))             seed table, 128 entries
   t  = (m * r0) >> 16
   r1 = (r0 * (2^18 - t)) >> 17               one Newton step
   sx = clamp((nx << 22) >> e, -2^24, 2^24 - 1)
   sy = clamp((ny << 22) >> e, -2^24, 2^24 - 1)
   u  = sat18((sx * r1) >> 23)
   v  = sat18((sy * r1) >> 23)

``r1`` is an estimate of 2^33 / m, so ``u`` is nx / w with 16 fraction
bits. The numerators are scaled by the exponent of w before the product
and limited to 25 bits. Where the limit acts, u and v saturate in any
case. The identity setting is a00 = a11 = 256, a22 = 65536 and the rest 0,
which gives u close to X / 256 (in units of 2^-16). The estimate is
slightly low, so X = 256 gives u = 0 there. A denominator below 1 is
clamped and raises IRQ_STATUS.DENOM_FAULT.

5.2 Radial
----------

.. code-block:: text

   dx = u - cx
   dy = v - cy
   r2 = min((dx*dx + dy*dy) >> 16, 2^18 - 1)
   r4 = (r2 * r2) >> 16
   s  = clamp(2^16 + ((k1*r2) >> 16) + ((k2*r4) >> 16), 0, 2^18 - 1)
   u2 = sat18(cx + ((dx*s) >> 16))
   v2 = sat18(cy + ((dy*s) >> 16))

5.3 Bicubic offset
------------------

The grid has 64 by 64 nodes. Node (row, col) holds the X and Y offsets
``gx[row][col]`` and ``gy[row][col]``. Columns follow u2 and rows follow v2.

.. code-block:: text

   qc = clamp(((u2 + 2^16) * 63) >> 9, 0, 16128)
   qr = clamp(((v2 + 2^16) * 63) >> 9, 0, 16128)
   ic = qc >> 8,  fc = qc & 255                cell and fraction, columns
   ir = qr >> 8,  fr = qr & 255                cell and fraction, rows

The Catmull-Rom weights of a fraction f, with 12 fraction bits, are:

.. code-block:: text

   W0 = (-f^3 +  512*f^2 - 65536*f) >> 13
   W1 = (3*f^3 - 1280*f^2 + 2^25) >> 13
   W2 = (-3*f^3 + 1024*f^2 + 65536*f) >> 13
   W3 = (f^3 - 256*f^2) >> 13

The window of cell i has origin o = i - 1 and covers o to o + 3. Where it
would leave the grid, its origin is clamped to oc = clamp(o, 0, 60) and the
weights are shifted by the same amount. The weight of a row or column
outside the grid is added to the edge row or column (edge replication):

.. code-block:: text

   E[j] = sum of W[k] over k = 0..3 with clamp(o + k, 0, 63) - oc == j

For cell 0 this gives E = (W0 + W1, W2, W3, 0), and for cell 63
E = (0, 0, W0, W1 + W2 + W3). With Ec, occ from the columns and Er, ocr from
the rows:

.. code-block:: text

   Hx[k] = sum over j of Ec[j] * gx[ocr + k][occ + j]      k = 0..3, exact
   Hy[k] = sum over j of Ec[j] * gy[ocr + k][occ + j]
   offx  = (sum over k of Er[k] * (Hx[k] >> 8)) >> 16
   offy  = (sum over k of Er[k] * (Hy[k] >> 8)) >> 16

5.4 Galvo code
--------------

.. code-block:: text

   X = clamp(((u2 + 2^16) >> 1) + (offx >> 2), 0, 65535)
   Y = clamp(((v2 + 2^16) >> 1) + (offy >> 2), 0, 65535)

6 Subdivision
=============

6.1 Positions and midpoints
---------------------------

A segment runs from source vertex S0 (position 0) to S1 (position 256). A
sub-segment runs between two positions pL < pR, its depth is
8 - log2(pR - pL), and its midpoint is pM = (pL + pR) / 2. The source point
at position p is

.. code-block:: text

   S(p) = S0 + (((S1 - S0) * p) >> 8)        for X and Y alike

so S(0) = S0 and S(256) = S1.

6.2 Chord test
--------------

With L and R the corrected end points of the sub-segment, M its corrected
midpoint and ``tol`` the tolerance of the frame's coefficient set:

.. code-block:: text

   dx = XR - XL,  dy = YR - YL,  ex = XM - XL,  ey = YM - YL
   c  = dx*ey - dy*ex
   n  = dx*dx + dy*dy
   fail = (ex*ex + ey*ey > tol*tol)   if n == 0
   fail = (c*c > tol*tol * n)          otherwise

The test fails when the midpoint lies farther than ``tol`` galvo codes from
the chord.

6.3 Rules
---------

- A drawn segment's first correction is its end vertex S1. Its start point
  is the corrected end vertex of the previous segment, which the engine
  passes on when it returns.
- The set of emitted points does not depend on timing: for each segment in
  path order, the positions p > 0 of its accepted sub-segments' right ends,
  in increasing order. The count of corrections is the number of vertices
  plus the number of tests.
- A sub-segment of depth 8 (pR - pL = 1) is accepted without a test.
- Jump segments and the first vertex of a frame are corrected once and
  accepted.

6.4 Context records and entry store
-----------------------------------

The engine holds ``CTX_N`` segment contexts. Each vertex opens one, in path
order, and a context is closed when its last point has been emitted to the
reorder window. A closed context may be reused at once, in any order. A
context is a small record. The pending midpoints of all contexts share one
entry store of ``STORE_N`` entries. Both sizes follow the lane count, and
with them the index widths c and e, the tag and the side band, as the
following table gives.

=========================  =========  =========  =========
Quantity                   LANES = 1  LANES = 2  LANES = 4
=========================  =========  =========  =========
Contexts ``CTX_N``         32         32         64
Context index c (bits)     5          5          6
Store entries ``STORE_N``  64         128        128
Store index e (bits)       6          7          7
Test tag (bits)            26         29         30
Side band (bits)           91         94         95
=========================  =========  =========  =========

A segment with one test holds its context for two loop lengths, so at four
lanes 32 contexts would carry fewer than one correction per cycle. The
store holds the midpoints of all tests in flight and the lists behind them,
which grow with the lane count.

Each context keeps an ordered list of pending right ends, leftmost first. The
list starts with the end vertex S1 alone, and S1 always ends it. S1 stays in
the record, so the store holds midpoints only. The other entries are chained
by the store's next indices, and the record holds the store indices of the
first and second entries. No entry moves, and no position is compared
against a list. A record holds the fields in the following table.

=============================  =========  ============================================
Field                          Bits       Content
=============================  =========  ============================================
Source start and difference    48 + 50    S0 and S1 - S0 of the segment
Start point and position       32 + 8     corrected left end of the first sub-segment
End vertex                     32 + 4     corrected S1, issued, corrected, accepted,
                                          in test
First entry                    e + 8 + 2  store index, position, accepted, in test
Second entry                   e + 8 + 2  store index, position, accepted, in test
List length L                  4          entries including S1
Tests in flight F              4
Frame and set                  6 + 2      frame number, started, coefficient set
Flags                          4          first, last, draw, start point valid
Previous context               c          context whose S1 gives the start point
Open and issue state           5          open, ready, second-entry test, vertex
                                          pending, written in the last cycle
=============================  =========  ============================================

While S1 is the first or second entry (L = 1 or 2), its own fields stand
for that entry. The entry fields of the record are copies, kept so that the
ready test and the emission of all contexts need no store read. A store
entry holds the fields in the following table. Its position is 8 bits wide,
because a midpoint lies between 1 and 255.

=============  ====  =================================================
Field          Bits  Content
=============  ====  =================================================
Position       8     right end of the entry's sub-segment
Point          32    corrected midpoint (X in bits 15:0)
Accepted       1     the entry's sub-segment is accepted
Next           e     store index of the next entry (unused before S1)
=============  ====  =================================================

A free map (``store_free_q``, 1 for an entry that is free and unreserved)
with a first-free search hands out entries, and a registered count equals
the number of free entries at every cycle. An in-test map marks the store
entries whose test is in flight.

With L entries in the list, F tests in flight, and d the depth of the first
entry's sub-segment, a test may issue as follows:

- on the first entry: when L + F + 1 <= 10;
- on the second entry: when L + F + 1 + (8 - d) <= 10, where the term
  8 - d is taken as 0 when the first entry is accepted, as it will leave.

The second rule keeps room for the first entry's descent to depth 8. The
bound R = max over k of (L - k + 1) + (8 - d_k), taken over entries k with
depth d_k, never exceeds 10 under these rules: a split of the first entry
leaves R unchanged, a split of the second raises only the first term by one,
which the rule allows for, and removals lower it. So the first entry can
always be tested, and no context waits forever for list room. The first
correction of a context is always its end vertex, and its tests follow once
S1 has been corrected. A test of the first entry also needs the start point,
which the previous context passes on when its S1 is corrected.

The issue stage picks one ready context per cycle, oldest first, through a
``CTX_N`` by ``CTX_N`` age matrix. A test reserves the first free entry for
its midpoint when it issues, so every decision finds an entry. The test's tag travels
with the point in the side band and holds the fields in the following
table. A test of S1 carries the reserved index as its tested entry, which no
listed entry can equal.

=====================  ====  ================================================
Field                  Bits  Content
=====================  ====  ================================================
Context                c     context of the test
Tested entry           e     store index of the right end, or the reserved
                             index for S1
Predecessor            e     store index of the first entry, for a test of
                             the second entry
Reserved entry         e     entry for the midpoint
Half span              3     log2((pR - pL) / 2)
=====================  ====  ================================================

The side band thus holds the corrected left and right end points (64 bits),
the test flag and the tag. The decision register reads the tested
entry's position and forms the midpoint position pM = pR - 2^h from the half
span h. A decision then updates the list as follows.

- A pass sets the tested entry's accepted bit (in the store, or in the
  record for S1) and returns the reserved entry to the free map.
- A fail writes the midpoint into the reserved entry, with the tested entry
  as its next entry, and accepted when h = 0 (depth 8). It links the new
  entry in once: into the record's first index when the tested entry is the
  first entry, and otherwise into the predecessor's next index.
- After a fail with h = 0 the tested entry's sub-segment spans one position
  and is accepted by position. No further store write is made. Where that
  entry is the first or second entry the record copies it. A deeper entry is
  found accepted by comparing its position with its predecessor's when it
  moves up to second place.
- Both clear the tested entry's in-test mark and decrement F.

A failed test of the first entry puts its midpoint in front of an entry
whose test may still be in flight, so that entry moves to third place or
further. The predecessor of an entry in test never changes, because only its
own failure inserts before it, and the predecessor leaves the list only as
the emitted first entry. A decision for an entry that is not first therefore
links through the predecessor named in its tag, and one for the first entry
through the record. For the same reason more than two tests of one context
can be in flight, within the rules above.

An accepted first entry is emitted from the left of the list, so points stay
in path order. Its entry returns to the free map in the emission cycle and
the second entry moves up. The index of the new second entry is read through
the old second entry's next index and registered with the emitted point. In
the following refill cycle the store is read at that index, and the record
takes the new second entry and the emitted point as its start point. When S1
is emitted the context closes and no refill follows. A context is not offered
for emission in its refill cycle, and like any written record it is not
picked in the two cycles after the emission.

The oldest open context is the oldest context, by the age matrix, that is
not yet closed. It may sit behind closed segments whose points still wait in
the reorder window. Any other context issues a test only while more than 9
store entries are free and unreserved, at every lane count. A context
holds at most 9 entries, listed or reserved, because a pick under
L + F + 1 <= 10 leaves
(L - 1) + (F + 1) <= 9. So the free count never falls below 9 less the
entries that the oldest open context holds, and that context can always
reserve the entries of its descent. When it closes it holds none, and the
next oldest finds at least 9 free. The reorder window keeps four words for
the oldest segment in the same way (section 7), so the oldest open context
can always test, emit and close, and the others follow in turn. The oldest
open context is held in a register, so a context that has just become the
oldest waits one cycle for the reserve, which only delays it.

At most one decision, one pick, one emission and one refill happen in a
cycle. Where they meet at one context in one cycle, the outcome is given in
the following table.

=========================  ===================================================
Meeting                    Outcome
=========================  ===================================================
decision and pick          The context is not picked in that cycle. Its ready
                           flag is formed again from the updated record.
decision and emission      The emission offer is withdrawn for that cycle and
                           made again in the next. The decision updates the
                           list alone.
pick and emission          Both take effect. The pick is taken as seen after
                           the emission, so a second-entry test becomes a
                           test of the first entry, on the same sub-segment.
                           Its record read falls in the refill cycle and
                           takes the start point from the refill register.
all three                  The decision takes effect alone, as above.
decision and refill        The decision takes the new second entry from the
                           refill read instead of the record, which is
                           written once with the result.
=========================  ===================================================

The issue stage reads the record in the cycle after the pick. The end points
that lie in the store are read one cycle later, in the midpoint stage, at
the indices taken from the record. An entry listed at the record read leaves
the list only as an emitted first entry. It returns to the free map at the
end of that cycle and may be reserved again in the store read cycle, but its
point is written only by the decision of the test that reserved it, at least
a loop length later. A fail in the store read cycle writes an entry that was
reserved a loop length earlier and so was not listed at the record read.
The store read therefore finds the points that were listed at the record
read. Per cycle a fail writes the reserved entry and the
predecessor's next index, and a pass one accepted bit, so no store entry is
written twice in a cycle.

Every side effect of a pick (the reservation, the in-test marks, the count
F, the vertex-issued flag and the frame start) is enabled by the issue
stage's enable net, so holding that net low for a cycle withdraws the pick
as a whole. The tested entry's in-test mark in the store is set in the
following stage, under that stage's enable. A core reset clears the free map
to all free, the in-test map and every record.

The testbench observes the signals of ``gce_subdiv`` in the following
table.

============================  ===============================================
Signal                        Meaning
============================  ===============================================
``store_free_q``              free map, all ones once the engine is idle
``ctx_open``                  open flags of the records, all zero once idle
``decision_meets_emission``   a decision lands at the context whose emission
                              is offered
============================  ===============================================

6.5 Throughput bound
--------------------

A segment with n tests needs at least n * L / 2 cycles on its own, where L
is the loop length of section 8. The other contexts keep the pipeline busy
meanwhile, until the reorder window of 512 points is full. The window holds
any mix of short and long segments, since it is allocated by single words.
With one test per vertex and one point per correction, that is about
1,000 cycles of work behind one long segment at four lanes, and four times
as many at one lane. A segment whose own time n * L / 2 exceeds that
holds the engine back. At four lanes this limits full throughput to
segments of up to about 45 tests (run record R04), and at one lane to
about 180.

Below that bound the rate is set by the contexts, the entry store and the
reorder window, which are sized by lane count (section 6.4 and section 7).
Segments of 1 to 30 tests are corrected at 0.95 ``LANES``/4 corrections per
cycle or more at every lane count, with the source offering a beat in every
cycle and ``pt_tready`` high. The rates of the testbench's lane rate run are
given in the following table, in corrections per 1,000 cycles against a
need of 237.5, 475 and 950 (run record R23). Each class is measured over
30,000 cycles, and the class of 3 and 5 tests in three draws.

=========================  =========  =========  =========
Tests per segment          LANES = 1  LANES = 2  LANES = 4
=========================  =========  =========  =========
1                          250.0      500.0      992.5
2 to 6                     250.0      500.0      999.7
7 to 15                    250.0      500.0      1000.0
16 to 30                   250.0      500.0      999.6
3 and 5, lowest draw       250.0      500.0      1000.0
=========================  =========  =========  =========

At four lanes a one-test segment is held by the source port, which takes
one beat in two cycles. The other classes reach the issue stage's rate of
one correction per cycle.

7 Reorder window
================

Points that wait for older segments are held in the 512 by 64 reorder
macro, one word each. Each word's successor in release order is kept in
a 512 by 9 link array of flip-flops, as are the free list and, for each open
context, the head and tail of its own chain. So the release never waits on a
macro read, and a one-point segment takes one word.

- The oldest open segment's points go straight to the output slice while
  nothing older waits in the macro (bypass).
- A younger segment's point takes a word only while more than four words
  are free, so the oldest segment can always store a point.
- When a context closes, its chain is joined after the chain of the
  nearest older open segment, or to the release chain if it was the oldest.
- No read of the macro follows a read, so points that pass through it are
  released at up to half a point per cycle. At one lane reads and writes
  alternate by cycle.
- Above one lane a stored point waits in a write queue of four points,
  which writes the macro in any cycle without a read. A word is not read
  while its point waits in the queue. The link array has a second read
  port there, so a free word is taken in the same cycle as a release.
  Neither a read nor a close's joins hold the emission back, and the macro
  can be busy in every cycle.
- Above one lane a younger segment's close that has no closed segments to
  trail stores its point and joins its chain to the older segment in the
  same cycle, through a second link write port. The close of the oldest
  segment skips its join of the next segment while that segment has
  stored nothing. Other closes take one cycle for each join after the
  point.

8 Pipeline
==========

The following table gives the stages from the issue register to the
decision, in cycles, for each lane count.

==============================================  =========  =========  =========
Stage                                           LANES = 4  LANES = 2  LANES = 1
==============================================  =========  =========  =========
Issue pick and record read                      2          2          2
Midpoint source coordinate and store read       1          1          1
Keystone products, reciprocal, scale            10         10         10
Radial                                          6          6          6
Grid address, weights, bank address             2          2          2
Bank read into the channel registers            1          1          1
Row select beside the lanes                     0          1          1
Lane filter and vertical weight                 4          5          7
Lane sum, offset add, saturation to galvo code  2          2          2
Chord test and decision                         6          6          6
Decision register and list update               2          2          2
Total                                           36         38         40
==============================================  =========  =========  =========

With fewer lanes each point makes 4 / ``LANES`` passes through the lanes,
one per cycle, and the issue stage issues at most once in that many cycles.
The row select stage exists only with fewer lanes (section 9.3). The loop
length is at most 40 cycles without contention. The refill after an
emission (section 6.4) lies outside the loop.

The stages from the issue pick to the bank address each have one enable
net. It feeds the stage's clock gates and its valid register.

9 Frames, coefficient sets and the grid
=======================================

9.1 Coefficient sets
--------------------

Software writes the staging set and writes COMMIT. The commit copies the
staging set into whichever of the two core-domain sets no active frame
uses. A frame takes the newest committed set when its first correction
issues and keeps it to its end. The rules where requests meet are these.

- While both sets are in use, a commit waits and STATUS.COMMIT_PENDING is
  set. Meanwhile no new frame issues its first correction, so the frame
  that follows the commit is sure to use it.
- While a commit waits, writes to the staging registers and to COMMIT wait
  too (no write response until the copy is done), so a copy never mixes
  two poses.
- A frame whose first source beat is accepted after the write response of
  a commit uses that commit's set or a later one.

9.2 Grid load window
--------------------

In the base revision grid words are written only inside a load window.
Software sets CTRL.WINDOW_REQ. From then on no frame that has issued no
correction may issue one. Frames that already have issued a correction run
to their end. Once none of them is left (every context of theirs is closed,
and the last of their vertices has arrived), the window opens and
STATUS.WINDOW_OPEN is set. Grid words are then written through GRID_DATA.
Clearing CTRL.WINDOW_REQ closes the window, and issue resumes for every
context of the next frame. A grid word written outside a window is
answered with SLVERR and dropped.

Each grid word is taken into a one-entry holding register on ``clk`` and
written by the bank write scheduler beside the bank channels. A write to
GRID_DATA waits for its response while the holding register is full.

9.3 Banks
---------

Node (row, col) is stored in bank b = 4 * (row mod 4) + (col mod 4), at
word address (row / 4) * 16 + (col / 4), as {gy, gx} with gx in bits 15:0.
Any 4 by 4 window therefore reads one word from each of the 16 banks in one
cycle. Lane i is wired to the four banks of row phase i, and the window's
row and column phases are applied by rotating the weights.

With fewer lanes the read registers in the bank channels hold the window
for all passes of a point, and lane i takes row phase i + ``LANES`` * p in
pass p. A one-hot pass select picks the rows, and a select register beside
the lanes takes them together with their row weights, the column weights,
the base codes and the side band. The multipliers therefore start from a
register beside the lane, and the wires from the far channels have a cycle
of their own. Rows never move between channels.

10 Implementation
=================

10.1 Units
----------

=================  ============================================================
Module             Function
=================  ============================================================
``gce``            top level
``gce_src_in``     source register slice and beat decode
``gce_vbuf``       vertex FIFO in one 512x64 macro
``gce_subdiv``     context records, entry store, age-matrix issue, midpoint,
                   decision, emission
``gce_keystone``   projective transform with reciprocal
``gce_radial``     radial pre-distortion
``gce_bicubic``    grid address, weights, 16 banks, lanes, lane sum
``gce_chord``      chord test
``gce_rob``        reorder window with word links
``gce_pt_out``     point register slice
``gce_regs``       AXI4-Lite slave, staging and committed sets, window, status
=================  ============================================================

Macros, clock gates and synchronizers sit behind wrappers
(``gce_sram_512x64``, ``gce_sram_256x32``, ``gce_clock_gate``,
``gce_reset_sync``).

10.2 Memories
-------------

The 512x64 macro's read data comes 6.4 to 6.6 ns after the clock at the
slow corner, which leaves no margin in one cycle. Its data is captured on
the second edge after the read under a two-cycle path. No read follows a
read, and the macro holds its output through a write (``A_REN`` low). The
testbench asserts both conditions. The 256x32 banks read in one cycle into
registers placed at their pins.

10.3 Scan
---------

Every flip-flop is a scan flip-flop in one of 16 chains whose lengths
differ by at most one, stitched by location after the first global
placement. No chain ends on a synchronizer's first stage.

10.4 Timing
-----------

The design is one flat level, so the sign-off timing is flat and no
separate timing across a hierarchy applies. No script for flat timing
across a hierarchy is needed, because no partition is hardened: the
correction loop would cross any cut with several hundred signals.

The layout is timed with the kit's via resistances (20 ohm a cut from
Via1 to Via4), in its estimates and in its extraction alike. After the
routed repair, which times both corners on one nominal extraction, a
routed ECO stage times the slow corner with 12% more and the fast one with
12% less wire capacitance, as sign-off reads them with maximum and minimum
RC, and repairs setup, hold, slew and load there with 0.10 ns and 10% in
hand. It runs up to three rounds, each with routing and extraction, until
one meets every target; scan shift paths are repaired for hold with the
functional ones.

10.5 RTL freeze and outline
---------------------------

The outline was derived from the netlist of the RTL of commit 9af0cfe at
one lane and is fixed, as the following table gives. The RTL was frozen in
that outline at commit fabe782. A later change needs a reason from a
report, a review or a failing test. The changes made since, with their
runs, are listed in run record R24, section 5.

======================================  ==========================
Quantity                                Value
======================================  ==========================
Cells at synthesis                      145,515 (26,281 flip-flops)
Cells after scan insertion              2.818 mm2
Macros (18)                             1.092 mm2
Starting utilization                    62%
Core                                    3,087.36 x 2,048.76 um
Die (core 10 um inside it)              3,107.52 x 2,071.44 um
Die area                                6.437 mm2
======================================  ==========================

The lane count is set by the cell counts at synthesis, which with the
present RTL are 145,581 at one lane, 190,780 at two and 272,562 at four
(run record R24), so one lane comes nearest the planned 100,000 cells. The
cell area is under the budget of 3.0 mm2, and the die leaves 0.563 mm2
under the cap.

10.6 Floorplan
--------------

The 16 grid banks form a field on the east edge, two columns of eight rows
grouped as four facing pairs. The banks of a pair face a channel of 110 um
with their pins, and the channel holds the read registers and the address
fan-out. Each channel is entered from its west end, where placement density
is held at 60% or less for the ECO. Global placement keeps other logic out
of the channels with a partial blockage that leaves room for about 20% of
cells, since every wire of a channel leaves through that entry. The reorder macro sits in the southeast
corner and the vertex buffer macro in the northwest corner. Source stream
pins are on the west edge, point stream pins on the east edge below the
bank field, and the control bus, clock and resets at the southwest corner.

10.7 Clock tree
---------------

The clock enters at the southwest corner. The tree is built from a buffered
trunk to the die centre and an H-tree to the leaf clusters, through the
clock gates and the control clock gate, on Metal4 and Metal5. Leaf clusters
have at most six sinks within a span of 150 um, which keeps the library's
fanout limit of eight after the ECO adds its two flip-flops near the
channel entries. Scan chains join the flops of one clock net in a row, so
that few shift paths run between branches of the tree. Insertion delay must
stay within 3.0 ns and skew within 0.6 ns at the slow and fast corners,
macro clock pins included. The trunk, from the corner to the first buffer
that branches, uses the largest buffer, and clock nets are routed on Metal4
and Metal5. The banks close Metal4 over the bank field, so a clock net
whose sinks lie in more than one channel gets a buffer at the west end of
each channel, which drives that channel's sinks (the bank clock pins and
the read registers), and the tree is built on to these buffers. After
routing the tree is evened out again on the extracted wires. The SRAMs sit
behind no clock gate and come out of the tree early, so the routed ECO
stage puts a buffer in front of each macro clock pin that the clock reaches
before the earliest register at the slow corner, and another while it is
still early.

10.8 Power grid
---------------

Cells are fed by Metal1 rails, horizontal Metal5 straps every 30.24 um and
vertical TopMetal1 straps every 75.6 um, with supply pins on TopMetal1.
Each macro's vertical Metal4 supply pins are crossed by Metal5 straps every
20 um. The SoC feeds the block from horizontal TopMetal2 straps, assumed to
be one VDD and one VSS strap every 250 um, so the IR drop is judged with the
grid fed only where those straps cross the TopMetal1 straps of their net.

11 ECO revision
===============

11.1 Grid words during frames
-----------------------------

In ``gce_eco`` a grid word is accepted whenever the core is out of reset,
inside or outside a load window, and is written into its bank while frames
run. The register responses are given in Narberth-GCE ports and registers,
section 3.4. Everything else is as in the base revision.

A word in the holding register is written in the first cycle in which the
banks have no window read. A word that finds a read in its first cycle sets
a write-pending flag for the next cycle, in which no context is picked. If
the banks are read in that cycle too and a point is due in the bank address
stage in the following one, a registered stall holds the front stages of
section 8 for one cycle. The bank address stage then keeps its point and
reads one cycle later, and the word is written in the freed cycle. Because
the pick was held in the cycle before, the issue register is empty in every
stalled cycle, and the context read never falls a cycle behind its pick.
Neither the stall nor the held pick has a side effect. No context is
reserved, marked or counted in such a cycle, and CORRECTION_COUNT counts
each correction once.

A word is therefore in its bank at most four ``clk`` cycles after the
control edge at which its BVALID rises. With ``LANES`` = 1 or 2 the banks
are read at most every second cycle, so the stall never occurs there, and a
word costs at most one held pick. With four lanes it costs at most two
issue cycles.

The ECO logic is listed in the following table.

=====================  ============================================================
Element                Function
=====================  ============================================================
write-pending flop     set after a refused word, holds the pick for one cycle
stall flop             holds the front stages and moves the bank read one cycle on
enable gates           one on the pick and one on each of the 19 stages after it,
                       up to the bank address stage
valid hold gates       one on each of those 19 stages
write condition        the held word takes a cycle without a bank read
=====================  ============================================================

Both flops sit beside the bank channels on the free-running clock, since
they must capture while the stage clocks are off.

11.2 Old and new grid words
---------------------------

A correction reads its 16 grid words in one cycle, its bank read. The
following rules hold and are checked by the testbench.

- A correction whose bank read comes before the write of a word sees the
  old word, and one whose bank read comes after it sees the new word.
- Corrections reach the bank read in issue order, so in issue order they
  switch once from the old word to the new one. For several words, each
  correction sees the grid after the first k of them in the order written,
  and k never decreases in issue order.
- Every correction of a source vertex that is accepted on the source stream
  after the control edge at which the word's BVALID rises sees the new word,
  as does every midpoint test of a segment that such a vertex ends. A source
  beat needs more than 20 cycles from its acceptance to its bank read.
- The other points of a frame may see either word, so one frame may be
  corrected with two grids. A grid that every point of a frame must see as a
  whole is loaded in a load window.

11.3 Load window
----------------

The load window works as in section 9.2. WINDOW_REQ holds every frame that
has issued no correction, WINDOW_OPEN is set once the started frames have
finished, and clearing WINDOW_REQ resumes issue. Words are accepted before,
during and after the window alike, so the window is only needed where a
frame must not see part of a load. As in the base revision, a frame issues
no first correction while a grid word is on its way from the control domain
to its bank.

11.4 Where requests meet
------------------------

The outcomes where a grid word meets another request are given in the
following table.

=======================================  ===================================================
Case                                     Outcome
=======================================  ===================================================
Word and a window request                The order is free. The word is written at once and
                                         the window opens as in section 9.2.
Word and a commit                        The order is free. The frame takes its set by
                                         section 9.1 and each correction its words by
                                         section 11.2.
Word and a core reset                    SLVERR from the block cycle on. A word still on its
                                         way when the core is blocked (section 3.2, step 2)
                                         is dropped, even one answered OKAY. The banks keep
                                         their contents.
Word and a control reset                 A word answered OKAY is written. A word whose
                                         response is lost in the reset may be written or not.
                                         GRID_INDEX returns to 0.
Back-to-back words                       Written in order. The response of each waits until
                                         the word before has left the holding register.
Word while the holding register is full  The write response waits as for back-to-back words.
Word in a cycle where a context turns    The pick is held for one cycle and made later, once,
ready or would be picked                 with all its side effects.
Word to the bank word of the next read   The point sees the old or the new word by
                                         section 11.2.
=======================================  ===================================================
