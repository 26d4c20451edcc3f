.. ============================================================================
.. integration.rst: Narberth-GCE integration notes
.. ============================================================================

==============================
Narberth-GCE integration notes
==============================

1 Block
=======

``gce`` is delivered as one hard block of 3,107.52 x 2,071.44 um
(6.437 mm2, R24) in IHP SG13G2, with 18 SRAM macros inside it, clocked at
133 MHz. It uses the signal layers Metal1 to Metal5 and TopMetal1 for its
supply straps, and leaves TopMetal2 and TopVia2 to the SoC. The core lies
10.08 um inside the die in x and 11.34 um in y. Both revisions, the base
``gce`` and the changed ``gce_eco`` (section 9), have the same outline,
pins, supply straps and ports, so one can replace the other in the SoC's
floorplan.

Function, ports and registers are specified in Narberth-GCE ports and
registers, and timing, resets and modes in the Narberth-GCE design
specification. This document gives what the SoC needs around them. Each
figure names the run that gave it. R24 is the routed layout of the base
revision and S20 the sign-off run on it, which ended with SIGNOFF PASS. The
layout figures were read from the views, clock reports, floorplan record
and scan chain list of R24, and the power and drop figures from the report
of S20. The changed revision's layout is E7, and S21 the sign-off run on
it, which was stopped unfinished, so the changed revision is not yet
signed off on E7 (section 9). The last release, 1.1 (commit bb1dadc), has the
layouts R17 and E4, whose figures stand in the notes of that commit.

2 Views
=======

``make views`` writes the views of the base revision into
``build/views/gce``, and ``make views_eco`` those of the changed revision
from the routed layout of its ECO into ``build/views/gce_eco``. The views
are listed in the following table.

=========================  ============================================================
File                       Content
=========================  ============================================================
``gce.gds``                layout with the cells and macros, top cell ``gce``
``gce.lef``                abstract with the outline, pins and obstructions on Metal1
                           to Metal5, and on TopMetal1 over the supply straps
``gce.v``                  routed netlist
``gce_func.sdc``           functional mode constraints, written by the block's timing
``gce_shift.sdc``          scan shift mode constraints
``gce_slow.lib``           timing model, slow corner (1.08 V, 125 C)
``gce_typ.lib``            timing model, typical corner (1.20 V, 25 C)
``gce_fast.lib``           timing model, fast corner (1.32 V, -40 C)
``gce_slow.spef``          parasitics, slow corner (maximum RC)
``gce_typ.spef``           parasitics, nominal RC
``gce_fast.spef``          parasitics, fast corner (minimum RC)
=========================  ============================================================

Each timing model is written in a session with its corner alone, from the
functional constraints without their driving cell, so that the SoC counts
only its own drivers at the block's inputs. The models contain the block's
clock tree, so every arc counts from the ``clk`` pin.

The abstract is an estimate, since it replaces the routing by merged
obstructions. The slow and fast SPEF files are estimates too. They are the
nominal extraction with every capacitance 12% up and down, which the
layout took for the RC corners that sign-off extracts on its own, and the
slow and fast models rest on them. The fast models of the SRAMs are given
at -55 C, while the cells are at -40 C. Every SRAM has slow, typical and
fast models, so no view rests on a typical-only model.

3 Pins
======

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep that touches
the die edge, at a pitch of at least 0.84 um. The pin groups are given in the
following table, with their positions along the edge from the southwest
corner of the die (R24).

=========================================  ======  =========  ==================
Pins                                       Edge    Layer      Position (um)
=========================================  ======  =========  ==================
``src_tdata``, ``src_tvalid``,             west    Metal3     y 1,036 to 1,857
``src_tlast``, ``src_tready``
``clk``                                    west    Metal3     y 176.0
``rst_n``, ``ctl_rst_n``, ``ctl_phase``,   west    Metal3     y 231 to 234
``irq``
``axil_*``                                 west    Metal3     y 12 to 320
``pt_tdata``, ``pt_tvalid``,               east    Metal3     y 219 to 368
``pt_tlast``, ``pt_tready``
``scan_in``, ``scan_out``, ``scan_en``,    south   Metal2     x 321 to 1,553
``scan_mode``
``VDD``, ``VSS``                           area    TopMetal1  41 straps each
=========================================  ======  =========  ==================

The source stream enters in the upper half of the west edge, next to the
vertex buffer in the northwest corner. The control bus, clock and resets
are within 320 um of the southwest corner, and the point stream leaves on
the east edge below the bank field. ``make views`` checks every signal pin
of the abstract against these edges.

4 Clocks
========

4.1 Clock entry
---------------

