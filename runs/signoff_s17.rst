.. ============================================================================
.. signoff_s17.rst: sign-off runs S17 to S19 on layout R22 and ECO E6
.. ============================================================================

===================================================================
S17 to S19: sign-off of gce on R22 and of gce_eco on E6
===================================================================

1 Runs
======

Each run was ``signoff run signoff/NAME.toml -j 3 --record`` from the main
checkout, with an empty ``signoff/pending``. S17 judged ``gce`` on R22
(``runs/layout_r22.rst``) at commit dca0995. S18 and S19 judged
``gce_eco`` on E6 (``runs/functional_eco_e6.rst``), S18 at commit 6aae7cb
and S19 at commit 66225db, whose only change for the run is the
synthesized netlist that it compares with (section 4). The commits after
dca0995 change only run records, the ECO's equivalence jobs, its netlist
patches and the configuration of ``gce_eco``, none of which the run of
``gce`` reads.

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

S18 was first started at 09:31, beside S17's last group, and the kernel
ended it for memory after 428 s (its process had the higher OOM score, so
that S17 went on). Two runs of some groups (``--only``, own output
folders, ``-j 2``) were then made on E6: S18a (frozen, size, placement,
slack, electrical, power, clocks) and S18b (lock, design, structure,
antenna, crossings, equiv, macros, corners, parasitics); neither ended
before the machine was needed.

S18 was run again, alone on the machine, from 10:36 UTC at commit 6aae7cb,
whose sources of ``gce_eco`` are those of 993a267. Its equiv group ended in
an error, and the run was stopped after 5,978 s, once the cause was known
and the fix was in (section 4), with 25 groups passed and routing and
mutants not ended. The groups are given in the following table.

============  ======  ========  ===================================================
Group         Result  Time (s)  Note
============  ======  ========  ===================================================
lock          pass    0         2 of 2
design        pass    2         14 of 14
size          pass    30        2 of 2
structure     pass    108       7 of 7
frozen        pass    566       8 of 8, beyond the except list (1 placement, 2
                                clock sinks)
placement     pass    868       3 of 3
crossings     pass    916       3 of 3
antenna       pass    987       1 of 1
lvs           pass    1,905     11 of 11
equiv         error   2,062     5 of 6: 37 of 27,004 registers' next states
                                undecided (``u_radial.scale``, 18 bits, and
                                ``u_radial.term1``, 19 bits)
grid          pass    2,676     7 of 7
drc           pass    3,755     3 of 3
coverage      pass    3,778     3 of 3
bench         pass    3,813     15 of 15
parasitics    pass    4,217     3 of 3
electrical    pass    4,217     19 of 19
corners       pass    4,224     12 of 12
slack         pass    4,225     36 of 36
macros        pass    4,321     11 of 11
power         pass    4,357     3 of 3
rtl           pass    4,948     7 of 7; 1,467 of 84,165 compare points rest on
                                random cycles, as the command allows there
gatesim       pass    5,010     24 of 24
exceptions    pass    5,109     3 of 3
constrained   pass    5,109     19 of 19
clocks        pass    5,109     13 of 13
sdc           pass    5,110     20 of 20
ir            pass    5,433     2 of 2
routing       --      --        not ended when the run was stopped
mutants       --      --        not ended when the run was stopped
============  ======  ========  ===================================================

The equiv group compares the routed netlist, register by register, with
``files.synth``, which was then the new synthesis of the changed RTL
(``build/eco/synth/gce.v``), and an undecided point fails there. That
synthesis builds the products of the radial stage in another form than
the base's (``runs/functional_eco_e6.rst``, section 2). The ECO search
leaves those points out of the patch, since they do not change in value,
so the routed netlist keeps the base's form, and the group's solver, with
its conflict limit, did not decide the 37 registers that the two products
feed. The same points are proved by ``make equivalence_eco``, which
compares the routed netlist with the changed RTL guided by the stages of
both syntheses.

No figure of S18 was written to ``runs/signoff.csv``: a stopped run
records nothing.


4 gce_eco (S19)
===============

Fix (commit 2a5b49a): ``files.synth`` of ``gce_eco`` is now the base's
synthesized netlist with the ECO search's patch at that level (round 3 of
E6's search, 59 cells and 2 registers added, 67 pins moved, 3 cells
removed), committed as ``eco/gce_eco_synth_patch.txt`` and applied by
``make synth_eco_patched``. ``make equivalence_eco_synth`` proves that
netlist equal to the changed RTL (proved in 2,089 s, beside S18); so the
RTL, the synthesized netlist and the routed netlist are proved equal step
by step, and the equiv group compares two netlists whose radial stage has
one form.

