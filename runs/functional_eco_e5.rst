.. ============================================================================
.. functional_eco_e5.rst: run E5, the ECO of gce_eco on R18
.. ============================================================================

==========================================
Run E5: the ECO of gce_eco on layout R18
==========================================

1 Method
========

E5 is the ECO of ``gce_eco`` run by its script on the routed base R18
(``runs/layout_r18.rst``), as E4 was on R17 (``runs/functional_eco_e4.rst``):
``make synth_eco eco_search`` searched the netlist patch anew, from an
empty trace folder, since the base netlist changed, and wrote
``eco/gce_eco_netlist.txt``; ``make eco_layout`` applied it to R18 and
``make eco_checks`` ran the ten own checks. The stage script reads the
Liberty that sign-off reads, its SPEF before its constraints and the new
margins (0.18 ns setup, 0.065 ns hold), as R18's ECO stage does.

2 Results
=========

The search took 28 min: seven rounds at the synthesized level (the base's
synthesized netlist is R17's, and the rounds found 68 to 71 cells) and
three at the routed level, which ended with a proof. The patch adds 71
cells and 2 registers, moves 87 pins and removes 1 cell. The patch file
names R18's routed base netlist by its SHA-256 (``52eab7f4...``).

The layout stage met its targets in its first round: setup +0.204 ns and
hold +0.104 ns at the flow's RC corners, no slew or load over its limit
and no wiring fault. The ten checks of ``make eco_checks`` passed:

==========================  ======  =================================================
Check                       Result  Note
==========================  ======  =================================================
``eco_cells``               pass    109 cells added, removed, moved or resized,
                                    within 150; 0 cells of the base moved
``eco_cells_bad``           pass    the bad case fails
``grid_frozen``             pass    VDD and VSS wiring equal to R18's on every layer
``grid_frozen_bad``         pass    the copy with one strap moved fails
``equivalence_eco``         pass    the routed netlist proved equal to the changed
                                    RTL
``scan_shift_eco``          pass    16 chains
``reset_x_eco``             pass    no control output unknown after reset
``route_check_eco``         pass    setup +0.204 ns, hold +0.104 ns
``clock_report_eco``        pass    both corners
``check_floorplan_eco``     pass    16 chains of 1,668 to 1,669 flops
==========================  ======  =================================================

3 What the run changed in the scripts
=====================================

* The first E5 build moved one buffer of the base (``fanout51775``) by one
  site: ``repair_design`` moved it despite its ``dont_touch``, and the
  base's fill cell put back at its old place then overlapped it, so that
  the placement check stopped the stage. The stage now locks the base's
  cells during its repairs, and it counts a base cell that moved or
  changed size as new when it puts fill back. The build after the change
  moved no cell of the base.
* The routed floorplan check lost the first chain at a hold delay cell
  (``sg13g2_dlygate4sd*``) in front of its first flop, which R18 allows;
  such cells are now passed through, as buffers are. Its bad case still
  fails.

4 Sign-off groups on E5
=======================

A sign-off run of six groups on E5 (``signoff run signoff/gce_eco.toml
--only slack,electrical,power,frozen,size,placement``, 610 s, with the
base R18) passed all six:

=========================  ===============================================
Figure                     E5
=========================  ===============================================
Frozen base                8 of 8 unchanged beyond the except list: 108
                           cells added, 1 removed, 0 moved, 0 resized
Setup / hold slack         +0.185 / +0.109 ns
Power on the workload      83.90 mW (typical corner)
Standard-cell area         3.214 mm2, 68.1% utilization
Slew, capacitance, fanout  19 of 19, no pin over its limit
=========================  ===============================================

5 Not run
=========

The other groups of ``gce_eco``'s sign-off have not run on E5: its whole
sign-off and its release run on R18 are open with release 1.2.
