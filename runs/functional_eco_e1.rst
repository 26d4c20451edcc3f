.. ============================================================================
.. functional_eco_e1.rst: run E1, the functional ECO of gce_eco on R15
.. ============================================================================

==================================================
Run E1: the functional ECO of gce_eco on run R15
==================================================

1 Cause and method
==================

The changed revision ``gce_eco`` takes a grid word in mid-frame by stalling
read issue for one cycle. It was built as a functional ECO on the routed
and closed base database of run R15 (``11_eco.odb`` of the RTL of fabe782),
whose macro placement, clock tree and power grid stay frozen, with at most
150 cells added or moved.

The patched RTL was synthesized with the base's script, so that register
names match. The equivalence checker then compared the base's synthesized
netlist with the changed one, register by register, with the two new
registers cut into inputs of both, and listed 777 compare points that
differ. They are given in the following table.

==========================================  ======
Compare points                              Count
==========================================  ======
Bank macro inputs (address, enables)        176
Clock-gate enables of the front stages      53
  and of the 32 context lists
Subdivision registers (contexts, store,     436
  free count, issue stages)
Register block (GRID_DATA response and      93
  write, idle flag)
Keystone, radial and bicubic valid and      19
  fault registers
New registers (``stall_q``,                 2
  ``write_pending_q``)
==========================================  ======

The register block's points include the write response
(``u_regs.bresp_q[1]``, which drives ``axil_bresp[1]``). A random
simulation does not reach them, because they need the GRID_DATA address.

The patch (``scripts/eco_patch.py``) gives each changed point its new
function with as few cells as it can find, judged on random and biased
values of all registers and inputs:

* A rewire puts one two-input gate between a base net and some of its
  loads, with a new register's output as the other input. One gate on
  ``u_bicubic.valid[0]`` (the bank read) mends the 176 bank pins and the
  gw_ready path, and one on the age matrix's pick net mends most context
  records at once.
* A hold multiplexer at a valid register's D pin repeats its value while
  ``stall`` is set.
* A term that the change drops is tied off where it is read (the window
  terms of the GRID_DATA error, one tie cell).
* Points left over get the changed netlist's cone, cut at base nets of the
  same value.

The values miss conditions that are rare at random, such as one register
address or no context open. Each candidate patch is therefore proved by the
equivalence checker against the changed netlist, register by register, and
each refutation leaves a trace whose states join the values of the next
round. A rewire never moves a scan or reset pin, nor a load (a hold
buffer of a chain, say) that leads only to scan pins or only to points that
the change keeps.

``flow/functional_eco.tcl`` then applies the patch to the routed database:
new cells start at the mean of their placed neighbours, the two flops join
the nearest ungated clock leaf with room under eight sinks and go into the
two shortest scan chains (13 and 14, of 1,668 flops), ahead of each chain's
nearest flop. Base cells are LOCKED around detailed placement and placed
again after it. Only the nets whose pins changed lose their wires and are
routed incrementally. The layout is extracted and timed at the base's RC
corners (capacitance 12% up at the slow and 12% down at the fast corner),
and repaired with every base cell and net set dont_touch, with the base's
margins of 0.10 ns and 10%. Fill cells are put back under their names
wherever no new cell stands.

2 Patch
=======

The last run of ``make eco_layout`` (ECO_BASE at a copy of R15's routed
folder, with 17 traces kept from earlier runs) proved the patch on the
base's synthesized netlist in round 6 and on the routed netlist in round 1.
The layout stage was then run again on that patch by hand, after the two
fixes to its placement of fill and to its locking (commits ceb0751 and
b340309). The routed patch is given in the following table.

==================================================  =====  ==================
Edit                                                Count  Cells
==================================================  =====  ==================
Rewires through one gate (``stall`` or              49     34 nor2b, 14 or2,
``write_pending`` with a base net, one tie-off)            1 tielo
Hold multiplexers at valid registers                19     19 mux2
Cones of the two new registers' inputs              2      and3, nor3
New registers (scan flops)                          2      2 sdfrbpq
Pins moved onto new nets                            85
Gates left without a load and removed               1
==================================================  =====  ==================

The proof of the patched routed netlist against the changed netlist ended
with ``EQUIVALENT (exit 0): the Lean checker accepted the certificate of
mode strict, register by register``.

3 Layout
========

``flow/functional_eco.tcl`` ran in about two minutes at four threads. The two
flops went onto the ungated leaf ``clknet_leaf_245_clk`` (79 um from its
driver), and into chains 13 and 14. Before its repair, the patched layout
missed setup by 4.6 ns, because ``stall`` fans out to 40 new gates and
``write_pending`` to 30 across the front stages, with no buffer. The
repair, with every base cell and net dont_touch, buffered those nets and
sized four new gates. The figures are given in the following table, at
the RC corners of the base's last stage.

