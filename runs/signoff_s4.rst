.. ============================================================================
.. signoff_s4.rst: sign-off run S4 on the layout of R11
.. ============================================================================

=====================================
Sign-off run S4 (R11, commit ed8c97b)
=====================================

S4 ran the whole sign-off command (``signoff run signoff/gce.toml -j 3
--record``) on the final database of R11, alone on the machine, both
modes, slow, typical and fast corners, with parasitics extracted by the
command. It started at 08:54 and was still running its routing check at
landing (3 h 45 min in); the routing, goals and record checks had not given
a verdict then, and are not judged here. Run S5 (``runs/signoff_s5.rst``)
ran the whole command to its end on the same layout. The groups that had ended are
given in the following table (times are seconds from the start).

==========  =============  ======  ===============================================
Check       Result         Time    Notes
==========  =============  ======  ===============================================
lock        pass           0
design      pass           3
size        pass           62
structure   pass           243     19 unread reserved inputs, listed
equiv       pass           1323    compared with scan_en = 0
bench       pass           2514
coverage    pass           2916
antenna     pass           3447
rtl         pass, row      4377    every own item passed; the stale pending row
            stale                  gce:rtl failed and was then removed
gatesim     pass           4790    22 of 22
placement   pass           5716
crossings   pass           5820
mutants     pass           5858
grid        pass           6054
power       pass           8516
lvs         pass           10367   11 of 11
electrical  pass           10732   no slew, load or fanout miss
parasitics  pass           10737
corners     pass           10748
slack       pass           10749   36 of 36: setup and hold met in both modes at
                                   every corner
drc         pass           11623   3 of 3
macros      pass           11623
ir          pass           13381
routing     not ended              running at landing
goals       not ended              die area 8.055 mm2 against 7 mm2 is pending
record      not ended              first run with --record
==========  =============  ======  ===============================================

Against S2 on R10, hold at the fast corner and the slew misses are gone
(runs/eco_r11.rst), and RTL, DRC, LVS and IR drop passed for the first
time. The RTL check took 73 min and about 24 GB in one process, which is
why it was killed beside the decks in S1 and S2.
