.. ============================================================================
.. signoff_s20.rst: sign-off runs S20 and S21 on layout R24 and ECO E7
.. ============================================================================

===================================================================
S20 and S21: sign-off of gce on R24 and of gce_eco on E7
===================================================================

1 Runs
======

Each run was ``signoff run signoff/NAME.toml -j 3 --record`` from the main
checkout at commit 7c51ecf, with an empty ``signoff/pending``, on layouts
that ``make`` and ``make eco_layout`` had built from that commit's sources
on the same machine: R24 (``runs/layout_r24.rst``), whose routed netlist
has the SHA-256 that E7's patch names, and E7
(``runs/functional_eco_e7.rst``). The commits after 7c51ecf change only
the README, the documents and run records, which neither run reads.

Two earlier runs of ``gce`` on R24 were stopped:

* From commit 2d467ac, on the machine that built R24 first: every group
  but rtl had passed after 7,518 s (the mutation survivors were 7 and 99,
  as in section 2) when the machine was shut down; it left no verdict and
  no figures.
* From commit 7c51ecf at 23:01 UTC, on the replaced machine: its rtl group
  ended in an error after 558 s, since the kernel ended the RTL reader for
  memory (16 GB) while the changed revision's views and an equivalence
  proof ran beside it. The run was stopped, and S20 was started again
  with only the equivalence proofs beside it, their processes given the
  higher OOM score.

2 gce (S20)
===========

S20 ran from 23:25 to 02:41 UTC (11,711 s) and ended with SIGNOFF PASS of
``gce``: 29 groups passed, and frozen, rebuilt, levels, faults and record
had nothing to judge (``--record`` writes the figures rather than compares
them). It shared the machine with the changed revision's equivalence
proofs for its first 36 minutes, with the CI trials of section 4 from
00:07 to 01:02, and with the stopped first start of S21 (section 3) from
02:06 to 02:19, so its times are longer
than S17's. The groups are given in the following table, with the time
from the start at which each verdict was printed.

============  ======  ========  ===================================================
Group         Result  Time (s)  Note
============  ======  ========  ===================================================
lock          pass    0         2 of 2
design        pass    3         14 of 14
size          pass    40        2 of 2
structure     pass    139       7 of 7
equiv         pass    1,371     6 of 6
drc           pass    4,069     3 of 3
crossings     pass    4,306     3 of 3
placement     pass    4,388     3 of 3
lvs           pass    5,574     11 of 11
antenna       pass    5,579     1 of 1
grid          pass    5,792     7 of 7
power         pass    5,963     3 of 3
coverage      pass    6,003     3 of 3
parasitics    pass    7,046     3 of 3
electrical    pass    7,046     19 of 19
corners       pass    7,059     12 of 12
slack         pass    7,060     36 of 36
bench         pass    7,091     15 of 15
macros        pass    7,613     11 of 11
ir            pass    8,142     2 of 2
exceptions    pass    8,244     3 of 3
constrained   pass    8,245     19 of 19
clocks        pass    8,246     13 of 13
sdc           pass    8,246     20 of 20
gatesim       pass    9,022     24 of 24
routing       pass    9,351     6 of 6
mutants       pass    10,262    2 of 2
rtl           pass    11,711    7 of 7
                                1,371 of 84,108 compare points rest on random
                                cycles, as the command allows there
goals         pass    0         4 of 4
============  ======  ========  ===================================================

The main figures are given in the following table, beside those of S17 on
R22. They were written into ``runs/signoff.csv``.

========================  ==================  ==================
Figure                    S17 (R22)           S20 (R24)
========================  ==================  ==================
Setup / hold slack (ns)   +0.217 / +0.100     +0.190 / +0.058
Clock skew, port skew     0.245, 0.078        0.263, 0.086
(ns, slow)
Power on the workload     85.24 mW            85.33 mW
IR drop, VDD / VSS        0.124% / 0.121%     0.104% / 0.076%
Cell area                 3.230 mm2           3.238 mm2
Utilization               68.3%               68.5%
Wire length               11.53 m             11.18 m
Cells after synthesis     145,479             145,563
LVS instances compared    721,108             721,942
Coverage, lines / branch  99.888 / 99.831%    99.887 / 99.830%
Mutants all / control     29 of 30, 19 of 20  29 of 30, 19 of 20
Throughput per lane       250                 250
========================  ==================  ==================

