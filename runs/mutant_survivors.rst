.. ============================================================================
.. mutant_survivors.rst: surviving mutants of the sign-off draw
.. ============================================================================

=========================
Surviving mutants
=========================

The sign-off draw of 30 mutants over all modules and 20 in control logic
left seven survivors with the shortened testbench (commit 9deb6f0). Two got
better tests in commit 8cfa4a2. For the other five no input was found that
exposes them; the arguments below come from the RTL and the specification,
and were backed by assertions on each invariant in a scratch copy of the
RTL over all eleven testbench runs, none of which fired. They are not
formal proofs.

==  ===============================================  ==========================================
#   Change                                           Verdict
==  ===============================================  ==========================================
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
==  ===============================================  ==========================================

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