==============================  ==========  ===============  ==========
Figure                          Base (R15)  Patched, before  After
                                            repair           repair
==============================  ==========  ===============  ==========
Setup slack (ns)                +0.172      -4.604           +0.081
Setup TNS (ns)                  0           -466.7           0
Hold slack (ns)                 +0.111      +0.111           +0.111
Slew, load or fanout misses     0           3 slew, 4        0
                                            fanout, 4 load
Router violations               0           0                0
Utilization                     75%         75%              75%
==============================  ==========  ===============  ==========

The cell count against the base DEF (``make eco_cells``) gave:

.. code-block:: text

   eco_cells: added 91, removed 1, moved 3, resized 0
   eco_cells: added by master: sg13g2_and3_2 1, sg13g2_buf_1 10, sg13g2_buf_16 1,
     sg13g2_buf_2 6, sg13g2_buf_4 1, sg13g2_buf_8 1, sg13g2_mux2_1 19,
     sg13g2_nor2b_1 32, sg13g2_nor2b_2 2, sg13g2_nor3_1 1, sg13g2_or2_1 14,
     sg13g2_sdfrbpq_1 2, sg13g2_tielo 1
   eco_cells: fill cells taken out 359, put in 66 (not counted)
   PASS eco_cells: 95 cells added, removed, moved or resized, within 150

The 91 added cells are the 72 of the patch and 19 of the repair (16
buffers and three hold buffers). Its bad case, 151 cells of a small DEF
moved by one site, fails as it must (``make eco_cells_bad``).

4 Checks
========

Every check of ``make eco_checks`` passed on the changed database:

================================  ====================================================
Check                             Result
================================  ====================================================
Equivalence with the changed RTL  proved (``EQUIVALENT (exit 0)``, mode replace, from
                                  the 8-cycle reset), in 45 s at four threads
Scan shift                        16 of 16 chains pass, 1,668 to 1,669 flops
Four-state reset                  RTL and netlist pass
Routed database check             12 of 12 pass, setup +0.081 ns, hold +0.111 ns
Clock report                      slow and fast pass
Floorplan and scan check          pass (``--routed``), 16 chains of 1,668 to 1,669
                                  flops, none broken
================================  ====================================================

The sign-off command was run on the slack and electrical groups alone
(``signoff run signoff/gce_eco.toml --only slack,electrical``), with its
own extraction:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 606 s
   PASS  slack        36 of 36 items passed, 608 s
   figures: period_ns=7.5 setup_slack_ns=0.21257 hold_slack_ns=0.12975

5 What failed or went unchecked
===============================

* An earlier run of the stage broke scan chain 5 after 1,285 flops: a
  rewire of ``u_subdiv.iss_valid`` had moved the input of the hold buffer
  on the chain behind it, so the shift data passed the new gate. Scan shift
  and the floorplan check both caught it, and rewires now leave every buffer
  that leads to a scan pin on its old net.
* Three base cells moved by a few sites in one row (``rebuffer11113``,
  ``rebuffer3867`` and ``u_subdiv.g_ctx[19].u_record.source_start_q[32]``),
  although the base was locked around detailed placement. The timing
  repair moves them when it places its buffers. With the base locked
  through the repair as well, no base cell moved (93 added, 1 removed), but
  the repair could then only buffer the stall net, and the enable of bank
  13 missed setup by 0.122 ns (``u_bicubic.stall_q`` through the bank read
  gate to ``u_bank_13.u_macro/A_MEN``). The stage keeps the repair
  unlocked. The three cells count in the 95 and stand under the
  ``[frozen]`` exceptions with the removed gate.
* The proof rounds are slow to converge where a difference needs rare
  values: the first run of the loop took 11 rounds at the synthesized level,
  and rounds take about 3.5 minutes there.
* The floorplan check leaves out the utilization and the density windows
  on a routed database, because both are placement targets.
* The whole sign-off run of ``signoff/gce_eco.toml`` was not made here. Its
  bench reads the test cases from ``tests/cases`` at the project's root,
  where the changed revision's two cases (``eco_words``, ``eco_resets``) are
  not generated, and its design JSON names twelve runs, leaving out
  ``window_full`` and ``reset_ctl``, because sign-off takes twelve at most.

6 Run E2 on R16
===============

