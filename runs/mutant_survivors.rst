.. ============================================================================
.. mutant_survivors.rst: surviving mutants of the sign-off draw
.. ============================================================================

=========================
Surviving mutants
=========================

1 Draw on commit 9deb6f0
========================

The sign-off draw of 30 mutants over all modules and 20 in control logic
left seven survivors with the shortened testbench (commit 9deb6f0). Two got
better tests in commit 8cfa4a2. For the other five no input was found that
exposes them; the arguments below come from the RTL and the specification,
and were backed by assertions on each invariant in a scratch copy of the
RTL over all eleven testbench runs, none of which fired. They are not
formal proofs.

=== ===============================================  ==========================================
#   Change                                           Verdict
=== ===============================================  ==========================================
0   list count of context 4 off by one               caught by ``deep`` (lone segment timing)
8   radial clamp compare, bit 5 inverted             no input exposes it
29  ``last_q`` of context 7 without reset            no input exposes it
97  ``close_oldest_q`` of the reorder window         no input exposes it
    without reset
101 ``!ctl_block`` stuck at 1 in ``window_wanted``   caught by ``reset_ctl`` (withdrawal timing)
106 ``match[3]`` stuck at 0 in ``after_match``,      no input exposes it
    context 10
107 ``pop`` stuck at 1 in ``take_right[9]``,         no input exposes it
    context 6
=== ===============================================  ==========================================

Mutants 0 and 101 change only timing, never the points that leave. With
mutant 0 a context can issue one test more than specification section 6.4
allows (the list still peaks at ten entries), so ``deep`` sends the same
zero-tolerance segment alone through context 4 and through context 5 and
requires equal times (1,009 cycles each; 978 under the mutant). With
mutant 101 the core still sees the window request in the block cycle of a
control reset, so ``reset_ctl`` requires the first point after a control
reset to come as soon after the block edge as it comes after a CTRL write
that withdraws the request (44 cycles each; 46 under the mutant).

For mutant 8, a signed 24-bit value exceeds 2^18 - 1 exactly when bit 23 is
0 and bits 22 to 18 are not all zero, so bit 5 never enters the result (all
2^24 values were compared). Mutant 29: ``last_q`` is read only through a
candidate, which needs ``open_q``; ``open_q`` rises only at allocation, on
the same edge that loads ``last_q``. Mutant 97: every read of
``close_oldest_q`` is gated by a flag that resets and is set on the same
edge that loads it. Mutant 106: tests issue only on the first two list
entries and decisions return in order, so a split lands at index 2 at most
and never matches entry 3. Mutant 107: entry 9 is never valid, because the
list never holds more than nine entries (an exhaustive exploration of one
context under the issue rules), and an invalid entry is never read.

2 Draw on the RTL of commit 9af0cfe
===================================

The draw on the RTL of commit 9af0cfe left the three survivors of the
following table. Each was applied by hand to a copy of the RTL outside the
repository and passed all twelve runs of ``make sim`` with the testbench of
that commit, so all three were reproduced.

===  ==================================================  ==========================================
#    Change                                              Verdict
===  ==================================================  ==========================================
7    a link write to store entry 53 clears its           no input exposes it
     accepted bit (``entry_accept_q`` stuck at 0 in
     the link branch)
98   ``close_oldest_q`` of the reorder window without    no input exposes it
     reset
109  ``grid_ack_q`` of the grid crossing without reset   caught by ``reset_both`` (grid word cut
                                                         by a core reset)
===  ==================================================  ==========================================

2.1 Grid acknowledge without reset
----------------------------------

The core acknowledges each grid word by copying the control domain's toggle
into ``grid_ack_q``. A core reset clears the toggle through the block, but
without its own reset the acknowledge keeps its old value. After a reset
that follows an odd number of words, the core then sees a new toggle and
writes the last word once more. A word cut by the core reset, which must be
dropped (Narberth-GCE ports and registers, section 3.2), is thereby written
after all. The grid loop of ``reset_both`` showed this, but only printed
it.

``reset_both`` now also records the cycle in which ``rst_n`` goes low. A
word whose BVALID rises after the first ``clk`` edge that samples ``rst_n``
low could reach the core no earlier than its block cycle, in which the core
ignores control strobes (the specification, section 3.2). Such a word must
be dropped. The check applies at distances 0 and 1 of the core reset. It
makes no claim where the word is sent at the sampling edge itself. The
outcome lines of the run with the RTL and with the mutant are given below
(o is the old word, n the new one).

::

    core reset after a grid word, by distance: o o n n n n n n n n n n n n    (RTL)
    core reset after a grid word, by distance: n n n n n n n n n n n n n n    (mutant 109)
    ERROR reset_both cycle 14798 (110985000): core reset 0 cycles after a grid word: sent after the reset, but written
    ERROR reset_both cycle 15087 (113153000): core reset 1 cycles after a grid word: sent after the reset, but written

2.2 Arguments
-------------

