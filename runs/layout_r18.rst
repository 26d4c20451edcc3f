.. ============================================================================
.. layout_r18.rst: layout R18, hold repair at its cause
.. ============================================================================

====================================
Layout R18: hold repair at its cause
====================================

1 Aim
=====

R17 spent 29,220 hold buffers (224,510 um2, 6.5% of its standard-cell
area, and 2.311 mW on the workload) on 6,269 chains, of which 148 were
needed at the flow's RC corners (``runs/hold_account_r17.rst``). The
account and the correlation with sign-off in that record give the causes:
the routed repair aimed 0.30 ns of hold on a nominal extraction, the flow
timed with a slower revision of the standard-cell Liberty than sign-off,
and the delay cells were barred. R18 removes those causes. The RTL, the
outline, the macros' places, the pins and the power grid are R17's; the
testbench and test cases are unchanged.

2 Changes
=========

* The layout times with the standard-cell Liberty that sign-off reads (the
  flow platform's copy, revision 0.1.3), in every stage, the route and
  clock checks and the hand-off views (``cell_liberty`` in
  ``flow/settings.tcl``). Synthesis keeps the kit's.
* The routed repair on its nominal extraction repairs setup and limits
  with its 0.45 ns setup margin, and no longer hold. The routed ECO stage
  repairs hold at the RC corners with a margin of 0.065 ns and setup with
  0.18 ns, from the measured correlation.
* The tree stage and the repair on global routes repair hold just below a
  margin of 0 (-0.001 ns), which pads no end that meets hold.
* The delay cells ``sg13g2_dlygate4sd*`` are allowed; the latches stay
  barred.
* The routed stages and checks read their SPEF before the constraints, as
  sign-off does, so that the port budgets count from the same reference
  register (``read_rc`` in ``flow/settings.tcl``).
* The tree builder's skew bound is 0.22 ns (``tools/``), chosen between
  three builds, in section 3.
* A routed ECO round with a wiring fault stays open, and the next round
  moves an abutting load or the driver of a net with a ring of wire and
  routes it again.

3 Attempts
==========

Each attempt is a full build of ``make`` from the synthesized netlist
(about 13 minutes). The flow's slacks are at its RC corners; the sign-off
figures are from runs of some groups only (``--only``), named in the
table.

=======  ======================================  =======  ===========  ============  ==========================  ======================
Run      Change over the last                    Hold     Flow setup   Clock, slow:  Sign-off                    Outcome
                                                 buffers  / hold (ns)  insertion /
                                                                       skew (ns)
=======  ======================================  =======  ===========  ============  ==========================  ======================
R18a     platform Liberty, hold in the ECO       2,852    +0.208 /     n/a           n/a                         2 rings of wire on
         stage at 0.065 ns, none in the routed            +0.101                                                 Metal1 (route check
         repair, 0 ns before routing                                                                             fails)
R18b     delay cells allowed                     3,274    +0.189 /     2.372 /       +0.172 / +0.067 ns,         hold at sign-off
                                                          +0.096       0.393         83.279 mW (slack,           0.03 ns under the
                                                                                     electrical, power)          flow's, on ports
R18c     hold before routing without padding     2,818    +0.183 /     n/a           n/a                         kept
         (-0.001 ns)                                      +0.099
R18d     SPEF before the constraints; faulty     2,857    +0.183 /     2.485 /       +0.120 / +0.111 ns,         skew over 0.4 ns
         nets' cells moved                                +0.100       0.421         83.055 mW
R18e     tree skew bound 0.22 ns (R18f: 0.25)    2,036    +0.207 /     2.467 /       +0.192 / +0.109 ns,         kept as R18
                                                          +0.104       0.384         83.801 mW, 6 groups pass
R18f     tree skew bound 0.25 ns                 3,000    +0.183 /     2.641 /       n/a                         insertion over 2.5 ns
                                                          +0.099       0.420
=======  ======================================  =======  ===========  ============  ==========================  ======================

The hold buffer counts are those of the repairs' logs, or of the account
where it ran (R18b, R18d, R18e). R18a's rings: a NAND's output and the
input of the inverter that abuts it, and a NAND's own output pin; the ECO
stage then named the faulty nets after its repair had removed the wires
of 881 nets, so it moved 391 cells in one round. R18d names them before
the repair. At R18b, sign-off timed the ports' hold paths 0.07 ns worse
than the flow with the same SPEF and Liberty: the flow had read its
constraints before its SPEF, so they counted the port budgets from another
register. From R18d the flow's and sign-off's timers agree within 3 ps on
every hold endpoint with the same SPEF.

4 R18
=====

R18 is R18e, built by ``make`` at the commit that records it. The
sign-off figures are from a run of the size, placement, power, electrical,
slack and clocks groups on it (``signoff run signoff/gce.toml --only
slack,electrical,power,size,clocks,placement``, all six pass, 1,027 s). A
second run of fifteen groups on the same build (``-j 2 --only
structure,crossings,equiv,rtl,gatesim,corners,parasitics,sdc,constrained,exceptions,macros,grid,routing,antenna,ir``,
5,191 s) passed all fifteen, and the CI trial of e8083f3 passed the lock,
design, bench, coverage and mutation groups. The drc, lvs, goals and
record groups have not run on R18, and R18 has had no whole sign-off run.
The following table gives it beside R17.

==============================================  ================  ================
Figure                                          R17 (S13)         R18
==============================================  ================  ================
Hold buffers, all stages                        29,220            2,036
Hold buffers of the repairs on global routes    26,604            302
and on the routed layout
Hold buffer area (um2)                          224,510           17,415
Hold buffer power on the workload (mW)          2.311             0.212
Standard-cell area at sign-off (mm2)            3.443             3.213
Utilization at sign-off                         71.7%             68.1%
Power on the workload, typical corner (mW)      86.549            83.801
Setup / hold slack at sign-off (ns)             +0.228 / +0.137   +0.192 / +0.109
Clock insertion / skew, slow corner, flow (ns)  2.404 / 0.305     2.467 / 0.384
Clock skew at sign-off (ns)                     n/a               0.376
Gcell edges over their tracks                   0                 0
Router violations                               0                 0
Wiring faults                                   0                 0
==============================================  ================  ================

The global route left 20 gcell edges over their adjusted capacity, each
with free tracks (R17: 7), and no edge over its tracks.

The account of R18 by class (``make hold_account`` with the power table of
that run) is given in the following table, in the form of
``runs/hold_account_r17.rst``.

=============  =======  ======  ==========  ==========  ============  =================  =================  =================  ======
Class          Buffers  Chains  Area (um2)  Power (mW)  Skew fast     Hold fast, with    Hold fast,         Hold slow,         Chains
                                                        median / max  buffers            without            without            needed
=============  =======  ======  ==========  ==========  ============  =================  =================  =================  ======
scan shift     255      194     1,989       0.010       -0.024 /      +0.134 / +0.167    -0.046 / +0.106    +0.030 / +0.370    6
                                                        +0.105
macro input    403      209     5,296       0.077       -0.039 /      +0.120 / +0.357    -0.305 / +0.025    -0.705 / +0.344    98
                                                        +0.105
port           112      93      813         0.008       +0.048 /      +0.104 / +0.156    +0.052 / +0.091    +0.211 / +0.338    0
                                                        +0.122
ctl_clk        0        0       0           0           n/a           n/a                n/a                n/a                n/a
reset removal  0        0       0           0           n/a           n/a                n/a                n/a                n/a
clk            1,266    1,022   9,317       0.117       -0.022 /      +0.129 / +0.160    +0.010 / +0.109    +0.220 / +0.371    0
                                                        +0.068
all            2,036    1,518   17,415      0.212
=============  =======  ======  ==========  ==========  ============  =================  =================  =================  ======

The correlation of R18 with that run (``make correlate``) is given in the
following table: sign-off's slack less the flow's, in ns, over 81,891
endpoints.

================  ======  =====  =======  =================  =================  ===========  ===============
Variant           Corner  Check  Median   5% / 95%           Least / most       Worst, flow  Worst, sign-off
================  ======  =====  =======  =================  =================  ===========  ===============
platform+own      slow    setup  +0.0054  -0.0154 / +0.0464  -0.1130 / +0.1706  +0.2072      +0.1915
platform+own      slow    hold   -0.0038  -0.0311 / +0.0140  -0.0664 / +0.1726  +0.3129      +0.3078
platform+signoff  slow    setup  -0.0000  -0.0021 / +0.0014  -0.0033 / +0.1550  +0.1918      +0.1915
platform+signoff  slow    hold   -0.0001  -0.0012 / +0.0006  -0.0084 / +0.1774  +0.3092      +0.3078
platform+own      fast    setup  +0.0014  -0.0069 / +0.0146  -0.0367 / +0.0731  +2.5021      +2.5561
platform+own      fast    hold   -0.0010  -0.0098 / +0.0065  -0.0206 / +0.0728  +0.1015      +0.1087
platform+signoff  fast    setup  +0.0000  -0.0003 / +0.0004  -0.0011 / +0.0694  +2.4974      +2.5561
platform+signoff  fast    hold   -0.0000  -0.0010 / +0.0004  -0.0026 / +0.0692  +0.1010      +0.1087
================  ======  =====  =======  =================  =================  ===========  ===============

With the SPEF that sign-off extracts, the flow's timer now gives its slack
within 3 ps on every hold endpoint at the fast corner and within 3.3 ps on
every endpoint where sign-off reads less setup. What remains is the
extraction: the flow's reads setup up to 0.113 ns better than sign-off's
on some endpoints at the slow corner, within the ECO stage's setup margin.

5 What stays open
=================

* R18 has had no whole sign-off run, and no release run; release 1.2
  is open.
* The scan chains are stitched as before, by clock net before the tree,
  and not again after it by leaf. The account shows that their order was
  not the cause: the scan links' median skew was -0.008 ns on R17 and
  -0.024 ns on R18, and 6 of R18's 194 scan chains of buffers are needed.
  The shift paths are timed in the functional constraints with
  ``scan_en`` free; the shift mode's clock differs in period, which hold
  does not read, and its hold uncertainty is the same (0.05 ns). The
  reordering after the tree that the plan for release 1.2 names was
  not done.
* The SRAM inputs still need their buffers (98 chains): their hold times
  (up to 0.40 ns at the fast corner) are the cause, and the SRAM clock
  arrives 0.04 ns before the launching registers on the median chain, so
  an earlier SRAM clock would save little, and the skew that sign-off
  counts would grow. A delay cell now stands in most of these chains.
