.. ============================================================================
.. signoff_s6.rst: sign-off run S6 on layout R14c, stopped before its end
.. ============================================================================

===================================================
S6: sign-off on R14c, the first layout in 6.437 mm2
===================================================

1 Run
=====

S6 ran ``signoff run signoff/gce.toml -j 3 --record`` on run R14c (RTL and
flow of commit eed8dcd), from a second checkout of that commit whose build
folder was R14c's. It was stopped after 6,234 s, before the gate
simulation, mutant, routing, goals and record groups had ended, because
run R15 had by then replaced this layout (``runs/layout_r13_r14.rst`` and
``runs/layout_r15.rst``). Nothing was recorded into ``runs/signoff.csv``.
The lock group did not compare, since the second checkout had no lock
folder beside it; CI's sign-off lane compares it on every landing.

2 Results
=========

The groups that ended are given in the following table.

============  ========  ==========================================================
Group         Result    Note
============  ========  ==========================================================
design        pass      14 of 14
size          pass      2 of 2
structure     pass      7 of 7
equiv         pass      6 of 6, with ``scan_en`` at 0
coverage      pass      3 of 3
crossings     pass      3 of 3; the shift mode was not searched
placement     pass      3 of 3
lvs           pass      11 of 11; the SRAMs are black boxes
drc           pass      3 of 3; the kit's extra rules and density not run
grid          pass      7 of 7
bench         pass      15 of 15
antenna       pass      1 of 1
electrical    pass      19 of 19
parasitics    pass      3 of 3
corners       pass      12 of 12
slack         fail      35 of 36 (below)
macros        pass      11 of 11
power         pass      3 of 3; glitches left out
exceptions    pass      3 of 3
constrained   pass      19 of 19
clocks        pass      13 of 13
sdc           pass      20 of 20
ir            pass      2 of 2, fed at the 328 strap crossings of each rail
rtl           pass      7 of 7; 1,376 of 81,901 compare points on random runs
gatesim       not run   stopped
mutants       not run   stopped (CI's lane on fabe782: 2 of 2 passed)
routing       not run   stopped
goals         not run   stopped
============  ========  ==========================================================

The one failing item reads:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.8866 ns (at least 0),
   u_subdiv.s1_grant[7]$_DFF_PN0_/Q to u_subdiv.s2_side[26]$_DFF_PN0_/D;
   546 of 54231 endpoints miss, by 225.2 ns in all

It is the issue stage's record read followed by a store read, one of the
three misses of R14c that the RTL of fabe782 removes.