The clock enters at ``clk`` on the west edge, 176 um above the southwest
corner. The tree inside the block reaches 26,998 flip-flops and the 18 SRAM
clock pins, and the control clock ``ctl_clk`` branches off it through one
clock gate. Its insertion delay from the ``clk`` pin, at each corner, is
given in the following table (R24, ``make clock_report`` with the typical
corner added).

==========  ============  =============  =========  ===================
Corner      Mean (ns)     Latest (ns)    Skew (ns)  Port registers (ns)
==========  ============  =============  =========  ===================
slow        2.278         2.411          0.269      2.170
typical     1.500         1.592          0.192      1.429
fast        1.044         1.125          0.160      0.995
==========  ============  =============  =========  ===================

The limits are 3.0 ns of insertion delay and 0.6 ns of skew at the slow and
fast corners, macro clock pins included. The last column is the mean
arrival at the 175 ``clk`` registers on port paths, which lie within
0.07 ns of it at every corner. The SoC's tree should take the ``clk`` pin
as a sink with the mean of the table as its insertion delay, so that the
SoC's registers and the block's are balanced.

4.2 Control clock and ctl_phase
-------------------------------

The SoC divides the memory clock by two for the control bus and gives the
block the phase of that division on ``ctl_phase``. The input is high in
the ``clk`` cycle before each control clock edge and drives the enable of
the block's control clock gate directly. ``ctl_clk`` is therefore a
generated clock of ``clk`` with edges 1, 2 and 5, and every path between
the two domains is timed in one 7.5 ns cycle.

``ctl_phase`` is a ``clk`` input with a budget of 3.75 ns. At the block's
``clk`` pin its window is given in the following table, from the timing
models at 0.1 ns transitions on both pins (R24, ``make views``). A positive
setup time is before the edge and a positive hold time after it.

==========  ==========  =========
Corner      Setup (ns)  Hold (ns)
==========  ==========  =========
slow        -0.353      0.648
typical     -0.339      0.531
fast        -0.316      0.436
==========  ==========  =========

``ctl_phase`` must change only between the hold time after one ``clk``
edge at the pin and the setup time before the next. The timing models have
one clock pin, so the AXI4-Lite ports and ``irq`` are characterized against
every ``clk`` edge, although the block's own constraints give them the
15 ns control cycle. A top that times them against the models therefore
reads setup over one 7.5 ns cycle, unless it reads the constraints of
section 5.3.

5 Port timing
=============

5.1 Budgets
-----------

Budgets count from the mean clock arrival at the block's registers, and
every minimum delay is 0 ns. Every port is driven by ``sg13g2_buf_4`` and
loaded with 20 fF in the block's constraints. The budgets of the
functional mode are given in the following table.

==========================================  =========  ==========  ===========
Ports                                       Clock      Input (ns)  Output (ns)
==========================================  =========  ==========  ===========
source stream (``src_*``)                   clk        3.75        3.75
point stream (``pt_*``)                     clk        3.4         3.4
``ctl_phase``, ``rst_n``                    clk        3.75
``scan_in``, ``scan_out``                   clk        3.75        3.75
AXI4-Lite (``axil_*``), ``ctl_rst_n``       ctl_clk    6.0         6.0
``irq``                                     ctl_clk                6.0
==========================================  =========  ==========  ===========

In shift mode the period of ``clk`` is 40 ns, and every port that switches
is timed on it with 10 ns for inputs and outputs. ``scan_mode`` and
``scan_en`` are held by case analysis in both modes and have no budget, and
in shift mode both resets are held high.

5.2 Timing models
-----------------

The worst setup, hold and clock-to-output times of each group are given in
the following table, at the ``clk`` pin and with 0.1 ns transitions on the
clock and data pins. Clock-to-output is given as its early and late values
at a load of the output pin's capacitance in the model plus the 20 fF of
section 5.1. That capacitance is the block's wire to the pin and the first
load index of the pin's tables. It reaches 0.130 pF at the slow corner
(``irq``), so a load of 20 fF alone would lie below the tables. Every figure is read inside the tables by bilinear
interpolation, with ``scripts/port_times.py --views build/views/gce`` on the
models of R24 (``make views``).

