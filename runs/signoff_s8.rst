.. ============================================================================
.. signoff_s8.rst: sign-off run S8 on layout R16
.. ============================================================================

=============================================
S8: sign-off of gce on R16, SIGNOFF PASS
=============================================

1 Run
=====

S8 ran ``signoff run signoff/gce.toml -j 3 --record`` on run R16 (RTL of
fabe782, flow of 196db23), from the main checkout at commit 01cc8c0 with
an empty ``signoff/pending``. It took 7,601 s and ended with SIGNOFF PASS
of ``gce``. Its figures were written into ``runs/signoff.csv`` (commit
ea7a84f). An earlier start of the same run was stopped after the
structure group to add ``--release``, which the command refuses together
with ``--record``, and was started again without it.

2 Results
=========

Every group is given in the following table, with the time from the start
at which its verdict was printed.

============  ======  ==========  ===================================================
Group         Result  Time (s)    Note
============  ======  ==========  ===================================================
lock          pass    0           2 of 2 locked files equal
design        pass    2           14 of 14
size          pass    32          2 of 2
structure     pass    126         7 of 7; 19 unread inputs, all listed
crossings     pass    1,020       3 of 3; the shift mode was not searched
lvs           pass    1,909       11 of 11
placement     pass    3,336       3 of 3
drc           pass    3,496       590 rules of the kit's deck; extra rules not run
grid          pass    3,651       7 of 7
equiv         pass    3,734       6 of 6, with ``scan_en`` at 0
antenna       pass    4,118       1 of 1
coverage      pass    4,125       lines 99.887%, branches 99.826%
bench         pass    4,208       15 of 15
power         pass    4,246       85.08 mW on the workload, typical corner
macros        pass    4,661       11 of 11
parasitics    pass    4,718       3 of 3
electrical    pass    4,718       19 of 19, no pin over its limit
corners       pass    4,727       12 of 12
slack         pass    4,728       36 of 36
rtl           pass    4,955       7 of 7; 1,463 of 83,250 points on random cycles
ir            pass    5,315       VDD 0.118%, VSS 0.083% of the 3% limit
gatesim       pass    5,478       24 of 24
exceptions    pass    5,498       3 of 3
constrained   pass    5,499       19 of 19
clocks        pass    5,499       13 of 13
sdc           pass    5,500       20 of 20
routing       pass    6,839       6 of 6
mutants       pass    7,563       29 of 30 over all modules, 18 of 20 in control
goals         pass    7,563       die 6.437 mm2, throughput 250 per lane
============  ======  ==========  ===================================================

The frozen, rebuilt, levels, faults and record groups had nothing to
judge: nothing is frozen in the base, no view is compared with a committed
copy, the block holds no hardened block, no project fault is listed, and
the record was written rather than compared. The run's figures line
reads:

.. code-block:: text

   figures: bench_corrected_points_per_kcycle=250 bench_lanes=1 bench_cycles=31680
   synth_cells=1.4468e+05 die_area_um2=6.437e+06 core_area_um2=6.3253e+06
   cell_area_um2=3.3579e+06 wire_length_um=1.1441e+07 power_mw=85.076 period_ns=7.5
   setup_slack_ns=0.24434 hold_slack_ns=0.12909 timed_endpoints=1.3629e+05
   exceptions=10 excepted_endpoints=588 multicycles=3 throughput_per_lane=250
   SIGNOFF PASS gce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 Left open by the run
======================

The following were not judged by S8 and are written down here.

* The DRC group ran the kit's main rules without its extra rules and
  density (``[decks] extra_rules = false``); a release run of a block over
  10,000 cells leaves them out too.
* The RTL check left 1,463 of 83,250 compare points of the bicubic lane
  on 20,000 random cycles rather than a proof. The routed netlist is
  proved equal to the RTL by the project's own ``make equivalence``.
* The three multicycle paths rest on the RTL's assertions
  ``read_spacing`` and ``read_capture``, which run in ``make sim``, not
  in the sign-off bench.
* The IR drop is static, with ideal supplies at the 328 feed points of
  each rail; the SoC's own drop adds to it.
* The mutation check left survivors 7 and 97, the store link and the
  reorder window registers argued in ``runs/mutant_survivors.rst``, and
  survivor 90, ``start_valid_q`` of context 19 stuck at 0 in the record's
  forward logic, which is new in this draw. Two frames added to ``deep``
  after the run (commit 291ad85) catch it; S8's bench did not have them
  (``runs/mutant_survivors.rst``, section 3).