Mutant 7 changes only the store's accepted bit, and that bit is read in one
place only. When an emission moves the third entry of a list up to second
place, the bit is ORed with the one-position test. A link write goes to the
predecessor L of a tested entry R after R fails. R was second when its test
issued, so L was first then. Decisions return in issue order, so up to R's
decision at most one test of L can land, the one already in flight. If it
passes, L is accepted and stays first until it is emitted, and the first
entry is never read through the store bit again. If it fails, L moves back
but has no set bit, because a set bit comes only from a pass or from a fill
at depth 8, which leaves nothing to test. So the bit is 0 at every link
write into an entry that can still reach the third place, and the mutant
writes the value that is already there. Entry 53 is reached in four runs
(up to 60 entries in use in ``deep``), so occupancy is not the gap.

Mutant 98 is the register argued under 97 in section 1. Every read of
``close_oldest_q`` is gated by ``captured_q``, ``step_trail_q`` or
``step_final_q``, which reset and are set on the edge that loads it. This
holds through a reset in mid-traffic, since those flags are cleared while
the register keeps its value. A random start does not expose it either.
The mutant passed ``reset_core``, ``reset_ctl``, ``reset_both`` and
``deep`` from random register starts of two seeds.

Both arguments were backed by checks in a scratch copy of the RTL over the
twelve runs, none of which fired. The copy kept a second set of accepted
bits that follows the mutant's rule for all 64 entries, and compared the
refill flag against the real one at every refill that moves a store entry
into second place (16,279 refills, 1,383 of them decided by the bit alone).
It also required every link write into an accepted entry to go to the first
entry of its list (36 such writes). For the reorder window, a copy of
``close_oldest_q`` without reset and with a random start was compared at
every gated read (70,296 reads). These checks are not formal proofs.

2.3 Runs
--------

The runs of ``make sim`` before and after the new check, and of the
sign-off bench after it, are given in the following table.

===========  ====================  ====================  ==============================
RTL          ``make sim`` before    ``make sim`` after    Sign-off bench after
===========  ====================  ====================  ==============================
as is        12 of 12 pass         12 of 12 pass         12 of 12 pass
mutant 7     12 of 12 pass         12 of 12 pass         12 of 12 pass
mutant 98    12 of 12 pass         12 of 12 pass         12 of 12 pass
mutant 109   12 of 12 pass         ``reset_both`` fails  ``reset_both`` fails
===========  ====================  ====================  ==============================

The sign-off bench was built by hand with the sign-off's simulator
(Verilator) and options, without assertions, and its twelve runs were timed
one after another on one core. Two timings gave 14.7 s and 15.3 s in
total, against 15.8 s and 15.3 s with the testbench of commit 9af0cfe, so
the check adds no measurable time. The sign-off's own mutant check was not
run.

3 Draw of sign-off run S8
=========================

The mutation check of sign-off run S8 (RTL of commit fabe782) drew 30
mutants over all modules and 20 in control logic and left the three
survivors of the following table. Survivors 7 and 97 change the same
registers as 7 and 98 of section 2, and the arguments of section 2.2 stand
for them. Survivor 90 is new and got a better test.

===  ==================================================  ==========================================
#    Change                                              Verdict
===  ==================================================  ==========================================
7    a link write to store entry 53 clears its           no input exposes it (section 2.2, there 7)
     accepted bit (``entry_accept_q`` stuck at 0 in
     the link branch)
97   ``close_oldest_q`` of the reorder window without    no input exposes it (section 2.2, there 98)
     reset
90   ``start_valid_q`` of context 19 stuck at 0 in       caught by ``deep`` (frames 11 and 12)
     ``!start_valid_q`` of the record's ``forward``
===  ==================================================  ==========================================

3.1 Start point forward
-----------------------

A record whose start point is still pending takes it from the decision on
the end vertex of its previous context, named by ``pred_q``. With mutant 90
the ``!start_valid_q`` term is lost, so any later end vertex decided in that
context rewrites a start point that is already valid. ``pred_q`` keeps its
value after the previous context has closed. The rewrite corrupts a start
point that is still needed in two cases:

- The previous context is reused by a later vertex, and that vertex's end
  vertex is decided before the record's first emission, while a test of
  its first entry is still to issue.
- The record reuses its own previous context, because that context closed
  before the vertex arrived and was the lowest free one. Its own end vertex
  then becomes its start point, and the first test of a drawn segment
  compares the midpoint with a chord of zero length.

The mutant was planted by hand in a copy of the RTL, with the context
chosen at run time, and the twelve runs of the sign-off bench were run on
it with the sign-off's simulator. With the change in all 32 contexts, nine
of the twelve runs fail. With it in context 19 alone, all twelve pass. A
count in the copy showed why. Over the twelve runs the rewrite condition
(start point valid and an end vertex decided in the previous context) held
321 times, in every context but 19 and 29. Either case needs contexts 0 to
18 open at once before context 19 is reopened, and no run met it there.

3.2 New test
------------

``deep`` now ends with two frames on a grid of their own (grid 1, a copy of
grid 0, loaded only with the nodes that they read). Its first eleven frames
and their checks are unchanged, and the case generator appends the new
frames after every random draw of the old ones.