=============================  ===============  ===============  ===============
Ports                          slow (ns)        typical (ns)     fast (ns)
=============================  ===============  ===============  ===============
``src_*`` inputs, setup/hold   0.639 / 1.651    0.286 / 1.127    0.114 / 0.820
``pt_tready``, setup/hold      1.204 / 1.147    0.579 / 0.856    0.244 / 0.663
``axil_*`` inputs, setup/hold  -0.190 / 1.609   -0.225 / 1.094   -0.223 / 0.790
``rst_n``, setup/hold          -0.890 / 1.297   -0.655 / 0.905   -0.497 / 0.676
``ctl_rst_n``, setup/hold      -1.056 / 1.450   -0.752 / 0.995   -0.560 / 0.728
``scan_in``, setup/hold        -0.065 / 1.650   -0.191 / 1.120   -0.241 / 0.796
``src_tready``                 2.842 to 2.857   1.871 to 1.880   1.308 to 1.313
``pt_*`` outputs               2.670 to 3.201   1.770 to 2.081   1.241 to 1.429
``axil_*`` outputs             2.662 to 3.214   1.754 to 2.070   1.224 to 1.403
``irq``                        2.901 to 2.942   1.885 to 1.913   1.299 to 1.312
``scan_out``                   2.798 to 4.411   1.842 to 2.797   1.284 to 1.859
=============================  ===============  ===============  ===============

The 0.1 ns transitions lie inside the index ranges of the setup and hold
tables too, which run from 0 to about 2.5 ns on both pins. Inputs that
reach no register have no arcs in the models (``axil_araddr[1:0]``,
``axil_awaddr[1:0]`` and ``src_tdata[63:49]``).

The hold times are large because they include the block's insertion delay.
A top whose tree meets the ``clk`` pin earlier by the mean of section 4.1
sees them shrink by that mean.

5.3 Control bus at the top
--------------------------

A top that reads the timing models times the AXI4-Lite ports, ``ctl_rst_n``
and ``irq`` over one 7.5 ns ``clk`` cycle, because the models have one clock
pin. ``constraints/gce_top_control.sdc`` gives these paths the 15 ns control
cycle back. The SoC sets ``gce_inst`` in it to the path of its ``gce``
instance and reads it after its functional constraints. Its exceptions are
given in the following table, in cycles of ``clk`` at the instance.

================================================  ======================  =====  ====
Paths                                             Cycles counted at       Setup  Hold
================================================  ======================  =====  ====
to ``axil_*`` inputs and ``ctl_rst_n``            capture (``-end``)      2      1
from ``clk`` through ``axil_*`` outputs, ``irq``  launch (``-start``)     2      1
================================================  ======================  =====  ====

The exceptions are valid because these ports reach only ``ctl_clk``
registers inside the block, on their rising edges, and ``ctl_clk`` rises
only on the ``clk`` edges that follow a cycle with ``ctl_phase`` high. A
transfer launched on one of these edges is therefore captured on the next,
two ``clk`` cycles later, and its hold check stays on the launch edge, as in
the block's constraints. ``ctl_rst_n`` is sampled only by the first stage
of its synchronizer, a ``ctl_clk`` register, so it takes the same
exceptions. A top that drives it from an asynchronous source may set a
false path to it instead, because the block synchronizes it (section 6).
``ctl_phase`` and ``rst_n`` are sampled on every ``clk`` edge and stay
single-cycle paths.

The top must drive ``ctl_phase`` high in the ``clk`` cycle before each
rising edge of its control clock, so that ``ctl_clk`` rises on the same
``clk`` edges. Its control bus registers must launch and capture only on
those edges, on the divided clock or on ``clk`` with the phase as enable.
With the opposite phase the block captures one ``clk`` cycle after the top
launches, and the exceptions would hide that. In scan shift every clock
gate is open and the control registers take every ``clk`` edge, so the file
must not be read with the shift mode constraints.

6 Resets
========

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain.
Both are active low and may be asserted and released at any time, and
each passes a two-stage synchronizer on its own clock, for assertion and
release alike. The clock of the domain must run throughout. The sequence
in each domain is as follows.

1. Two synchronizer stages sample the reset pin.
2. One cycle later the domain is blocked. Its ports make no transfer
   after the block edge, its macros are disabled and the other domain
   ignores the strobes that it sends after the block edge.
3. One cycle after that, every flip-flop of the domain is cleared.
4. On release the clear ends first and the block one cycle later.

The minimum reset lengths are given in the following table.

=============  ============================
Reset          Minimum length
=============  ============================
``rst_n``      6 ``clk`` cycles (45 ns)
``ctl_rst_n``  6 ``ctl_clk`` cycles (90 ns)
=============  ============================

A core reset alone keeps the control domain running, and writes to CTRL,
COMMIT and GRID_DATA get SLVERR while the core is blocked
(STATUS.CORE_RESET reads 1). A control reset alone keeps the core running
with its committed coefficient sets, and a commit or grid word answered
OKAY before it still takes effect. The grid banks keep their contents
through either reset. What each reset clears is given in the Narberth-GCE
design specification, section 3.2. In scan mode (``scan_mode`` = 1) the
reset pins reach the flip-flop clears directly and the synchronizers are
bypassed.

