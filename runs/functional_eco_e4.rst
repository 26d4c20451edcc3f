.. ============================================================================
.. functional_eco_e4.rst: run E4, the ECO of gce_eco from a committed patch
.. ============================================================================

========================================================
Run E4: the ECO of gce_eco on R17 from a committed patch
========================================================

1 Cause and method
==================

Up to E3 the netlist patch of ``gce_eco`` was searched again on every
build, from whatever difference traces the build folder held, and the ECO
stage repaired timing once, on estimated wires, before the changed nets
were routed. A clean clone of 7b6371b therefore found another patch than
E3 (seven rounds at the synthesized level against six, 65 cells against
63) and ended its ECO stage at -0.129 ns of setup slack at the RC corners,
so that its routed database check failed.

The ECO is now made from committed files (commits e986998 and 1a4cc07):

* ``make eco_search`` finds the patch from an empty trace folder, names
  its traces by level and round, and writes ``eco/gce_eco_netlist.txt``
  with the hashes of the routed base netlist and of the changed
  synthesized netlist. It runs only when the changed RTL or the base
  netlist changes, and its result is committed.
* ``make eco_layout`` applies the committed patch to the routed base. It
  refuses a patch whose base hash differs from the base netlist in hand,
  and it was seen to do so on R16's netlist.
* The stage runs in rounds, each in a session of its own. The first
  applies the patch, places and routes it and repairs it. Every round
  extracts the routed result, times it at the RC corners, and writes
  ``met`` when setup, hold and the slew and load limits are met. Later
  rounds repair on the extracted wires and touch only the cells and nets
  of the change. After four rounds the stage fails and lists the
  violating endpoints; with one round allowed it was seen to fail so.
* ``make eco_checks`` compares the VDD and VSS special wiring of the ECO
  database with the base's on every layer (``grid_frozen``), since
  sign-off's frozen check holds only TopMetal1 and TopVia1. A copy with
  one Metal5 strap moved by one track fails it (``grid_frozen_bad``).

2 Patch
=======

On the R17 build, with the traces of E2 and E3 set aside, the search took
seven refuted rounds at the synthesized level and was proved in the first
round on the routed netlist (23 min 44 s with the synthesis of the changed
RTL). The patch adds 63 cells and 2 registers, moves 76 pins and removes
gate ``_141213_``, as E3 did. It differs from E3's in 31 lines: two
context-record gates take their inputs from each other's nets.

.. code-block:: text

   eco_search: synth round 07: 71 cells and 2 registers added, 92 pins moved, 3 cells removed
   eco_search: routed round 01: 63 cells and 2 registers added, 76 pins moved, 1 cells removed

3 Layout
========

The stage met its targets in the second round. Its figures are given in
the following table, at the flow's RC corners.

==============================  ==========  ===============  ==========  ==========
Figure                          Base (R17)  Patched, before  Round 1     Round 2
                                            repair
==============================  ==========  ===============  ==========  ==========
Setup slack (ns)                +0.106      -4.411           -0.129      +0.106
Setup TNS (ns)                  0           n/a              -0.420      0
Hold slack (ns)                 +0.115      n/a              +0.114      +0.114
Cells added by the repair       n/a         0                21          16
Wiring faults                   0           0                0           0
Utilization                     72%         72%              72%         72%
==============================  ==========  ===============  ==========  ==========

Round 1 repaired on the estimated wires of its new buffers and resized
two cells. Once those were routed, 10 endpoints of the subdivision unit
missed, all behind the gates of the patch:

.. code-block:: text

   u_subdiv.g_ctx[14].u_record.first_test_q$_DFFE_PN0P_/D   9.030   9.159   -0.129 (VIOLATED)
   u_subdiv.free_count_q[5]$_DFF_PN0_/D                     8.939   9.019   -0.080 (VIOLATED)
   u_subdiv.store_free_q[57]$_DFF_PN1_/D                    8.948   8.998   -0.050 (VIOLATED)

These are the endpoints at which the clean clone of 7b6371b failed. Round
2 found 44 endpoints inside its 0.10 ns aim on the extracted wires,
inserted 16 buffers and resized 9 cells of the change, and routed again
10 changed nets and 5 nets that the wiring check named after the repair. The
two flops went onto the ungated leaf ``clknet_leaf_600_clk`` (55 and 57 um
from its driver) and into chains 13 and 14, as in E3. The whole stage
took 2 min 54 s.

4 Checks
========

Every check of ``make eco_checks`` passed on the R17 build (2 min 41 s):

