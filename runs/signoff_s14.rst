.. ============================================================================
.. signoff_s14.rst: sign-off run S14 of gce_eco on E4
.. ============================================================================

=================================================
S14: sign-off of gce_eco on E4, SIGNOFF PASS
=================================================

1 Run
=====

S14 was ``signoff run signoff/gce_eco.toml -j 3 --record`` on ECO run E4
over layout R17 (``runs/functional_eco_e4.rst``), at commit 4851701 in the
R17 build, with an empty ``signoff/pending``. It took 7,554 s and ended:

.. code-block:: text

   SIGNOFF PASS gce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run wrote its 18 figures into ``runs/signoff.csv`` in place of those of
S11 (E2 on R16). The machine's memory peaked at 39 GB in use.

2 Results
=========

Every group is given in the following table, with the time from the start
at which its verdict was printed.

============  ======  ========  ===================================================
Group         Result  Time (s)  Note
============  ======  ========  ===================================================
lock          pass    1         3 of 3
design        pass    3         14 of 14
size          pass    34        2 of 2
structure     pass    140       7 of 7
crossings     pass    658       3 of 3; the shift mode was not searched
frozen        pass    839       8 of 8: 0 changes of placement, clock tree, pins,
                                pin order, outline, TopMetal1 and TopVia1 beyond
                                the 1 + 2 that the except list names
lvs           pass    2,029     11 of 11
equiv         pass    2,434     6 of 6, with ``scan_en`` at 0
bench         pass    2,645     15 of 15
grid          pass    2,719     7 of 7
antenna       pass    3,619     1 of 1
placement     pass    3,624     3 of 3
drc           pass    3,729     3 of 3; the kit's extra rules and density not run
parasitics    pass    4,219     3 of 3
electrical    pass    4,219     19 of 19, no pin over its limit
corners       pass    4,227     12 of 12
slack         pass    4,228     36 of 36
macros        pass    4,314     11 of 11
power         pass    4,332     86.64 mW on the workload, typical corner
coverage      pass    4,354     lines 99.887%, branches 98.976%
rtl           pass    4,606     7 of 7
exceptions    pass    5,062     3 of 3
constrained   pass    5,064     19 of 19
clocks        pass    5,064     13 of 13
sdc           pass    5,064     20 of 20
ir            pass    5,394     VDD 0.092%, VSS 0.080% of the 3% limit
gatesim       pass    5,707     24 of 24
routing       pass    6,699     6 of 6
mutants       pass    7,516     29 of 30 over all modules, 18 of 20 in control
goals         pass    end       5 of 5: die 6.437 mm2 within both die goals,
                                102 ECO cells within 150
============  ======  ========  ===================================================

The rebuilt, levels, faults and record groups had nothing to judge (record
writes the figures under ``--record``). The main figures are given in the
following table, beside S11 (E2 on R16, release 1.0) and S13 (``gce`` on
R17).

========================  ==================  ==================  ==================
Figure                    S11 (E2 on R16)     S14 (E4 on R17)     S13 (gce, R17)
========================  ==================  ==================  ==================
Setup / hold slack (ns)   +0.243 / +0.129     +0.225 / +0.136     +0.228 / +0.137
Clock latency, skew (ns)  n/a                 2.127, 0.300        2.125, 0.299
Port register skew (ns)   n/a                 0.116               0.116
Cell area (mm2)           3.359               3.444               3.443
Utilization               n/a                 71.7%               71.7%
ECO cells                 119                 102                 n/a
Power on the workload     85.18 mW            86.64 mW            86.55 mW
IR drop, VDD / VSS        0.118% / 0.083%     0.092% / 0.080%     0.092% / 0.080%
Coverage, branches        98.976%             98.976%             99.826%
Mutants, all / control    29 / 30, 18 / 20    29 / 30, 18 / 20    29 / 30, 19 / 20
========================  ==================  ==================  ==================

The sign-off setup slack of E4, +0.225 ns, lies 0.119 ns above the flow's
+0.106 ns at its RC corners. The cause is the standard-cell Liberty, whose
revision differs between the flow and sign-off
(``runs/functional_eco_e4.rst``, section 6).

The survivors of the mutation draw are 7 (the store's accepted bit), 97
(``block`` stuck at 0 in the grid's ``refused`` term) and 100 (the reorder
window's ``close_oldest_q`` without reset), those of S11, argued in
``runs/mutant_survivors.rst``. Mutant 106 was set aside by the command's
own rule and redrawn.

3 What the run left out
=======================

* The kit's extra design rules, since the block has over 10,000 cells,
  and the density rules. The extra rules are the subject of
  ``runs/drc_full_deck.rst``, where they have not yet run to an end.
* The inside of the SRAM macros, in LVS and DRC (black boxes).
* Crossings in shift mode, and equivalence with ``scan_en`` at 1. Scan
  shift is run by ``make scan_shift_eco``.
* The IR drop is static, with the supplies fed at the 328 points of
  ``signoff/power_sources.toml``.
