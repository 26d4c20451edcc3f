.. ============================================================================
.. layout_r24.rst: layout R24, FRAME_DONE kept through a core reset
.. ============================================================================

================================================
Layout R24: FRAME_DONE kept through a core reset
================================================

1 Cause
=======

A frame whose last point was transferred on the point port in the cycles
just before the core's clear got no FRAME_DONE in IRQ_STATUS, although a
core reset leaves IRQ_STATUS alone. E is the ``clk`` edge at which the
first synchronizer stage samples ``rst_n`` low. The core is blocked from
E+2 and cleared from E+3, and ``ctl_clk`` has an edge at every second
``clk`` edge, at E+1 and E+3 or at E, E+2 and E+4.

Two causes met. The core's event stretch (``event_stretch_q`` in
``gce_regs``) was written one edge after the event pulse, and the clear
emptied it before a control edge had sampled it: a point taken at E+1
with control edges at E, E+2 and E+4 was written into the stretch at E+2,
which that edge did not yet see, and cleared at E+3. And the point slice
lowered ``pt_tvalid`` only one edge after the block rose, so a point could
still be taken at E+2 and E+3, where the clear emptied the stretch or the
slice's own ``frame_done`` flop in the same edge. WINDOW_OPENED,
COMMIT_DONE and DENOM_FAULT passed the same stretch.

2 Failing and passing runs
==========================

The testbench run ``reset_events`` (commit 5a6ef22, part of ``make sim``)
holds the single point of a one-jump frame at the port, clears IRQ_STATUS,
drives ``rst_n`` low for six ``clk`` cycles and raises ``pt_tready`` for
one edge, E+d for d from -3 to +3, at both phases of ``ctl_clk``. Twelve
cycles after the release it reads IRQ_STATUS and ``irq``. Every transfer
must set FRAME_DONE, and the bench checks at the edge itself that the
transfer fell where it was placed. The outcomes on the RTL of 5a6ef22 and
of 0ae3b5a are given in the following table (d: FRAME_DONE set, x: a
transfer without FRAME_DONE, -: no transfer, ``pt_tvalid`` low).

=========================  ==========================  ==========================
Transfer at                Control edges E+1, E+3      Control edges E, E+2, E+4
                           (5a6ef22 / 0ae3b5a)         (5a6ef22 / 0ae3b5a)
=========================  ==========================  ==========================
E-3 to E                   d / d                       d / d
E+1                        d / d                       x / d
E+2                        x / d                       x / d
E+3                        x / -                       x / -
=========================  ==========================  ==========================

On 5a6ef22 the run ended with BENCH FAIL (5 of 14 transfers without
FRAME_DONE), and every other run of ``make sim`` passed. On 0ae3b5a it
passes at one, two and four lanes, with ``irq`` high after every
transfer, and so do the 15 other runs of ``make sim``, the lane rate run
at two and four lanes (``make sim_lanes``) and the 22 runs of ``make
sim_eco``. The run sweeps FRAME_DONE only. WINDOW_OPENED, COMMIT_DONE and
DENOM_FAULT take the same path into IRQ_STATUS, but no run places them
beside a core reset.

3 Mend
======

The control domain ORs the event pulse flops and their delayed copy into
IRQ_STATUS with no register between, and the copy has no reset. An event
raised at edge T up to the block edge E+2 is therefore held through the
cycles after T and T+1, and a control edge at T+1 or T+2 samples it,
although the clear empties the pulse flop after E+3. The copy samples the
cleared pulse flops on the next edge. The point slice's valid flop takes
``core_block | core_block_next``, so the point is withdrawn at the block
edge, as ``src_tready`` is, and no point leaves at the clear.

A first form of the mend (commit a61d915) kept the registered stretch out
and gated the slice's valid output with ``core_block_next`` instead, so
that the last transfer was at E+1. ``reset_events`` passed with it, but
its layout R24a gave ``pt_tvalid`` a clock-to-output of 5.34 ns at the
slow corner in the timing model (3.42 ns on R22): the gate is fed from the
reset synchronizer at the west edge, and the pin is on the east edge. The
plan has every output come from a register, so the sign-off run on R24a
was stopped after its structure group, and commit 0ae3b5a keeps the
output registered. In scratch copies of the first form, each half alone
left misses: the earlier withdrawal alone lost FRAME_DONE for a transfer
at E+1 at one phase, and the direct event path alone for three transfers
at E+2 and E+3.

At one lane synthesis gives 145,581 cells and 26,998 flip-flops (the four
stretch flops fewer), with the clock met by its estimate with 0.21 ns to
spare. Two lanes give 190,780 cells and four 272,562, met by 0.20 and 0.03 ns.

4 Layout
========