S19 ran alone on the machine from 12:16 to 14:22 UTC (7,550 s) at commit
66225db and ended with SIGNOFF PASS of ``gce_eco``: 30 groups passed, and
rebuilt, levels, faults and record had nothing to judge. The groups are
given in the following table.

============  ======  ========  ===================================================
Group         Result  Time (s)  Note
============  ======  ========  ===================================================
lock          pass    0         2 of 2
design        pass    2         14 of 14
size          pass    35        2 of 2
structure     pass    110       7 of 7
placement     pass    795       3 of 3
frozen        pass    1,015     8 of 8, beyond the except list (1 placement, 2
                                clock sinks)
grid          pass    1,189     7 of 7
drc           pass    3,077     3 of 3
lvs           pass    3,083     11 of 11
coverage      pass    3,279     3 of 3
bench         pass    3,340     15 of 15
crossings     pass    3,341     3 of 3
equiv         pass    3,349     6 of 6
antenna       pass    3,526     1 of 1
power         pass    3,855     3 of 3
parasitics    pass    4,093     3 of 3
electrical    pass    4,093     19 of 19
slack         pass    4,101     36 of 36
corners       pass    4,102     12 of 12
macros        pass    4,108     11 of 11
gatesim       pass    4,658     24 of 24
exceptions    pass    4,738     3 of 3
constrained   pass    4,738     19 of 19
clocks        pass    4,738     13 of 13
sdc           pass    4,739     20 of 20
ir            pass    4,772     2 of 2
routing       pass    5,958     6 of 6
mutants       pass    7,033     2 of 2
rtl           pass    7,546     7 of 7; 1,383 of 84,082 compare points rest on
                                random cycles, as the command allows there
goals         pass    0         5 of 5
============  ======  ========  ===================================================

The main figures are given in the following table, beside those of S14 on
E4 (release 1.1) and of S17. They were written into ``runs/signoff.csv``.

========================  ==================  ==================  ==================
Figure                    S14 (E4 on R17)     S19 (E6 on R22)     S17 (gce, R22)
========================  ==================  ==================  ==================
Setup / hold slack (ns)   +0.225 / +0.136     +0.209 / +0.100     +0.217 / +0.100
Clock latency, skew (ns)  2.127, 0.300        2.261, 0.499        2.260, 0.245
Port register skew (ns)   0.116               0.076               0.078
Cell area (mm2)           3.444               3.231               3.230
Utilization               71.7%               68.3%               68.3%
ECO cells                 102                 67 + 1 removed      n/a
Power on the workload     86.64 mW            85.32 mW            85.24 mW
IR drop, VDD / VSS        0.092% / 0.080%     0.124% / 0.121%     0.124% / 0.121%
Cells after synthesis     144,914             145,537             145,479
LVS instances compared    n/a                 720,946             721,108
Coverage, lines / branch  99.887 / 98.976%    99.888 / 99.005%    99.888 / 99.831%
Mutants, all / control    29 / 30, 18 / 20    29 / 30, 18 / 20    29 / 30, 19 / 20
========================  ==================  ==================  ==================

The cells after synthesis are those of ``files.synth``, now the patched
synthesized netlist. The clock skew is the command's own figure at the
slow corner; the ECO's two flip-flops sit on an early clock leaf
(``runs/functional_eco_e6.rst``, section 3), which the own clock report
reads as 0.526 ns.

The uncovered line and branch of ``rtl/gce_src_in.sv`` (lines 52 and 53)
are those of S17. The other five uncovered branches are the hold arms of
the changed revision's stall (``gce_bicubic.sv`` line 79,
``gce_keystone.sv`` 64, ``gce_radial.sv`` 46, ``gce_subdiv.sv`` 984 and
1070): the sign-off bench runs one lane, where no run of the bench
stalls the front stages; the changed revision's own runs at four lanes do
(``make sim_eco``), but the command's coverage does not count them.

The mutation survivors are 7 (the store's accepted bit of entry 53), 99
(``block`` stuck at 0 in ``refused`` of the grid write scheduler) and 102
(the reorder window's ``close_oldest_q`` without reset); they change the
same logic as survivors 7, 97 and 100 of the draw of S9, argued in
``runs/mutant_survivors.rst``, section 4.


5 Left open by the runs
=======================

The following were not judged by S17 and S19 and are written down here.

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
* No run is a release run: the layouts are those of the main build,
  not of a clean clone.
