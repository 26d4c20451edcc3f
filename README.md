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

**`gce` on layout R17: SIGNOFF PASS** (sign-off run S13 at commit 13a2fbd,
`runs/signoff_s13.rst`), with the clock insertion delay inside the plan's
2.5 ns. `signoff/pending` is empty. Release 1.0 is commit c930de9 (tag
`release-1.0`), with SIGNOFF PASS of both revisions on layout R16 (release
runs S10 and S11, `runs/release_1_0.rst`). The changed revision `gce_eco`
has its ECO run E3 on R17 with every own check passing, but no sign-off run
on R17 yet. This README was last brought up to date after S13; its figures
are from the sources of commit 13a2fbd (S13, R17, E3) and, where marked,
from release 1.0 (S11, E2).

The RTL of commit fabe782 is frozen: 32 subdivision context records with one
shared store of 64 midpoints, at LANES = 1. The outline, derived from the
netlist of 9af0cfe at 62% starting utilization, is fixed at 3,107.52 x
2,071.44 um (6.437 mm2, within the 7 mm2 cap). Run R17 (flow of commit
10c2e24, `runs/layout_r17.rst`) routes it. It differs from R16 in the clock
tree builder's skew bound, which leaves room for what routing adds, and in
the ECO stage's mending of wiring faults. The changed revision `gce_eco`
(specification section 11) is a patch in `eco/`, and its scripted ECO on the
routed R17 database is run E3 (`runs/functional_eco_e1.rst`, section 7).

The targets and the measured results of both revisions are given in the
following table.

| Target | Limit | `gce` | `gce_eco` | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups | not yet run on E3; SIGNOFF PASS on E2 over R16 (release 1.0) | S13; S11 (`--release`) |
| ECO cells | at most 150 added or moved | n/a | 86 added, 0 moved, 1 removed; proved equal to the patched RTL | E3 `make eco_checks` |
| Frozen base | macros, clock tree, pins, outline, TopMetal1 grid | n/a | no base cell moved; 8 of 8 unchanged on E2 | E3, S11 |
| Core clock, slow corner, routed | 7.5 ns, setup met | +0.228 ns | +0.106 ns (flow, RC corners); +0.243 ns on E2 | S13; E3; S11 |
| Hold | met at every corner | +0.137 ns | +0.114 ns (flow, RC corners); +0.129 ns on E2 | S13; E3; S11 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over (19 of 19) | no pin over on E2 (19 of 19) | S13; S11 |
| DRC, LVS | clean | pass, pass | pass, pass on E2 | S13; S11 (590 rules of the kit's deck; its extra rules and density not run) |
| IR drop, fed at the SoC's strap crossings | 3% per rail | 0.092% VDD, 0.080% VSS | 0.118% VDD, 0.083% VSS on E2 | S13; S11 (static) |
| Routing check, antennas | clean | pass, pass | route check pass (no wiring fault) | S13; E3 `make route_check_eco` |
| RTL match, gate simulation | pass | pass, 24 of 24 | pass, 24 of 24 on E2 | S13; S11 |
| Equivalence of the routed netlist | proved | proved | proved | R17 `make equivalence`, E3 `make equivalence_eco` |
| Power on the workload | reported | 86.55 mW | 85.18 mW on E2 | S13; S11 (typical corner) |
| Throughput per lane | >= 237.5 corrections per 1000 cycles | 250 | 250 | S13; S11 (store of 64 entries) |
| Coverage | 90% lines and branches | 99.887% lines, 99.826% branches | 99.887% lines, 98.976% branches | S13; S11 |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 | S13; S11; survivors in `runs/mutant_survivors.rst` |
| Lane count | 1, 2 or 4, nearest 100,000 cells | LANES = 1 (145,515 / 156,106 / 176,674 cells at 1 / 2 / 4 lanes) | LANES = 1 | 9af0cfe, `runs/unit_sizes.rst` |
| Cells after synthesis | about 100,000 | 144,677 (26,701 flip-flops) | 144,914 | S13; S11 |
| Cell area after scan insertion | <= 3.0 mm2 (budget) | 2.818 mm2 at the freeze of the outline | n/a | 9af0cfe |
| Die area | <= 7 mm2, 1.5:1, 62% start | 6.437 mm2 (3,107.52 x 2,071.44 um), 71.7% used | the same outline, 72% used | S13; E3 |
| Global route before detailed routing | no overflow | 0 gcell edges over their tracks | routed incrementally, 0 router violations | R17, E3 |
| Local density at channel entries | <= 60% | densest window 37.4% | n/a | R17 `make check_floorplan` |
| Local density along the front stages | <= 60% | 0 of 585 windows over, densest 59.9% | n/a | R17 `make check_floorplan` |
| Scan | 16 chains, lengths within one, shift through every chain | 16 chains of 1,668 and 1,669, all pass; a broken copy fails | new flops in chains 13 and 14, all pass | R17 `make scan_shift`, E3 `make scan_shift_eco` |
| Reset | no control output unknown after reset | none on the RTL and the routed netlist | none | R17 `make reset_x`, E3 `make reset_x_eco` |
| Clock insertion, slow / fast | <= 3.0 ns (plan 2.5) | 2.404 / 1.096 ns | 2.406 / 1.097 ns | R17 `make clock_report`, E3 `make clock_report_eco` |
| Clock skew, slow / fast | <= 0.6 ns (plan 0.4) | 0.305 / 0.142 ns | 0.306 / 0.143 ns | R17 `make clock_report`, E3 `make clock_report_eco` |
| Hand-off views | every view written and held to the layout | all pass; a broken copy fails | all pass, pins held to those of `gce` | R17 `make views`, E3 `make views_eco`, R15 `make views_bad` |
| CI | aims at 30 minutes, at most 180 | 1,168 s in a clean clone of 236b2cf with an empty home folder, all 14 steps pass, R17's clock figures repeated exactly; 1,171 s in CI on 925d5eb | | `.ci/run` |

Closed: the shared entry store with its review findings R14 to R18 and
their tests (`doc/design_review.rst`), the size record by unit
(`runs/unit_sizes.rst`), the new freeze and outline, global routing
without overflow, the local density reserve for the ECO, the changed
revision `gce_eco` with its scripted ECO, hand-off views and integration
notes, release 1.0 with SIGNOFF PASS of both revisions, and the clock tree
within the plan's budgets of 2.5 ns and 0.4 ns at the slow corner (R17,
with SIGNOFF PASS of `gce` in S13).

