# Narberth-GCE

Narberth-GCE (`gce`) is the geometric correction engine of a laser-template
projector controller, in IHP SG13G2 at 133 MHz with 18 SRAM macros. It takes
a frame's display list as source vertices on a 64-bit AXI4-Stream, corrects
every point through a keystone transform, a radial pre-distortion and a
bicubic offset grid, subdivides drawn segments until each corrected midpoint
lies within a programmed tolerance of its chord, and sends the corrected
galvo points out in path order on a second 64-bit AXI4-Stream. Registers and
grid loads use AXI4-Lite at half the core clock.

![Routed layout: cell density and macros](doc/layout_routed.png)

## Status

**Main builds layout R24 and its ECO E7; `gce` is signed off on R24, and
`gce_eco` is not yet signed off on E7; main is not a release.** Sign-off
run S20 gave **SIGNOFF PASS** for `gce` on R24 (29 groups, 11,711 s) with
an empty `signoff/pending` (`runs/signoff_s20.rst`). S21, the run of
`gce_eco` on E7, was stopped unfinished after 7,100 s with 20 groups
passed, so it gave no verdict, and its cells below say "S21 not
ended". No release run in a clean
clone has been made of main, so release 1.1 (commit bb1dadc, layouts R17
and E4, release runs S15 and S16, `runs/release_1_1.rst`) stays the last
release, and release 1.0 (commit c930de9, R16) the one before. The figures
of this README are those of the sources of commit 7c51ecf (RTL of
0ae3b5a, layout flow of 2d467ac, netlist patches of 7c51ecf): the layouts
R24 and E7 that `make` and `make eco_layout` build from them, S20 and
the records named.

The engine corrects LANES/4 points per cycle at one, two and four lanes on
segments of 1 to 30 tests, with the source offering a beat in every cycle
and `pt_tready` high: 250, 500 and 992.5 to 1,000.0 corrections per 1,000
cycles in the testbench's lane rate run (`runs/reorder_write_queue.rst`,
run again on the RTL of 0ae3b5a with the same rates, `runs/layout_r24.rst`).
A frame whose last point leaves just before a core reset's clear gets its
FRAME_DONE: the interrupt events reach IRQ_STATUS with no register
between, and the point port makes no transfer from the block edge on
(`runs/layout_r24.rst`, testbench run `reset_events`).

The RTL is that of commit 0ae3b5a: 32 subdivision context records with a
shared store of 64 midpoints at LANES = 1 (64 and 128 at four lanes). The
outline, derived from the netlist of 9af0cfe at 62% starting utilization,
is fixed at 3,107.52 x 2,071.44 um (6.437 mm2, within the 7 mm2 cap).
Layout R24 routes it with the flow of R22 (`runs/layout_r22.rst`) and a
padding cap of 20 sites in the detailed placement stage
(`runs/layout_r24.rst`, section 4).
The changed revision `gce_eco` (specification section 11) is a patch in
`eco/`, and its scripted ECO on the routed R24 database is run E7
(`runs/functional_eco_e7.rst`): a netlist patch searched on R24 and
committed in `eco/`, applied and repaired in rounds on the routed wires.
Sign-off compares E7's routed netlist with the base's synthesized netlist
patched at that level by the same search (committed too), which is
proved equal to the changed RTL. A new synthesis of the changed RTL
builds the radial stage's products in another form than the routed
netlist keeps.
Older netlist patches stay in `eco/previous/`, outside the build and CI:
those of E6 (`gce_eco_netlist_r22.txt`, `gce_eco_synth_patch_r22.txt`),
which apply to layout R22, run at commit 649e630, and that of E5
(`gce_eco_netlist_r18.txt`), which applies to R18, at commit 3551fba
(`make eco_layout` there).

The targets and the measured results of both revisions are given in the
following table.