7 Scan
======

Every flip-flop is a scan flip-flop. The 16 chains run from ``scan_in[i]``
to ``scan_out[i]`` and hold 1,688 flip-flops each in chains 0 to 5 and
1,687 in chains 6 to 15 (R24). Each chain is stitched by location and
enters through a buffer at its pin. The test modes are given in the
following table.

=======  =============  ===========  ============  ============================
Mode     ``scan_mode``  ``scan_en``  ``clk``       Resets
=======  =============  ===========  ============  ============================
shift    1              1            up to 25 MHz  both held high
capture  0              0            133 MHz       timed as in functional mode
=======  =============  ===========  ============  ============================

While ``scan_en`` is high every clock gate is open, so the control domain
shifts on ``clk`` and the chains need no lockup latch, and every SRAM is
disabled. ``scan_out`` comes straight from the last flip-flop of its
chain. The SRAMs are not on the chains, and the wrappers tie their
built-in test inputs off. R24's ``make scan_shift`` passes a
pattern through all 16 chains of the routed netlist, and a copy with
broken chains fails in exactly those chains.

8 Power
=======

8.1 Supply pins and feed
------------------------

The block has one supply, ``VDD`` and ``VSS``, at 1.20 V nominal. Its
supply pins are its vertical TopMetal1 straps, 2.2 um wide, from
y = 11.12 um to y = 2,060.32 um. The straps of one net are 75.6 um apart,
and the two nets alternate 37.8 um apart. The first and last straps are
given in the following table (R24).

=====  ======  ==================  =================
Net    Straps  First strap x (um)  Last strap x (um)
=====  ======  ==================  =================
VDD    41      61.48               3,085.48
VSS    41      23.68               3,047.68
=====  ======  ==================  =================

The block assumes that the SoC crosses these straps with horizontal
TopMetal2 straps, one VDD and one VSS strap every 250 um, and joins each
to the TopMetal1 straps of its net with TopVia2 where they cross. The IR
drop of the block was judged in S20 with the grid fed only at those
crossings, 328 a net in eight rows from y = 136 um, at the SoC's strap
pitch. A SoC grid with fewer or narrower straps over the block must be
checked again.

8.2 Current and IR drop
-----------------------

The power on the testbench's sustained workload is 85.33 mW at the typical
corner (S20). The limit of the static IR drop is 3% of the supply on each
rail (36 mV at 1.20 V), from the TopVia2 crossings to any cell or macro,
and S20 passed it on both rails. The current at the nominal 1.20 V and the
static drop of each rail are given in the following table (S20).

=====  ============  ==========  =========
Rail   Current (mA)  Drop (%)    Drop (mV)
=====  ============  ==========  =========
VDD    71.1          0.104       1.25
VSS    71.1          0.076       0.91
=====  ============  ==========  =========

The SoC's own drop, from its supply to the crossings, adds to the block's.
The SoC must therefore hold its grid's drop at the crossings to its chip
budget less the 3% that the block takes.

9 Changed revision
==================

``gce_eco`` has the same ports, pins, register map, supply and outline as
the base revision. It accepts a grid word while frames run, and stalls the
front of the pipeline for one cycle where a word meets a bank read. The
register responses are given in Narberth-GCE ports and registers, section
3.4, and the effect on running frames in the Narberth-GCE design
specification, section 11. Software that writes grid words only while
STATUS.WINDOW_OPEN is set sees the same responses from both revisions.

The change adds about 65 gates and two flip-flops (write pending and stall)
beside the bank channels, on an ungated clock leaf, by a script on the
routed base layout that leaves the macros, clock tree and power grid as
they are. The two flip-flops join existing scan chains, so the chain count
and the ports do not change. The views of ``gce_eco`` are written by the
same target from the layout of that script, which also checks that its
abstract keeps every pin of ``gce`` with the same shapes. On R24 the
change is ECO run E7, made from a committed netlist patch. It adds 85
cells and removes 1, moves none, and its routed netlist is proved equal
to the changed RTL. Its two flip-flops sit in scan chains 6 and 7, so
those chains and chains 0 to 5 hold 1,688 flip-flops, and chains 8 to 15
hold 1,687. Sign-off run S21 on E7 was stopped unfinished, with no verdict. Its clock
insertion is 2.412 ns and its skew 0.270 ns at the slow corner by the
clock report. The figures above, which name R24 and S20, are those of the
base revision.