Open: a sign-off run of `gce_eco` on E3 (R17's base), and a release of both
revisions on R17. Until then the changed revision's sign-off figures are
those of release 1.0 on R16.

Noted, not changed: R17's routed repair added 9,138 more hold buffers than
R16's, since it started with setup met and took its 0.30 ns hold aim on
more ends; utilization rose from 70% to 72% and power by 1.5 mW
(`runs/layout_r17.rst`, section 4). Two survivors of the mutation draws
(7, the store's accepted bit, and the reorder window's `close_oldest_q`
without reset, 97 in S10 and S13 and 100 in S11) change registers whose
every read is gated, and survivor 97 of S11 changes a term of the grid
write scheduler that a legal core reset masks. All three are argued in
`runs/mutant_survivors.rst`, backed by scratch checks over the testbench
runs, not by formal proofs. In survivor 97's case of S11 no run reaches the
cycle in which the changed value would be produced. The timing models
have one clock pin, so the AXI4-Lite ports are characterised against
every `clk` edge, which makes their setup pessimistic. The clock-to-output
figures of the integration notes read the models' tables at a total load
of 20 fF. The output tables start at the pin's own capacitance (0.161 pF
for `irq` in the slow model), so those figures are extrapolated below the
tables, and read as 20 fF beyond the pin's own load they would be later.
The method is that of the earlier notes.

The tools and which runs each step are in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design, top module `gce` |
| `tb/`, `tests/`, `model/` | testbench, generated test cases and their generator, reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stage scripts (OpenROAD commands) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their notes |
| `scripts/` | the floorplan and scan check, the scan shift run, the supply feed points, the views check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | the changed revision `gce_eco`: its patch and its list of runs |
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
    make eco_layout # the ECO of gce_eco on the routed base in build/flow
    make eco_checks # its cell count, equivalence and own checks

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
