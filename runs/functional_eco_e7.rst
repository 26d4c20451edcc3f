.. ============================================================================
.. functional_eco_e7.rst: run E7, the ECO of gce_eco on R24
.. ============================================================================

=====================================
Run E7: the ECO of gce_eco on R24
=====================================

1 Run
=====

E7 is the ECO of ``gce_eco`` run by its script on the routed base R24
(``runs/layout_r24.rst``), as E6 was on R22
(``runs/functional_eco_e6.rst``). The base RTL changed at commit 0ae3b5a
(the point port and the interrupt events), and the changed revision's
patch of the RTL was brought to it (commit dd794e6: only the index lines
of ``eco/gce_eco.patch`` changed, and its hunks apply without offset).
Both the base netlists and the changed netlist were therefore new, and
``make synth_eco eco_search`` searched the netlist patches anew, from an
empty trace folder, on the synthesized netlist of 0ae3b5a and the routed
netlist of R24. ``make eco_layout`` applied the routed patch to R24, and
the own checks of ``make eco_checks`` were run one by one.

2 The search
============

The search took 129 minutes. At the synthesis level it needed 11 rounds,
each refuted round leaving a trace whose states joined the next; at the
routed level one round. As in E6, the netlist compare left the radial
stage's products open (its 20 scale points), so the last round of each
level was proved against the changed RTL by the reference job of ``make
equivalence``, guided by the stages of both syntheses. The round logs
were written under ``build/`` on a machine that was since replaced, so
the figures of the refuted rounds are not kept; the patches themselves
are committed (commit 7c51ecf):

* ``eco/gce_eco_netlist.txt`` names R24's routed netlist by its SHA-256
  (``16d14c6b...``) and the synthesized changed netlist (``efbf1d49...``);
* ``eco/gce_eco_synth_patch.txt`` names the base's synthesized netlist of
  0ae3b5a (``fae5a3d9...``) and the same changed netlist.

In this session ``make`` rebuilt both base netlists and the changed
synthesis from the committed sources, and all three hashes were found
again, so both patches applied as committed. The patches of E6, which
name R22 and the synthesized netlist of 99b6d76, stay in
``eco/previous/gce_eco_netlist_r22.txt`` and
``eco/previous/gce_eco_synth_patch_r22.txt``, outside the build and CI;
they apply at commit 649e630. The change leaves gate ``_121712_`` of R24
without a load, so the frozen check of ``gce_eco`` takes it in place of
R22's ``_149197_`` (``signoff/gce_eco.toml``).

3 Results
=========

The patch's first round added 59 cells (two of them registers), moved 66
pins and removed one cell; no cell of the base moved or was resized. The
two registers took the nearest ungated clock leaves with room:
``u_bicubic.stall_q`` on ``clknet_leaf_245_clk`` (38.5 um from its
driver) and ``u_bicubic.write_pending_q`` on ``clknet_leaf_253_clk``
(41.4 um), and they joined scan chains 6 and 7. The first round left
setup at -0.101 ns; the second round routed four nets again and met
setup +0.192 ns and hold +0.063 ns at the flow's RC corners, with no slew
or load over its limit and no wiring fault. ``make synth_eco_patched``
gives sign-off's synthesized netlist of ``gce_eco``: the base's
synthesized netlist with 66 cells and 2 registers added, 83 pins moved
and 1 cell removed.

The checks of ``make eco_checks``, run one by one, gave the results of
the following table.

==========================  ======  =================================================
Check                       Result  Note
==========================  ======  =================================================
``eco_cells``               pass    86 cells added, removed, moved or resized, within
                                    150; 85 added (the patch's 59 and those of the
                                    two repair rounds), 1 removed, 0 cells of the
                                    base moved or resized
``eco_cells_bad``           pass    the bad case (151 cells) fails
``grid_frozen``             pass    VDD and VSS wiring equal to R24's on every layer
``grid_frozen_bad``         pass    the copy with one strap moved fails
``equivalence_eco``         pass    the routed netlist proved equal to the changed
                                    RTL (about 2,090 s of its 2,400 s, beside S20,
                                    with the stages of both syntheses as hints)
``equivalence_eco_synth``   pass    the patched synthesized netlist proved equal to
                                    the changed RTL (about 2,070 s of its 2,400 s,
                                    beside a layout run and the start of S20)
``scan_shift_eco``          pass    16 chains
``reset_x_eco``             pass    no control output unknown after reset, on the
                                    RTL and the routed netlist
``route_check_eco``         pass    setup +0.192 ns, hold +0.063 ns
``clock_report_eco``        pass    both corners; insertion 2.412 ns and skew
                                    0.270 ns slow, 1.125 ns and 0.161 ns fast
``check_floorplan_eco``     pass    16 chains of 1,687 to 1,688 flops, 27,000 in all
==========================  ======  =================================================

Both flip-flops sit on leaves of flip-flops near their drivers, so the
clock report's skew stays at R24's (0.269 ns slow, 0.160 ns fast), within
the plan's 0.4 ns; on E6 the leaf that was taken lay higher in the tree
and the skew was 0.526 ns. ``make views_eco`` wrote the changed
revision's views from E7 and passed its checks, with the abstract's 281
pins equal in shape to those of ``gce`` on R24.

Both proofs ended with about 310 to 330 s of their budget left, on a
machine shared with a sign-off run, so a slower machine or a larger
patch may run them out.

4 Sign-off
==========

The sign-off run S21 of ``gce_eco`` on E7 is given in
``runs/signoff_s20.rst``.