- Frame 11 is a move and 19 zero-tolerance segments of 40 to 90 tests. The
  testbench holds the first segment until the move has closed, so the
  segments take contexts 0 to 18.
- Frame 12 is a move, which takes context 19, and a short drawn segment
  with a tolerance of 4 codes whose one test passes. The testbench holds
  the segment for 1,000 cycles after the move's beat. The move closes
  after about 400 cycles and the first deep segment about 1,100 cycles
  after the segment is sent, so the segment reopens context 19 with itself
  as its previous context.

With the mutant the segment's end vertex replaces its start point, the
test fails, and the segment is split. The run then reports these lines.

::

    ERROR deep cycle 95906 (719295000): frame 12 point 1: expected 0000000383d6674b last 1, got 0000000183e06723 last 0
    ERROR deep cycle 95920 (719400000): CORRECTION_COUNT 13113, expected 13111

The same lines came from the copy of the RTL in the four-state simulator,
and from the sign-off's own mutated netlist of S8 (``+signoff_mutant=90``),
which the sign-off bench was built on by hand with the new testbench.

3.3 Runs
--------

The runs before and after the new frames are given in the following table.

=====================  ====================  ====================  ==============================
RTL                    ``make sim`` before   ``make sim`` after    Sign-off bench after
=====================  ====================  ====================  ==============================
as is                  12 of 12 pass         12 of 12 pass         12 of 12 pass
mutant 90, context 19  12 of 12 pass         ``deep`` fails        ``deep`` fails
=====================  ====================  ====================  ==============================

The new frames add 9,378 cycles to ``deep`` (86,566 before, 95,944 after).
The sign-off bench was built by hand with the sign-off's simulator and
options, and its runs were timed one after another on one core while
another sign-off run shared the machine. ``deep`` took 6.1 s before and
7.8 s after, and the twelve runs 27.5 s and 30.0 s, within the 40 s that
the bench may take. The other eleven runs print the same lines as before.

Context 29 meets the rewrite condition in no run either, so the same
change there would survive a draw that picks it. A frame pair like 11 and
12 with 29 deep segments should reach it, but was not tried. The sign-off's
own mutant check was not run.

4 Draw of sign-off run S9
=========================

The mutation check of sign-off run S9 (revision ``gce_eco``) drew 30
mutants over all modules and 20 in control logic and left the four
survivors of the following table. Survivors 7, 90 and 100 change the same
logic as 7, 90 and 97 of section 3, and the outcomes given there stand.
Survivor 97 is new.

===  ==================================================  ==========================================
#    Change                                              Verdict
===  ==================================================  ==========================================
7    a link write to store entry 53 clears its           no input exposes it (section 2.2)
     accepted bit
90   ``start_valid_q`` of context 19 stuck at 0 in       caught by ``deep`` (section 3.2)
     ``!start_valid_q`` of the record's ``forward``
100  ``close_oldest_q`` of the reorder window without    no input exposes it (section 2.2, there 98)
     reset
97   ``block`` stuck at 0 in ``refused`` of the grid     no legal input exposes it
     write scheduler (``gce_bicubic.sv``)
===  ==================================================  ==========================================

4.1 Refused word in a block cycle
---------------------------------

With mutant 97 a word that meets a bank read in a block cycle still sets
``write_pending_q`` and can set ``stall_q``. Both flops are cleared by the
core clear. With a core reset of at least the minimum length, a block cycle
without the clear is either the entry cycle, whose next edge asserts the
clear and so clears what the mutant set at that edge, or the exit cycle
after the clear, in which the bank address stage is empty and no read
takes place. In scan mode the block is the inverted port and the clear the
port itself, so both never hold together. A reset pulse of one sampled
cycle gives a block cycle without a clear, which exposes the mutant, but
such a pulse is shorter than the minimum of the Narberth-GCE design
specification, section 3.2.

The mutant was planted by hand in a copy of the patched RTL and passed all
16 runs of ``make sim_eco``. A second copy of the patched RTL checked at
every block cycle outside the clear that the clear follows at the next
edge or that the address stage is empty, and kept a copy of both flops
with the mutant's rule that was compared with the real ones in every cycle
out of the clear. Over the 16 runs the counts of the following table were
found, and no check fired.

================================================  ========
Count                                             Value
================================================  ========
Cycles                                            531,420
Block cycles outside the clear                    250
Entry cycles (the clear follows)                  117
Exit cycles (the address stage is empty)          133
Entry cycles with a point in the address stage    6
Entry cycles in which the mutant refuses a word   0
Cycles with the flops compared                    529,944
================================================  ========

With a one-cycle pulse on ``rst_n`` every 37 cycles during ``eco_words``
at four lanes, the check fired once (a block cycle with a point in the
address stage and no clear after it), so it was seen to fail.

No run reaches an entry cycle in which a word is refused, so the mutant's
changed value is never produced, and the masking by the clear is argued
from the RTL rather than seen. No test was added, since a test with a
legal reset cannot fail on the mutant. The argument is not a formal proof,
and the scan capture of a shifted state was not considered.
