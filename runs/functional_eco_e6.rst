.. ============================================================================
.. functional_eco_e6.rst: run E6, the ECO of gce_eco on R22
.. ============================================================================

=====================================
Run E6: the ECO of gce_eco on R22
=====================================

1 Run
=====

E6 is the ECO of ``gce_eco`` run by its script on the routed base R22
(``runs/layout_r22.rst``), as E5 was on R18
(``runs/functional_eco_e5.rst``). The base netlist and the changed RTL
both changed since E5, so ``make synth_eco eco_search`` searched the
netlist patch anew, from an empty trace folder, and wrote
``eco/gce_eco_netlist.txt`` (commit a87ce0a). ``make eco_layout`` applied
it to R22, and ``make eco_checks`` ran the own checks (ten, and an
eleventh since S18, section 4).

2 The search
============

The changed netlist maps the radial stage's multipliers in another form
than the base's: the cone of ``u_radial.scale[0]`` holds 1,826 cells in
the changed netlist and 1,696 in the base, although the RTL of that stage
differs only in its stall (its clock gate enables and valid bits). The
compare of the two netlists therefore could not decide 22 points of that
stage, in its sweep for changed points (18 of ``u_radial.scale`` and 4 of
``u_radial.term1``) and in the check of the last round of each level (the
18 scale points, after 600 s). The sweep ended without an answer, with
777 compare points found to differ and 22 undecided.

A second sweep with 10 threads and 1,500 s left the same 22 points open,
and the sweep refuses hints. The equivalence scripts (``tools/``, commit
fe2f150) now leave a point that the sweep leaves open out of the patch,
and where a round's check ends without an answer, compare the patched
netlist with the changed RTL by the reference job of ``make
equivalence``, guided by the stages of both syntheses; only a proof
counts. Every round's check still compares all points, so a point that
does differ fails it. The search then took 74 minutes, in the rounds of
the following table:

==========  =====  =============================================  =========================
Level       Round  Patch                                          Check
==========  =====  =============================================  =========================
synthesis   1      53 cells and 2 registers added, 65 pins moved  differs (``bresp_q[1]``)
synthesis   2      68 cells and 2 registers, 70 pins, 9 removed   differs (``vertex_issued_q``)
synthesis   3      59 cells and 2 registers, 67 pins, 3 removed   open, proved against the RTL
routed      1      55 cells and 2 registers, 64 pins              differs (``second_test_q``)
routed      2      54 cells and 2 registers, 66 pins, 1 removed   open, proved against the RTL
==========  =====  =============================================  =========================

The patch file names R22's routed base netlist by its SHA-256
(``1f995af3...``) and the synthesized changed netlist (``bedafd98...``).
The patch of E5, which names R18's base, stays in
``eco/previous/gce_eco_netlist_r18.txt`` and applies at commit 3551fba.

3 Results
=========

The layout stage met its targets in its first round: setup +0.174 ns and
hold +0.089 ns at the flow's RC corners, no slew or load over its limit
and no wiring fault. The patch's two registers joined scan chains 10 and
11. The checks of ``make eco_checks`` gave the results of the
following table.

==========================  ======  =================================================
Check                       Result  Note
==========================  ======  =================================================
``eco_cells``               pass    68 cells added, removed, moved or resized, within
                                    150; 67 added, 1 removed, 0 cells of the base
                                    moved or resized
``eco_cells_bad``           pass    the bad case (151 cells) fails
``grid_frozen``             pass    VDD and VSS wiring equal to R22's on every layer
``grid_frozen_bad``         pass    the copy with one strap moved fails
``equivalence_eco``         pass    the routed netlist proved equal to the changed
                                    RTL (about 1,120 s, with the stages of both
                                    syntheses as hints)
``equivalence_eco_synth``   pass    the patched synthesized netlist proved equal to
                                    the changed RTL (2,089 s; added after S18,
                                    section 4)
``scan_shift_eco``          pass    16 chains
``reset_x_eco``             pass    no control output unknown after reset
``route_check_eco``         pass    setup +0.174 ns, hold +0.089 ns
``clock_report_eco``        pass    both corners; skew 0.526 ns slow, 0.257 ns fast
``check_floorplan_eco``     pass    16 chains of 1,687 to 1,688 flops, 27,004 in all
==========================  ======  =================================================

The first run of ``equivalence_eco`` guided the proof by the changed
synthesis's stages alone and left 1,302 compare points undecided after its
1,200 s. The job now takes the base's stages as a second source of hints
(commits 52b1d45 and 1b6e79c), and the budget is 2,400 s.

The two new flip-flops join the nearest ungated clock leaf that has room,
``clknet_leaf_53_clk``, which also feeds five of the reorder window's clock
gates and a buffer of the tree. It lies higher in the tree than the
registers' leaves, so the two flip-flops are clocked 0.27 ns before the
earliest register of the base at the slow corner, and the clock report's
skew is 0.526 ns at the slow corner (limit 0.6 ns, plan 0.4 ns), against
R22's 0.255 ns. A trial that took only leaves of flip-flops put them on
``clknet_leaf_399_clk``, 80 um away: the skew would have come back to the
base's, but setup fell to +0.057 ns at the flow's RC corners, since the
stall that these flip-flops drive gates every stage of the front pipeline
and gains from the early clock. The trial was not kept, and the skew over
the plan stays listed.

4 Sign-off
==========

The first whole sign-off run of ``gce_eco`` on E6, S18, ended its equiv
group with 37 registers of the radial stage undecided: it compared the
routed netlist with the new synthesis of the changed RTL, whose products
there have another form than the base's, which the routed netlist keeps
(section 2). The search's patch of the base's synthesized netlist (round
3 of the synthesis level in section 2) is now committed as
``eco/gce_eco_synth_patch.txt`` and applied by ``make synth_eco_patched``;
that netlist is ``files.synth`` of ``gce_eco``, and ``make
equivalence_eco_synth`` proves it equal to the changed RTL (2,089 s, run
beside S18). It is the eleventh check of ``make eco_checks``. The sign-off
runs S18 and S19 are given in ``runs/signoff_s17.rst``.
