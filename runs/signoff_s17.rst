.. ============================================================================
.. signoff_s17.rst: sign-off runs S17 and S18 on layout R22 and ECO E6
.. ============================================================================

=============================================================
S17 and S18: sign-off of gce on R22 and of gce_eco on E6
=============================================================

1 Runs
======

Each run was ``signoff run signoff/NAME.toml -j 3 --record`` from the main
checkout, with an empty ``signoff/pending``. S17 judged ``gce`` on R22
(``runs/layout_r22.rst``) at commit dca0995. S18 was to judge ``gce_eco``
on E6 (``runs/functional_eco_e6.rst``) at commit 993a267; the commits
between them change only run records, the ECO's equivalence jobs and its
netlist patch, none of which the run of ``gce`` reads.

Two earlier runs of ``gce`` with the same command were stopped:

* On R20, from commit 36e6070 at 04:36: stopped after 3,318 s and eleven
  passed groups (lvs the last), when the clock tree of R21 replaced R20's
  (``runs/clock_tree_r21.rst``).
* On R21, from commit 60de236 at 05:42: stopped after 4,385 s and 18
  groups, when its electrical group had failed on ``pt_tready``, whose
  port buffer the placed repair had rebuilt into logic
  (``runs/layout_r22.rst``). The other 17 passed.

2 gce (S17)
===========

S17 ran from 07:11 to 09:43 UTC (9,107 s) and ended with SIGNOFF PASS of
``gce``: 29 groups passed, and frozen, rebuilt, levels, faults and record
had nothing to judge (``--record`` writes the figures rather than compares
them). The groups are given in the following table, with the time from the
start at which each verdict was printed.

============  ======  ========  ===================================================
Group         Result  Time (s)  Note
============  ======  ========  ===================================================
lock          pass    0         2 of 2
design        pass    2         14 of 14
size          pass    28        2 of 2
structure     pass    95        7 of 7
equiv         pass    946       6 of 6
lvs           pass    2,055     11 of 11
placement     pass    2,473     3 of 3
crossings     pass    2,474     3 of 3
grid          pass    3,653     7 of 7
coverage      pass    3,780     3 of 3
drc           pass    3,885     3 of 3
bench         pass    4,098     15 of 15
antenna       pass    4,177     1 of 1
power         pass    4,339     3 of 3
parasitics    pass    4,788     3 of 3
electrical    pass    4,789     19 of 19
slack         pass    4,798     36 of 36
corners       pass    4,805     12 of 12
macros        pass    4,809     11 of 11
ir            pass    5,359     2 of 2
gatesim       pass    5,598     24 of 24
exceptions    pass    5,922     3 of 3
clocks        pass    5,923     13 of 13
constrained   pass    5,923     19 of 19
sdc           pass    5,924     20 of 20
routing       pass    7,245     6 of 6
mutants       pass    7,744     2 of 2
rtl           pass    9,057     7 of 7
goals         pass    0         4 of 4
============  ======  ========  ===================================================

The main figures are given in the following table, beside those of S13 on
R17 (release 1.1). They were written into ``runs/signoff.csv``.

========================  ==================  ==================
Figure                    S13 (R17)           S17 (R22)
========================  ==================  ==================
Setup / hold slack (ns)   +0.228 / +0.137     +0.217 / +0.100
Power on the workload     86.55 mW            85.24 mW
IR drop, VDD / VSS        0.092% / 0.080%     0.124% / 0.121%
Cell area                 3.443 mm2           3.230 mm2
Wire length               11.52 m             11.53 m
Cells after synthesis     144,677             145,479
LVS instances compared    691,981             721,108
Coverage, lines / branch  99.887 / 99.826%    99.888 / 99.831%
Mutants all / control     29 of 30, 19 of 20  29 of 30, 19 of 20
Throughput per lane       250                 250
========================  ==================  ==================

The mutation survivors are 7 (the store's accepted bit of entry 53) and 99
(the reorder window's ``close_oldest_q`` without reset), argued in
``runs/mutant_survivors.rst``. The uncovered line and branch are the skid
register's refill in ``rtl/gce_src_in.sv`` (lines 52 and 53), which no run
reaches now that the port refuses beats from the block cycle on.


3 gce_eco (S18)
===============

S18 was started at 09:31, beside S17's last group, and the kernel ended
it for memory after 428 s (its process had the higher OOM score, so that
S17 went on). A whole run of ``gce_eco`` takes about 2 h 10 min and needs
the machine alone, which the session did not leave after S17, so
``gce_eco`` has no whole sign-off run on E6 and is not signed off on it.
Two runs of some groups (``--only``, own output folders) were made on E6
instead:

* S18a, ``--only frozen,size,placement,slack,electrical,power,clocks``
  (``-j 2``), from 09:40: size, placement, frozen (8 of 8 beyond the
  except list of 1 placement and 2 clock sinks), electrical (19 of 19),
  slack (36 of 36) and power passed; clocks had not ended after 30
  minutes, when these records were written.
* S18b, ``--only lock,design,structure,antenna,crossings,equiv,macros,corners,parasitics``
  (``-j 2``), from 09:45: lock, design, structure, antenna and crossings
  passed; equiv, macros, corners and parasitics had not ended.

The slack and power figures of S18a were not read out of its reports, and
no figure of E6 was recorded.

The figures of ``gce_eco`` in ``runs/signoff.csv`` are still those of S14
(E4 on R17).


4 Left open by the runs
=======================

The following were not judged by S17 and S18 and are written down here.

* The DRC group ran the kit's main rules without its extra rules and
  density (``[decks] extra_rules = false``).
* The exceptions group leaves the multicycle paths of the functional
  constraints to the project's proof; they rest on the RTL's assertions
  ``read_spacing`` and ``read_capture``, which run in ``make sim``.
* The IR drop is static, with ideal supplies at the 328 feed points of
  each rail, and power leaves out glitches, since the activity comes from
  a run without cell delays.
* The crossings group did not search the shift mode.
* The extra bench (``reset_ctl_writes``, ``reset_core_beats``,
  ``lane_rate``) counts in the coverage and mutation groups, not at a
  release; the bench group runs the design's twelve runs.
* Neither run is a release run: the layouts are those of the main build,
  not of a clean clone.
