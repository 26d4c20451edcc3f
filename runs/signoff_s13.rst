.. ============================================================================
.. signoff_s13.rst: sign-off runs S12 and S13 on layout R17
.. ============================================================================

=============================================
S13: sign-off of gce on R17, SIGNOFF PASS
=============================================

1 Runs
======

Both runs were ``signoff run signoff/gce.toml -j 3 --record`` on layout R17
(``runs/layout_r17.rst``), from the main checkout with an empty
``signoff/pending``.

S12 started at commit 10c2e24 and was stopped after 85 minutes, when its
DRC group had failed on two items:

.. code-block:: text

   FAIL  drc          1 of 3 items passed, 3594 s
           fail gds/wires: 425 shapes of the database are missing from the GDS
           fail gds/cells: 12 cells differ between the GDS and the database:
           macro_diode_3297 (sg13g2_antennanp) is not at (443.76, 1718.01) in the GDS ...

The GDS had been merged from the DEF of the first ECO stage of R17, before
the antenna diodes moved (``runs/layout_r17.rst``, section 3). The DEF has
no recipe in the Makefile, and make kept the date that it first read for
it, so the GDS was not merged again when the ECO stage ran again. Commit
13a2fbd makes the GDS depend on the routed database and has the ECO stage
remove its old DEF and netlist before it runs. The GDS and the views were
made again, and every other file of R17 was left as it was.

S13 ran at commit 13a2fbd. It took 7,380 s (peak resident memory of one
process 24.5 GB) and ended with SIGNOFF PASS of ``gce``. Its figures were
written into ``runs/signoff.csv`` (commit c302259).

2 Results
=========

Every group is given in the following table, with the time from the start
at which its verdict was printed.

============  ======  ==========  ===================================================
Group         Result  Time (s)    Note
============  ======  ==========  ===================================================
lock          pass    0           2 of 2 locked files equal
design        pass    2           14 of 14
size          pass    29          2 of 2
structure     pass    121         7 of 7
equiv         pass    641         6 of 6, with ``scan_en`` at 0
placement     pass    731         3 of 3
crossings     pass    775         3 of 3; the shift mode was not searched
antenna       pass    858         1 of 1
grid          pass    1,093       7 of 7
coverage      pass    1,333       lines 99.887%, branches 99.826%
bench         pass    2,365       15 of 15
lvs           pass    3,254       11 of 11, 691,981 instances compared
rtl           pass    3,533       7 of 7; 1,464 of 83,253 points on random cycles
macros        pass    3,698       11 of 11
parasitics    pass    3,705       3 of 3
electrical    pass    3,705       19 of 19, no pin over its limit
slack         pass    3,714       36 of 36
corners       pass    3,714       12 of 12
power         pass    3,832       86.55 mW on the workload, typical corner
exceptions    pass    4,556       3 of 3
constrained   pass    4,557       19 of 19
clocks        pass    4,557       13 of 13
sdc           pass    4,557       20 of 20
drc           pass    4,859       590 rules of the kit's deck; extra rules not run
ir            pass    5,541       VDD 0.092%, VSS 0.080% of the 3% limit
gatesim       pass    5,724       24 of 24
routing       pass    6,738       6 of 6
mutants       pass    7,342       29 of 30 over all modules, 19 of 20 in control
goals         pass    7,342       die 6.437 mm2, throughput 250 per lane
============  ======  ==========  ===================================================

The frozen, rebuilt, levels, faults and record groups had nothing to
judge, as in S8. The main figures are given in the following table,
beside S8 on R16.

========================  ==================  ==================
Figure                    S8 (R16)            S13 (R17)
========================  ==================  ==================
Setup / hold slack (ns)   +0.244 / +0.129     +0.228 / +0.137
Clock latency, skew (ns)  2.172, 0.329        2.125, 0.299
Port register skew (ns)   0.144               0.116
Clock slew, typical (ps)  62.2                42.1
Power on the workload     85.08 mW            86.55 mW
IR drop, VDD / VSS        0.118% / 0.083%     0.092% / 0.080%
Cell area                 3.358 mm2           3.443 mm2
Wire length               11.44 m             11.52 m
Utilization               70.4%               71.7%
========================  ==================  ==================

The clock latency and skew in this table are sign-off's own (mean arrival
at the registers); the project's clock report gives 2.404 ns of insertion
and 0.305 ns of skew at the slow corner, macro clock pins included. Power
and cell area rose with the 9,138 more hold buffers of R17's routed repair.

3 Left open by the run
======================

The following were not judged by S13 and are written down here.

* The DRC group ran the kit's main rules without its extra rules and
  density (``[decks] extra_rules = false``).
* The RTL check left 1,464 of 83,253 compare points of the bicubic lane
  on 20,000 random cycles rather than a proof. The routed netlist is
  proved equal to the synthesized one by the project's own
  ``make equivalence`` (pass on R17).
* The three multicycle paths rest on the RTL's assertions
  ``read_spacing`` and ``read_capture``, which run in ``make sim``, not
  in the sign-off bench.
* The IR drop is static, with ideal supplies at the 328 feed points of
  each rail; the SoC's own drop adds to it. Power leaves out glitches,
  since the activity comes from a run without cell delays.
* The mutation check left survivors 7 and 97, as in S10, both argued in
  ``runs/mutant_survivors.rst``.
* The changed revision ``gce_eco`` has not had a sign-off run on R17. Its
  ECO run E3 on R17 passed every own check (``runs/functional_eco_e1.rst``,
  section 7); its last sign-off runs are S9 and S11, on E2 over R16.