E2 ran the same ECO on the routed database of R16 (``make eco_layout`` at
commit 710d29b, with the stage script of 97aca71, that is without the fill
and antenna lock changes that E1 was run with), in the main build. Traces
from E1 were copied into its trace folder. The patch was proved at the
synthesized level in the first round and on R16's routed netlist in the
second. It has 72 cells and 2 registers, moves 86 pins and removes one gate
(``_141213_``). The whole stage took 13 min 53 s. Its figures are given in
the following table, at the RC corners of R16's last stage.

==============================  ==========  ===============  ==========
Figure                          Base (R16)  Patched, before  After
                                            repair           repair
==============================  ==========  ===============  ==========
Setup slack (ns)                +0.106      -5.142           +0.029
Setup TNS (ns)                  0           -586.3           0
Hold slack (ns)                 +0.114      +0.114           +0.114
Router violations               0           0                0
Utilization                     70%         70%              70%
==============================  ==========  ===============  ==========

The two flops went onto the ungated leaf ``clknet_leaf_353_clk`` (42 and
44 um from its driver), and into chains 13 and 14. The cell count against
the base DEF gave:

.. code-block:: text

   eco_cells: added 119, removed 1, moved 0, resized 0
   eco_cells: fill cells taken out 455, put in 81 (not counted)
   PASS eco_cells: 120 cells added, removed, moved or resized, within 150

The repair on R16 added 45 buffers and inverters to the 74 cells of the
patch, against 19 on R15. No base cell moved, so the frozen list of
``signoff/gce_eco.toml`` names only the swept gate and the two new flops
(``--only frozen``: 8 of 8). Every check of ``make eco_checks`` passed:
the equivalence proof, scan shift through 16 chains of 1,668 and 1,669
flops, the four-state reset run on the RTL and the netlist, the routed
database check (12 of 12, setup +0.029 ns, hold +0.114 ns), the clock
report (insertion 2.552 / 1.159 ns, skew 0.393 / 0.201 ns, slow / fast)
and the floorplan and scan check on the routed database.

The bench of the whole sign-off run now reads the changed revision's cases
from ``build/eco/src/tests/cases`` through the bench define
``GCE_TB_ECO_CASES`` (commit ce813cc), and the patched testbench sets the
lane count only where ``GCE_TB_LANES`` is defined, since sign-off refuses a
bench that overrides the design's parameters (commit 4896fc5). The sign-off
bench keeps twelve runs, the most it takes, so ``window_full`` and
``reset_ctl`` run only in ``make sim_eco`` (16 runs, all pass).

7 Run E3 on R17
===============

E3 ran the same ECO on the routed database of R17 (``make eco_layout`` and
``make eco_checks`` at commit 10c2e24, whose stage script also routes again
any net that the wiring check names), in R17's build. The build started
with no traces, and the patch was refuted at the synthesized level in the
first five rounds; the 23 traces of E2 were copied into the trace folder
during the fifth, and the sixth round was proved. On R17's routed netlist
the first round was proved. The patch has 63 cells and 2 registers, moves
74 pins and removes the same gate (``_141213_``). The whole stage took
25 min 16 s. Its figures are given in the following table, at the RC
corners of R17's last stage.

==============================  ==========  ===============  ==========
Figure                          Base (R17)  Patched, before  After
                                            repair           repair
==============================  ==========  ===============  ==========
Setup slack (ns)                +0.106      -4.411           +0.106
Setup TNS (ns)                  0           -416.1           0
Hold slack (ns)                 +0.115      +0.114           +0.114
Router violations               0           0                0
Wiring faults                   0           0                0
Utilization                     72%         72%              72%
==============================  ==========  ===============  ==========

The two flops went onto the ungated leaf ``clknet_leaf_600_clk`` (55 and
57 um from its driver), and into chains 13 and 14. The cell count against
the base DEF gave:

.. code-block:: text

   eco_cells: added 86, removed 1, moved 0, resized 0
   eco_cells: fill cells taken out 340, put in 61 (not counted)
   PASS eco_cells: 87 cells added, removed, moved or resized, within 150

The repair added 21 buffers to the 65 cells of the patch, against 45 on
R16. No base cell moved, and the swept gate and the two new flops have the
names that the frozen list of ``signoff/gce_eco.toml`` gives. Every check
of ``make eco_checks`` passed: the cell count and its broken copy, the
equivalence proof, scan shift through 16 chains of 1,668 and 1,669 flops,
the four-state reset run on the RTL and the netlist, the routed database
check (12 of 12, setup +0.106 ns, hold +0.114 ns, no wiring fault), the
clock report (insertion 2.406 / 1.097 ns, skew 0.306 / 0.143 ns, slow /
fast) and the floorplan and scan check on the routed database.
