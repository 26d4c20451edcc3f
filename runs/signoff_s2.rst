.. ============================================================================
.. signoff_s2.rst: sign-off runs S1 and S2 on the routed layout
.. ============================================================================

=====================================
Sign-off runs S1 and S2 (R09, R10)
=====================================

1 Runs
======

S1 ran the whole sign-off command on the layout of R09 and S2 on that of
R10 (commit e6c60ce, testbench of commit 8cfa4a2), both modes, with the
slow, typical and fast corners and parasitics extracted by the command.
Both whole runs were ended by the machine's out-of-memory killer while the
DRC and LVS decks, the timing sessions and the RTL reader ran side by side
(the RTL reader alone took 16 GB). The groups that had finished are kept,
and the rest of S2 was run again in smaller runs, as the following table
gives. ``make signoff`` now runs three checks at a time.

=========  ===========================================  ===================
Part       Groups                                       Output folder
=========  ===========================================  ===================
S2         every group; ended after ``grid``            ``signoff/full2``
S2-timing  timing                                       ``signoff/s2-timing``
S2-decks   drc, lvs                                     ``signoff/s2-decks``
=========  ===========================================  ===================

2 Results
=========

The results of S2 are given in the following table.

=============  ==========  ==================================================
Check          Result      Figures and notes
=============  ==========  ==================================================
lock           pass
design         pass
size           pass
bench          pass        11 runs, 52 s in all (over the 40 s guidance)
structure      pass        19 unread reserved inputs listed with reasons
coverage       pass        99.87% of lines, 99.81% of branches
antenna        pass
rtl            error       the RTL reader was killed for memory (16 GB)
equiv          pass        routed netlist equal to the synthesized one
gatesim        pass        22 of 22, synthesized and final netlists
placement      pass
crossings      pass        reset synchronizers in both domains
mutants        pass        28 of 30 and 17 of 20
power          pass        96.2 mW on the workload (internal 67.0, switching
                           29.2, leakage 0.07; clock cells 35.5, flip-flops
                           39.0, macros 2.9)
grid           pass
corners        pass        slow, typical and fast; max and min RC from the
                           nominal rules at 1.12 and 0.88 of capacitance
parasitics     pass
slack          fail        setup met everywhere (worst +0.143 ns, func,
                           slow); hold -0.098 ns at the fast corner on 201
                           endpoints in func and 185 in shift, all scan data
                           inputs
electrical     fail        8 pins over the slew limit at the slow corner
                           (worst 3.10 ns against 2.51 ns), 1 at typical
clocks, sdc,   not ended   still running at landing
constrained,
exceptions
drc, lvs       not ended   still running at landing
routing,       not run     the whole run was killed before them
macros, ir,
goals, record
=============  ==========  ==================================================

The own checks of the project on R10 passed, with the two items under
their pending rows: the scan shift run through all 16 chains (a broken copy
fails in exactly the broken chains), the four-state reset run on the RTL
and the routed netlist, the routed database check, the floorplan check
(outline and three channel entry windows pending) and the clock report
(insertion delay pending at 3.205 ns).

3 Diagnosis
===========

Against S1, the wider repair margins of R10 cleared setup (from -0.37 ns on
the bank reads to +0.143 ns) and hold at the bank inputs. Hold now misses on
scan data inputs at the fast corner with minimum RC, where the flow, on its
nominal extraction, had +0.074 ns. The next step is a hold margin for the
scan paths of about 0.15 ns more in the routed repair, or a scripted ECO on
the routed database with sign-off's own parasitics. The slew misses are on
a few long nets that the repair left at a limit in the flow.

At landing the DRC runs of S2-decks had written the reports of the main
and back-end rules, which hold no marker; the command's verdict, the well
rules and LVS had not ended, so DRC and LVS are not judged here.

The early sign-off run on the placed DEF of R10 passed (constraints, SDC,
timed endpoints 190,560, ten exceptions). The RTL check, DRC, LVS, IR drop,
routing and the goals were not judged in this pass; they are open.
