.. ============================================================================
.. release_1_1.rst: release runs of gce and gce_eco on R17 and E4
.. ============================================================================

=======================================
Release 1.1: release runs S15 and S16
=======================================

1 Release commit and build
==========================

Release 1.1 is commit bb1dadc. Its design, testbench, constraints, flow and
sign-off configuration are those of sign-off runs S13 (``gce`` on R17) and
S14 (``gce_eco`` on E4, the ECO applied from the committed netlist patch
``eco/gce_eco_netlist.txt``). The commits after it change only the README
and the run records.

The release layouts were rebuilt from nothing: a clean clone of bb1dadc,
with ``build/`` a link to a new empty folder and an empty home folder, as a
new user would have it. The clone stood beside the main checkout, so that
the lock group compared the locked files. The steps, run one after another
on the 15-core machine, are given in the following table.

====================================  ======  ========  ===========
Step                                  Result  Time (s)  Ended (UTC)
====================================  ======  ========  ===========
``make`` (synthesis to GDS, views,    pass    669       07:17
picture, floorplan, route and clock
checks)
``make synth_eco``                    pass    26        07:17
``make eco_layout``                   pass    134       07:19
``make eco_checks`` (10 checks)       pass    149       07:22
release run of ``gce`` (S15)          PASS    6,381     09:09
release run of ``gce_eco`` (S16)      PASS    7,654     11:16
====================================  ======  ========  ===========

The build started at 07:05 UTC on 2026-12-25, and the whole release took
4 h 11 min. Each release run was ``signoff run signoff/NAME.toml -j 3
--release`` with its own output folder, one after the other.

The build left the clone without a changed or new file (``git status``
empty), so the committed supply feed points and netlist patch were those
that it used. The ECO stage applied the committed patch: round 1 ended at
-0.129 ns setup at the RC corners, round 2 met the targets at +0.106 ns
setup and +0.114 ns hold, as in E4. The layouts equal those of R17 and E4
byte for byte, as the hashes in the following table show.

=====================================  ===============  ===========================
File                                   SHA-256 (start)  Equal to
=====================================  ===============  ===========================
``build/flow/11_eco.def`` (R17)        077380d5abf2     the R17 build of S13
``build/flow/gce.gds`` (R17)           6e67ed7c17e5     the R17 build of S13, D1
``build/eco_layout/11_eco.def`` (E4)   53441c49520c     E4 and its two clean clones
``build/eco_layout/11_eco.v`` (E4)     0f9fd7552e7a     E4 and its two clean clones
``build/eco_layout/gce.gds`` (E4)      067622786a48     the E4 build of S14
=====================================  ===============  ===========================

The release build is the third clean build of E4 (the first two are in
``runs/functional_eco_e4.rst``), and all three gave the same database.

2 gce (S15)
===========

Every group passed, and frozen, rebuilt, levels and faults had nothing to
judge. All 19 recorded figures equal those of S13 exactly (setup +0.22829
ns, hold +0.13676 ns, 86.549 mW). The groups are given in the following
table, with the time from the start at which each verdict was printed.

============  ======  ========  ===================================================
Group         Result  Time (s)  Note
============  ======  ========  ===================================================
lock          pass    1         3 of 3: the locked files compared
design        pass    2         14 of 14
size          pass    26        138,080 cells, buffers and ties aside
structure     pass    87        7 of 7
antenna       pass    621       1 of 1
equiv         pass    732       6 of 6, with ``scan_en`` at 0
lvs           pass    1,533     11 of 11: 0 opens, 0 shorts, 691,981 instances
crossings     pass    2,136     3 of 3; the shift mode was not searched
bench         pass    2,452     15 of 15
grid          pass    2,763     7 of 7
power         pass    2,940     86.55 mW on the workload, typical corner
drc           pass    3,070     590 rules of the kit's deck, no marker; extra
                                rules and density not run
coverage      pass    3,130     lines 99.887%, branches 99.826%
placement     pass    3,424     3 of 3
parasitics    pass    3,657     3 of 3
electrical    pass    3,658     19 of 19, no pin over its limit
corners       pass    3,663     12 of 12
slack         pass    3,664     36 of 36
rtl           pass    3,744     25,240 of 26,704 next states proved, the rest
                                without a difference in 64 random runs
macros        pass    3,890     11 of 11
ir            pass    4,232     VDD 0.092%, VSS 0.080% of the 3% limit
exceptions    pass    4,378     3 of 3
constrained   pass    4,379     19 of 19
clocks        pass    4,379     13 of 13
sdc           pass    4,379     20 of 20
gatesim       pass    4,623     24 of 24
routing       pass    5,688     6 of 6
mutants       pass    6,342     29 of 30 over all modules, 19 of 20 in control
goals         pass    end       4 of 4: die 6.437 mm2 within both die goals
record        pass    end       19 of 19, each equal to S13
============  ======  ========  ===================================================

The log's last lines are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6342 s
           note: survivor 7 (all): rtl/gce_subdiv_store.sv:116: u_subdiv.u_store.g_entry[53].entry_accept_q stuck at 0 ...
           note: survivor 97 (control): rtl/gce_rob.sv:412: u_rob_unit.close_oldest_q is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 gce_eco (S16)
===============