The hold slack of +0.058 ns is the command's worst over the corners; the
flow's own figure at its RC corners was +0.063 ns (``runs/layout_r24.rst``).
The mutation survivors are 7 (the store's accepted bit of entry 53) and 99
(the reorder window's ``close_oldest_q`` without reset), as in S17, argued
in ``runs/mutant_survivors.rst``. The uncovered line and branch are the
skid register's refill in ``rtl/gce_src_in.sv`` (lines 52 and 53), which
no run reaches now that the port refuses beats from the block cycle on.
The cells after synthesis are the command's count; synthesis counts
145,581.

3 gce_eco (S21)
===============

S21 was first started at 02:06 UTC beside S20's last group, its
processes given the higher OOM score, so that S20 would go on. Six groups
had passed (lock, design, size, structure, crossings and equiv) when the
kernel ended its RTL reader and then its main process for memory, at
02:19; S20 went on and passed. S21 was started again at 02:41, alone on
the machine.

At 04:39 UTC, after 7,100 s, the groups of the following table had
passed, and ir, mutants and rtl were running; gatesim, exceptions,
constrained, clocks, sdc and routing had not started. The run was then
stopped unfinished, since the session's time for runs was over, so it
gave no verdict and wrote no figures, and ``gce_eco`` is not signed off
on E7.

============  ======  ========  ===================================================
Group         Result  Time (s)  Note
============  ======  ========  ===================================================
lock          pass    0         2 of 2
design        pass    3         14 of 14
size          pass    46        2 of 2
structure     pass    135       7 of 7
frozen        pass    872       8 of 8
equiv         pass    1,168     6 of 6
drc           pass    4,277     3 of 3
lvs           pass    4,339     11 of 11
crossings     pass    4,579     3 of 3
coverage      pass    4,941     3 of 3
grid          pass    5,143     7 of 7
bench         pass    5,178     15 of 15
placement     pass    5,197     3 of 3
power         pass    5,907     3 of 3
parasitics    pass    6,377     3 of 3
electrical    pass    6,377     19 of 19
corners       pass    6,392     12 of 12
slack         pass    6,393     36 of 36
macros        pass    6,418     11 of 11
antenna       pass    6,659     1 of 1
============  ======  ========  ===================================================

A whole run of S21 alone on the machine is expected to take about 2.5 h
(S19 took 7,550 s on E6).

4 CI trial
==========

A clean clone of commit 7c51ecf, with ``build/`` a link to an empty
folder, ran ``.ci/run`` with an empty home folder from 00:38 UTC, beside
S20, its processes given the higher OOM score. All 15 steps of ``make ci``
passed in 1,413 s (1,419 s for ``.ci/run``). Its routed netlist has the
SHA-256 of R24's, and its sign-off lane's mutation draw left survivors 7
and 99, as S20's did. In that lane the command's try of the survivors for
equivalence was ended by the kernel for memory, which the command gives
as a note; the group passed on the caught counts.

A first trial from 00:07 was started with the environment cleared, so
the layout stage found no flow variables and failed at the floorplan; it
was stopped at 00:17, and a second start from the same clone failed its
sign-off lane on the files that the stopped lane had left in its output
folder. Neither tells anything of the design; the trial above was made
in a new clone.

5 Left open by the runs
========================

The following were not judged by S20 and S21 and are written down here.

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
  release; the bench group runs the design's twelve runs. The run
  ``reset_events`` of ``make sim``, which holds the mend of R24, is in
  neither.
* No run is a release run: the layouts are those of the main build,
  not of a clean clone.