.. code-block:: text

   PASS eco_cells: 103 cells added, removed, moved or resized, within 150
   PASS grid_frozen: VDD and VSS wiring equal to the base on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   VDD Metal5: 21065 wires in the base, 1 gone, 1 new        (grid_frozen_bad)
   PASS route_check/setup_slack: worst setup slack 0.106 ns (slow and fast corners, extracted)
   PASS route_check/hold_slack: worst hold slack 0.114 ns (slow and fast corners, extracted)
   PASS insertion clk slow: 2.406 ns against 3.000 ns
   PASS skew clk slow: 0.306 ns against 0.600 ns

The cell count gives 102 cells added (65 of the patch and 37 of the
repair), 1 removed and none moved or resized. The equivalence proof of
the routed netlist against the changed RTL, the scan shift through 16
chains, the four-state reset run, the routed database check (12 of 12)
and the floorplan and scan check passed as well.

5 Clean builds
==============

E4 was built twice more, each time in a clean clone with an empty build
folder and an empty home folder: clone A at e986998 and clone B at 1a4cc07
(which changes only the stage's report of missed endpoints). Each ran
``make eco_layout``, ``make eco_checks`` and then ``make eco_search``. The
steps and their times are given in the following table.

=====================================  ============  ============
Step                                   Clone A (s)   Clone B (s)
=====================================  ============  ============
``eco_layout``, base flow included     700           758
``eco_checks``, all 10 pass            207           193
``eco_search``                         1,469         1,517
=====================================  ============  ============

Both clones gave the R17 build's results exactly. The base DEF, the ECO's
DEF and its netlist have the same SHA-256 in all three builds (ECO DEF
``53441c49...``, netlist ``0f9fd755...``), so every figure of sections 3
and 4 repeats. The search of each clone wrote ``eco/gce_eco_netlist.txt``
again byte for byte, after the same seven and one rounds.

6 Timing of the flow and of sign-off
====================================

The clean clone of 7b6371b showed a gap of 0.245 ns on its worst path:
its ECO stage read -0.129 ns at the flow's RC corners, and sign-off read
+0.116 ns on the same database. The base R17 shows the same gap, +0.106 ns
in the flow against +0.228 ns in S13. To find its part, the routed base
database of R17 was timed again in scratch sessions of the layout tool,
with the functional constraints, at the slow corner, changing one input at
a time. The slacks are given in the following table (ns).

=============================  ========  ===========  ===============  ===============
Endpoint (D pin)               Flow      Slow corner  Sign-off's SPEF  Sign-off's SPEF
                                         alone                          and Liberty
=============================  ========  ===========  ===============  ===============
``g_ctx[14]...first_test_q``   +0.368    +0.368       +0.404           +0.569
``free_count_q[5]``            +0.277    +0.277       +0.320           +0.520
``store_free_q[57]``           +0.494    +0.494       +0.511           +0.720
Worst of the design            +0.106    +0.106       +0.079           +0.229
=============================  ========  ===========  ===============  ===============

The flow column is the ECO stage's session, with both corners loaded and
the nominal extraction's capacitance scaled by 1.12. Loading the slow
corner alone changes nothing. Sign-off's slow-corner SPEF (S13) moves the
three endpoints by 0.02 to 0.04 ns and the worst path by -0.03 ns, so the
extraction agrees: both use the same rule file and the kit's cut
resistances, and they differ only in how the slow corner is made (the
flow scales capacitance by 12% and leaves resistance, sign-off takes its
maximum-RC corner). The rest, 0.15 to 0.21 ns, is the standard-cell
Liberty. The flow reads the kit's ``sg13g2_stdcell_slow_1p08V_125C.lib``
(revision 0.1.4 of November 2025), and sign-off reads the copy in the flow
platform (revision 0.1.3 of June 2025), whose cells are faster. With that
Liberty the worst slack is +0.229 ns, S13's figure within 1 ps.

The flow therefore times more pessimistically than sign-off, by the
Liberty revision, and its margins are spent on top of that. This run
changes neither; the choice of Liberty and the margins that rest on it
are left to a later layout run, since they move every stage of the base.

7 What failed or went unchecked
===============================

* The stage compares a net's pins by instance, pin and place, so a net
  whose cell the repair only resized keeps its wires. Round 2 left five
  such nets open at a resized pin, and the wiring check named them and
  had them routed again. No fault remained (route check, 0 wiring faults).
* The flow keeps its Liberty and its margins (section 6), so it times
  about 0.15 ns more pessimistically than sign-off.
* The first round's repair aims at the same 0.10 ns as the later ones,
  on estimates, and may still leave misses that a later round mends. A
  change that needs more than four rounds fails the stage.
* E4's sign-off run S14 ended with SIGNOFF PASS, setup +0.225 ns and hold
  +0.136 ns (``runs/signoff_s14.rst``).