Every group passed, and rebuilt, levels and faults had nothing to judge.
All 20 recorded figures equal those of S14 exactly (setup +0.22474 ns,
hold +0.13556 ns, 86.645 mW, 102 ECO cells). The groups are given in the
following table, with the time from the start at which each verdict was
printed.

============  ======  ========  ===================================================
Group         Result  Time (s)  Note
============  ======  ========  ===================================================
lock          pass    1         3 of 3: the locked files compared
design        pass    3         14 of 14
size          pass    34        137,930 cells, buffers and ties aside
structure     pass    128       7 of 7
antenna       pass    340       1 of 1
frozen        pass    550       8 of 8: 0 changes of placement, clock tree, pins,
                                pin order, outline, TopMetal1 and TopVia1 beyond
                                the 1 + 2 that the except list names
equiv         pass    614       6 of 6, with ``scan_en`` at 0
bench         pass    1,115     15 of 15
crossings     pass    1,354     3 of 3; the shift mode was not searched
grid          pass    3,035     7 of 7
rtl           pass    3,395     25,241 of 26,709 next states proved, the rest
                                without a difference in 64 random runs
lvs           pass    3,403     11 of 11: 0 opens, 0 shorts, 691,774 instances
placement     pass    3,477     3 of 3
macros        pass    4,011     11 of 11
parasitics    pass    4,065     3 of 3
electrical    pass    4,065     19 of 19, no pin over its limit
corners       pass    4,074     12 of 12
slack         pass    4,075     36 of 36
coverage      pass    4,075     lines 99.887%, branches 98.976%
drc           pass    4,268     590 rules of the kit's deck, no marker; extra
                                rules and density not run
power         pass    4,451     86.64 mW on the workload, typical corner
exceptions    pass    4,960     3 of 3
constrained   pass    4,962     19 of 19
clocks        pass    4,962     13 of 13
sdc           pass    4,963     20 of 20
ir            pass    5,579     VDD 0.092%, VSS 0.080% of the 3% limit
gatesim       pass    5,640     24 of 24
routing       pass    6,887     6 of 6
mutants       pass    7,615     29 of 30 over all modules, 18 of 20 in control
goals         pass    end       5 of 5: die 6.437 mm2 within both die goals,
                                102 ECO cells within 150
record        pass    end       20 of 20, each equal to S14
============  ======  ========  ===================================================

The survivors of the mutation draw are 7, 97 and 100, with mutant 106 set
aside by the command's rule and redrawn, as in S14; they are argued in
``runs/mutant_survivors.rst``. The log's last lines are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 7615 s
           note: survivor 7 (all): .../eco/src/rtl/gce_subdiv_store.sv:116: u_subdiv.u_store.g_entry[53].entry_accept_q stuck at 0 ...
           note: control: set aside by rule, without proof, and redrawn: 106. ...
           note: survivor 97 (control): .../eco/src/rtl/gce_bicubic.sv:230: u_bicubic.u_bank_0.block stuck at 0 in '!block', ...
           note: survivor 100 (control): .../eco/src/rtl/gce_rob.sv:412: u_rob_unit.close_oldest_q is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gce_eco: 31 passed; not applicable: rebuilt, levels, faults

The machine's memory in use peaked at 33.8 GB in S15 and at 41.6 GB in
S16 (sampled every 30 s), of 47 GB.

4 Main figures
==============

The main figures of both release runs are given in the following table,
beside those of release 1.0 (S10 and S11 on R16 and E2).

========================  ==================  ==================  ==================  ==================
Figure                    S10 (gce, R16)      S11 (gce_eco, E2)   S15 (gce, R17)      S16 (gce_eco, E4)
========================  ==================  ==================  ==================  ==================
Verdict                   SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup / hold slack (ns)   +0.244 / +0.129     +0.243 / +0.129     +0.228 / +0.137     +0.225 / +0.136
Power on the workload     85.08 mW            85.18 mW            86.55 mW            86.64 mW
IR drop VDD / VSS         0.118% / 0.083%     0.118% / 0.083%     0.092% / 0.080%     0.092% / 0.080%
DRC (kit's main deck)     no marker           no marker           no marker           no marker
LVS instances compared    705,550             705,294             691,981             691,774
Coverage lines / branch   99.887 / 99.826%    99.887 / 98.976%    99.887 / 99.826%    99.887 / 98.976%
Mutants all / control     29/30, 19/20        29/30, 18/20        29/30, 19/20        29/30, 18/20
Throughput per lane       250                 250                 250                 250
Cell area (mm2)           n/a                 3.359               3.443               3.444
Die (mm2)                 6.437               6.437               6.437               6.437
ECO cells                 n/a                 119                 n/a                 102
Time (s)                  7,421               8,056               6,381               7,654
========================  ==================  ==================  ==================  ==================

S15 and S16 judged layouts that ``make`` rebuilt in a clean clone; S10 and
S11 judged the layouts of the main build.

5 Not run
=========

* The kit's extra design rules and its density rules. A release run of a
  block over 10,000 cells leaves the extra rules out; their own runs on
  the release GDS of each revision are in ``runs/drc_full_deck.rst``.
* The shift mode was not searched by the crossings group.
* The ECO's netlist patch was not searched again in the release build
  (``make eco_search``): the build applied the committed patch, as the
  release's ECO script does. Its search repeated on the two clean builds
  of E4.