| Target | Limit | `gce` (R24) | `gce_eco` (E7) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups | S21 not ended | S20; S21 |
| ECO cells | at most 150 added or moved | n/a | 85 added, 0 moved, 1 removed; proved equal to the changed RTL | E7 `make eco_checks` |
| Frozen base | macros, clock tree, pins, outline, TopMetal1 grid | n/a | sign-off's check: S21 not ended; VDD and VSS wiring equal to the base's on every layer | S21; E7 `make eco_checks` (`grid_frozen`) |
| Core clock, slow corner, routed | 7.5 ns, setup met | +0.190 ns | S21 not ended | S20; S21 |
| Hold | met at every corner | +0.058 ns | S21 not ended | S20; S21 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over (19 of 19) | S21 not ended | S20; S21 |
| DRC, LVS | clean | pass, pass (721,942 instances) | pass, pass (S21 not ended) | S20, S21 (the kit's main deck; its extra rules and density not run, `runs/drc_full_deck.rst`) |
| IR drop, fed at the SoC's strap crossings | 3% per rail | 0.104% VDD, 0.076% VSS | S21 not ended | S20, S21 (static) |
| Routing check, antennas | clean | pass, pass | pass, pass | S20; S21; E7 `make route_check_eco` |
| RTL match, gate simulation | pass | pass, 24 of 24 | S21 not ended | S20; S21 |
| Equivalence of the routed netlist | proved | proved | proved, with the synthesized netlist that sign-off reads (equiv) and with the changed RTL; that netlist is proved equal to the changed RTL | S20, S21; R24 `make equivalence`, E7 `make equivalence_eco`, `make equivalence_eco_synth` |
| Power on the workload | reported | 85.33 mW | S21 not ended | S20; S21 (typical corner) |
| Throughput per lane | >= 237.5 corrections per 1000 cycles | 250 at one lane; every class of 1 to 30 tests 500.0 at two lanes (475 needed) and 992.5 to 1,000.0 at four (950 needed) | the same at one, two and four lanes | S20; S21; `make sim`, `make sim_lanes` (R24 record); `make sim_eco` |
| Coverage | 90% lines and branches | 99.887% lines, 99.830% branches | S21 not ended | S20; S21 |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | S21 not ended | S20; S21; survivors in `runs/mutant_survivors.rst` |
| Lane count | 1, 2 or 4, nearest 100,000 cells | LANES = 1 (145,581 cells; 190,780 and 272,562 at 2 and 4 lanes) | LANES = 1 | R24 (`runs/layout_r24.rst`) |
| Cells after synthesis | about 100,000 | 145,563 by sign-off's count, 145,581 by synthesis's own (26,998 flip-flops) | the patched synthesized netlist: the base's with 66 cells and 2 flip-flops added and 1 cell removed (27,000 flip-flops); 145,978 in a new synthesis of the changed RTL | S20; S21; `make synth_eco` |
| Cell area after scan insertion | <= 3.0 mm2 (budget) | 2.985 mm2 at placement | n/a | R24 `make check_floorplan` |
| Die area | <= 7 mm2 and the outline of the freeze (6,437,042 um2), 1.5:1, 62% start | 6.437 mm2 (3,107.52 x 2,071.44 um), 68.5% used | the same outline | S20; S21 |
| Global route before detailed routing | no overflow | 0 gcell edges over their tracks | routed incrementally, 0 router violations | R24, E7 |
| Local density at channel entries | <= 60% | densest window 41.9% | n/a | R24 `make check_floorplan` |
| Local density along the front stages | <= 60% | 0 of 582 windows over, densest 59.9% | n/a | R24 `make check_floorplan` |
| Scan | 16 chains, lengths within one, shift through every chain | 16 chains of 1,687 and 1,688, all pass | new flops in chains 6 and 7, all pass | R24 `make scan_shift`, E7 `make scan_shift_eco` |
| Reset | no control output unknown after reset | none on the RTL and the routed netlist | none | R24 `make reset_x`, E7 `make reset_x_eco` |
| Clock insertion, slow / fast | <= 3.0 ns (plan 2.5) | 2.411 / 1.125 ns | 2.412 / 1.125 ns | R24 `make clock_report`, E7 `make clock_report_eco` |
| Clock skew, slow / fast | <= 0.6 ns (plan 0.4) | 0.269 / 0.160 ns; sign-off's figure 0.263 ns | 0.270 / 0.161 ns; sign-off's figure: S21 not ended | R24 `make clock_report`, E7 `make clock_report_eco`; S20; S21 |
| Hand-off views | every view written and held to the layout | all pass | all pass, pins held to those of `gce` | R24 `make views`, E7 `make views_eco` |
| CI | aims at 30 minutes, at most 180 | a clean clone of 7c51ecf, run by `.ci/run` with an empty home folder beside sign-off run S20, passed all 15 steps in 1,413 s, with the routed netlist of R24 (the same SHA-256) and the mutant survivors of S20 | | `.ci/run` |

Closed: the shared entry store with its review findings R14 to R18 and
their tests (`doc/design_review.rst`), the size record by unit
(`runs/unit_sizes.rst`), the freeze and outline, global routing without
overflow, the local density reserve for the ECO, the changed revision
`gce_eco`, hand-off views and integration notes, releases 1.0 and 1.1
with SIGNOFF PASS of both revisions in release runs on layouts rebuilt in
a clean clone, writes answered OKAY that take effect through a control
reset, no source beat taken in the core's block cycle, LANES/4 points per
cycle at every accepted lane count on segments of 1 to 30 tests,
FRAME_DONE set for every transfer of a frame's last point around a core
reset, with the point port withdrawn at the block edge (testbench run
`reset_events`, which fails on the RTL before commit 0ae3b5a), each with
its tests, and SIGNOFF PASS of `gce` on R24 (S20). The interface and the specification say what the RTL does at
partial GRID_DATA strobes, GRID_INDEX wrap, STATUS.IDLE, the load window
in a core reset, COMMIT_PENDING and GRID_BUSY in a core reset, event
latencies, the events held through a core reset, and the block cycle as
the edge that drops a request and ends the point port's transfers.

Open: SIGNOFF PASS of `gce_eco` on E7. Its run S21 (commit 7c51ecf) was
stopped unfinished after 7,100 s, with lock, design, size, structure,
frozen, equiv, drc, lvs, crossings, coverage, grid, bench, placement,
power, parasitics, electrical, corners, slack, macros and antenna passed,
and ir, mutants, rtl, gatesim, exceptions, constrained, clocks, sdc and
routing not ended (`runs/signoff_s20.rst`, section 3). E7's own checks
all pass (`runs/functional_eco_e7.rst`). A whole run alone on the
machine takes about 2.5 h: `signoff run signoff/gce_eco.toml -j 3
--record` after `make`, `make synth_eco synth_eco_patched eco_layout`.

Open: the kit's extra design rules on the release GDS of release 1.1's
`gce` (`runs/drc_full_deck.rst`). On that GDS (run D2) the main deck and
four of the six parts of the extra rules ended with no marker; the part of
the front-end and well rules was killed for memory beside layout runs, and
the latch-up part `LU.c` was stopped after 2 h 26 min. It needs about
3.5 h alone on the machine, which the sign-off runs did not leave.
`gce_eco`'s release GDS passed (run D3, 12,555 s). The extra rules have
not run on R22, R24, E6 or E7. The density rules stay out: the block is
not a filled chip.

Open: release 1.2, the area and power recovery. R24 meets that work's
own targets in S20 and its own reports: 1,906 hold buffers against R17's
29,220, 3.238 mm2 of standard cells (R17: 3.443), 68.5% utilization
(71.7%), 85.33 mW (86.55), setup +0.190 ns and hold +0.058 ns at sign-off,
2.411 ns of clock insertion and 0.269 ns of skew at the slow corner, no
gcell edge over its tracks and no router violation; E7 keeps the skew at
0.270 ns. Not done: the release runs in a clean clone, and the
reordering of the scan chains by clock leaf after the tree, which the
account of R17 does not show as a cause (section 5 of the R18 record).

Noted, not changed: synthesis reads the kit's standard-cell Liberty
(revision 0.1.4), the layout the flow platform's copy (revision 0.1.3),
which sign-off reads and whose cells are faster
(`runs/hold_account_r17.rst`, section 3). The synthesized changed netlist
maps the radial stage's multipliers in another form than the base, so the
ECO search leaves their compare points open at the netlist level and
proves its last round of each level against the changed RTL
(`runs/functional_eco_e7.rst`); the logs of E7's search rounds were lost
with the machine that ran them, and only the patches and their round
counts are kept. At four lanes the reorder macro is busy
in every cycle of the lane rate spans, with one write and one read in
every two cycles, so the port and the issue stage limit the rate
together. Four lanes take 272,562 cells after synthesis and meet the
clock by the synthesis estimate only (+0.03 ns), and neither two nor four
lanes has been laid out (`runs/layout_r24.rst`, section 3). The run
`reset_events` sweeps FRAME_DONE only: WINDOW_OPENED, COMMIT_DONE and
DENOM_FAULT take the same path into IRQ_STATUS, but no run raises them
beside a core reset. `reset_events` runs in `make sim` and at two and
four lanes, not in the sign-off command's bench, so the command's
coverage and mutation groups do not count it. R24's pins lie within the
ranges of the integration notes but 260 of 279 moved against R22, so a
SoC floorplan must take the views of R24. A net on a cell that the repair only
resizes keeps its wires until the wiring check names it. The survivors of
the mutation draws are argued in `runs/mutant_survivors.rst`, backed by
scratch checks over the testbench runs, not by formal proofs. No run reaches the source port's skid
register refill (`rtl/gce_src_in.sv`, lines 52 and 53) now that the port
refuses beats from the block cycle on (S20).

The tools and which runs each step are in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design, top module `gce` |
| `tb/`, `tests/`, `model/` | testbench, generated test cases and their generator, reference model |
| `constraints/` | SDC by mode (`func`, `shift`), and the control bus constraints for the SoC's top |
| `flow/` | layout stage scripts (OpenROAD commands) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their notes |
| `scripts/` | the floorplan and scan check, the scan shift run, the supply feed points, the views check, the ECO's patch search and the application of a committed patch to a netlist, cell count and supply wiring check, the timing models' port times |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | the changed revision `gce_eco`: its RTL patch, its list of runs, the committed netlist patch that its ECO applies to the routed base, and the one of the base's synthesized netlist that gives sign-off's synthesized netlist of `gce_eco` (both generated by `make eco_search`) |
| `runs/` | run table and run records |

## Building and testing

The project needs the tools listed in the notes in `tools/`, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

    make            # synthesis, layout to the routed GDS, views, picture and checks
    make signoff    # own checks and the whole sign-off run of gce, then the ECO, its checks and the run of gce_eco
    make ci         # the test command: what CI runs
    make sim_eco    # the changed revision's testbench runs, on a patched copy under build/eco
    make synth_eco  # synthesis of that copy
    make views      # hand-off views of gce under build/views/gce
    make views_eco  # those of gce_eco under build/views/gce_eco
    make eco_layout # the ECO of gce_eco: the committed netlist patch applied to the routed base in build/flow
    make eco_checks # its cell count, supply wiring, equivalence and own checks
    make synth_eco_patched  # the base's synthesized netlist with the committed patch: sign-off's synthesized netlist of gce_eco
    make eco_search # the netlist patch searched again, when the changed RTL or the base netlist changes
    make hold_account  # the routed layout's hold buffers by class of path (POWER_TABLE=... for the workload's power)
    make correlate SIGNOFF_RUN=build/signoff/NAME  # every endpoint's slack in the flow against that sign-off run's

`build/` is a link to a folder under /var/cache, made by hand.

## Hand-off views

`make views` writes the GDS, the abstract (LEF), the netlist, the SDC of
each mode, and Liberty and SPEF at the slow, typical and fast corners.
`make views_eco` writes those of the changed revision from the routed
layout of its ECO in `build/eco_layout`, and holds its pins to those of
`gce`. The abstract is an
estimate of the routing it covers. The slow and fast SPEF files scale the
nominal extraction by 12% for the RC corners, so they and the slow and
fast Liberty models that rest on them are estimates too. No view rests on
a typical-only SRAM model. Pins, clock, budgets, resets, scan and the power feed are given in
the Narberth-GCE integration notes.