R24 is a whole build of ``make`` from the synthesized netlist of 0ae3b5a
with the flow of R22 and a higher padding cap in the detailed placement
stage (commit 2d467ac). Two builds came before it:

* R24a, from the netlist of a61d915 with R22's flow (12 min 17 s), met its
  targets and every own check. Its timing model gave ``pt_tvalid`` the
  clock-to-output of section 3, so it was not kept. A second build of its
  routed ECO stage gave the same netlist, DEF and SPEF byte for byte.
* R24b, from the netlist of 0ae3b5a with R22's flow, failed
  ``check_floorplan``: one front stage window stayed at 64.8%, over the
  limit of 60%. It holds one front stage register
  (``u_subdiv.iss_side[88]``) among 20 context record flops, and the
  padding of the detailed placement stage had reached its cap of 12 sites
  from pass 16 on without moving them. With a cap of 20 sites in at most
  40 passes (``flow/settings.tcl``), a run of that stage alone cleared the
  window in pass 21, and R24 was built with it (11 min 25 s). Its placement
  equals that trial's byte for byte.

R24's routed ECO stage met its targets in its first round. The figures
are given beside R22's and R24b's in the following table, from the flow's
own reports at the RC corners and the project's own checks.

==============================================  ================  ================  ================
Figure                                          R22               R24b              R24
==============================================  ================  ================  ================
Setup / hold slack, ECO stage (ns)              +0.201 / +0.089   +0.223 / +0.070   +0.205 / +0.063
ECO rounds                                      2                 2                 1
Clock insertion / skew, slow (ns)               2.475 / 0.255     n/a               2.411 / 0.269
Clock insertion / skew, fast (ns)               1.197 / 0.180     n/a               1.125 / 0.160
Hold buffers (tree, global route, ECO rounds)   2,229             n/a               1,906
Port buffers put back in the ECO stage          3                 n/a               3
Gcell edges over adjusted capacity (no          118               n/a               24
overflow of tracks)
Router violations                               0                 0                 0
Cell area after scan insertion, placed          2.982 mm2         2.985 mm2         2.985 mm2
Densest channel entry window                    53.6%             41.9%             41.9%
Densest front stage window (limit 60%)          59.9%             64.8%             59.9%
==============================================  ================  ================  ================

The scan chains hold 1,687 and 1,688 flip-flops, 26,998 in all. The ECO
stage put buffers back on the ports ``pt_tready``, ``scan_in[10]`` and
``scan_in[11]``. In the timing models the point stream outputs have a
clock-to-output of 2.670 to 3.201 ns at the slow corner (R22: 2.856 to
3.418). ``make scan_shift``, ``scan_shift_bad``, ``reset_x``,
``check_floorplan``, ``route_check``, ``clock_report``, ``views`` and
``equivalence`` pass on R24. R24 was built again by ``make`` on a
replaced machine from the sources of commit 7c51ecf, and gave the same
synthesized netlist (SHA-256 ``fae5a3d9...``) and routed netlist
(``16d14c6b...``) as the first build, so the figures of this section
hold for both; the own checks were run on that second build.

5 RTL changes after the freeze
==============================

The RTL was first frozen at commit 7836e5a. Its outline came to 8.055 mm2
against the 7 mm2 cap, as the goals check of sign-off run S5 reported, and
the subdivision contexts became small records with one shared entry
store, and widths beyond the number formats were removed in the keystone,
radial, bicubic and chord units. The outline was then derived from the
netlist of 9af0cfe. The global route of its first placement showed the
read registers of neighbouring bank channels joined through the channel
entries, so the bicubic read registers were made to hold their rows for
all passes of a point (commit 100fe71). The first routed layout of that
RTL (R14c) missed setup by up to 1.15 ns in three places, so the store's
point read moved to the midpoint stage, the second-entry refill to the
cycle after an emission, and a row select stage was added. The RTL was
then frozen at fabe782 (144,695 cells and 26,701 flip-flops at synthesis).

The changes after that freeze, each with a testbench run that failed
before it, are given in the following table.

==========  ===============================================  ===================
Commit      Change                                           Run record
==========  ===============================================  ===================
f36ad69     writes answered OKAY take effect through a       reset and lane
            control reset, and ``src_tready`` takes the      tests
            block a cycle early
36e6070     contexts, entry store and reorder writes sized   reset and lane
            by lane count                                    tests, lanes
                                                             throughput
05027f7     write queue of the reorder window above one      R23
            lane
0ae3b5a     no FRAME_DONE lost to a core reset: events       R24
            reach IRQ_STATUS with no register between, and
            the point port withdrawn at the block edge
==========  ===============================================  ===================

The sign-off runs on R24 and on its ECO E7 are given in run record S20.
