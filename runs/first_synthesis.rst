.. ============================================================================
.. first_synthesis.rst: first synthesis of the complete RTL
.. ============================================================================

======================================
R01 and R02: first synthesis, by LANES
======================================

1 Result
========

The complete RTL (commit 3b07f90) was synthesized flat at the slow corner
with the real 7.5 ns clock, registers kept by name and polarity, and the
technology LEF for wire estimates. The cell counts came out three times
the plan, as the following table shows.

=====  ========  =====================  =========  ================  =======================
LANES  Cells     Cells without buffers  Registers  Area with macros  Estimated clock miss
=====  ========  =====================  =========  ================  =======================
4      326,317   300,550                35,570     5.574 mm2         0.78 ns
2      305,271   280,740                34,828     5.332 mm2         0.76 ns
1      294,651   270,497                34,456     5.211 mm2         0.72 ns
=====  ========  =====================  =========  ================  =======================

A synthesis that kept the hierarchy at one lane gave the size by unit:

=====================================  ========  ============
Unit                                   Cells     Planned
=====================================  ========  ============
Subdivision contexts (32)              130,008   28,000 (all of subdivision)
Reorder window                         57,286    3,000
Keystone                               28,909    12,000
Subdivision, issue and allocation      19,171
Chord test                             12,058    5,000
One bicubic lane                       10,719    11,000
=====================================  ========  ============

2 Cause
=======

Each context keeps its ten list entries (position, state and 32 bits of
corrected point) in a shift register that can insert at any place, so
every one of its 14,000 entry bits has a wide multiplexer in front of it.
The reorder window's 512 nine-bit links have several read and write ports.
Together these two are 187,000 cells against 31,000 planned.

3 Decision
==========

LANES is set to 1, which comes nearest the planned 100,000 cells and
leaves the lanes' 32,000 cells out. The context list is rebuilt with the
point data in slots that are written once and never move, and only the
small position and state fields shift. The reorder links are rebuilt
with one write port and one read port. The outline, placed timing and
sign-off wait for that change, since at 295,000 cells the die exceeds
7 mm2 and the sign-off run does not fit this machine.
