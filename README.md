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

The RTL of commit fabe782 is frozen: 32 subdivision context records with one
shared store of 64 midpoints, at LANES = 1. The outline, derived from the
netlist of 9af0cfe at 62% starting utilization, is fixed at 3,107.52 x
2,071.44 um (6.437 mm2, within the 7 mm2 cap). Run R16 (flow of commit
196db23, `runs/layout_r16.rst`) routes it with no gcell edge over its
tracks, meets timing, and leaves every front stage window at 60% or less
for the ECO. **Sign-off run S8 on R16 ended SIGNOFF PASS of `gce`**
(`runs/signoff_s8.rst`, figures in `runs/signoff.csv`, commit ea7a84f),
with `signoff/pending` empty. Figures below name their run; testbench
figures are from commit fabe782.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `gce` | SIGNOFF PASS | SIGNOFF PASS, 29 groups | S8 on R16 |
| ECO of `gce_eco` | at most 150 cells added or moved | 119 added, 1 removed, 0 moved; proved equal to the patched RTL | E2 on R16 |
| Sign-off of `gce_eco` | SIGNOFF PASS | SIGNOFF PASS, 30 groups; setup +0.243 ns, hold +0.129 ns, 119 ECO cells (`runs/signoff_s9.rst`) | S9 on E2 |
| Core clock, slow corner, routed | 7.5 ns, setup met | +0.244 ns (sign-off, 36 of 36 slack items in both modes at every corner); flow +0.106 ns at the RC corners | S8, R16 |
| Hold | met at every corner | +0.129 ns (sign-off); flow +0.114 ns | S8, R16 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over (19 of 19) | S8 |
| DRC, LVS | clean | pass (590 rules of the kit's deck; its extra rules and density not run), pass | S8 |
| IR drop, fed at the SoC's strap crossings | 3% per rail | 0.118% VDD, 0.083% VSS (static) | S8 |
| Routing check | no rule violation, open or short | pass (6 of 6) | S8 |
| Antennas | none | pass | S8 |
| RTL match, gate simulation | pass | pass (1,463 of 83,250 compare points on random cycles), 24 of 24 | S8 |
| Equivalence of the routed netlist | proved | proved | R16 `make equivalence` |
| Power on the workload | reported | 85.08 mW (typical corner) | S8 |
| Throughput per lane | >= 237.5 corrections per 1000 cycles | 250 at LANES = 1 (store of 64 entries) | S8 bench |
| Lane count | 1, 2 or 4, nearest 100,000 cells | LANES = 1 (145,515 / 156,106 / 176,674 cells at 1 / 2 / 4 lanes) | 9af0cfe, `runs/unit_sizes.rst` |
| Cells after synthesis | about 100,000 | 144,677 (26,701 flip-flops) | S8 |
| Cell area after scan insertion | <= 3.0 mm2 (budget) | 2.818 mm2 at the freeze of the outline | 9af0cfe |
| Die area | <= 7 mm2, 1.5:1, 62% start | 6.437 mm2 (3,107.52 x 2,071.44 um) | fixed at freeze, S8 |
| Global route before detailed routing | no overflow | 0 gcell edges over their tracks, first route and after repair | R16 |
| Local density at channel entries | <= 60% | densest window 37.4% | R16 `make check_floorplan` |
| Local density along the front stages | <= 60% | 0 of 585 windows over, densest 59.9% | R16 `make check_floorplan` |
| Scan | 16 chains, lengths within one, shift through every chain | 16 chains of 1,668 and 1,669, all pass; a broken copy fails | R16 `make scan_shift` |
| Reset | no control output unknown after reset | none on the RTL and the routed netlist | R16 `make reset_x` |
| Clock insertion, slow / fast | <= 3.0 ns (plan 2.5) | 2.551 / 1.159 ns; **over the plan's 2.5 ns by 51 ps** | R16 `make clock_report` |
| Clock skew, slow / fast | <= 0.6 ns (plan 0.4) | 0.393 / 0.202 ns | R16 `make clock_report` |
| Hand-off views of `gce` | every view written and held to the layout | all pass on R16; a broken copy (a fast model with the slow delays, a moved pin) fails on R15 | R16 `make views`, R15 `make views_bad` |
| Coverage | 90% lines and branches | 99.887% lines, 99.826% branches | S8 |
| Mutants | 85% of all, 70% in control | 29 of 30, 18 of 20; survivors 7 and 97 argued, 90 caught by two frames added to `deep` after the run (`runs/mutant_survivors.rst`) | S8, 291ad85 |
| CI | aims at 30 minutes, at most 180 | 834 s in a clean clone of c8c8f3d with an empty home folder, all 14 steps pass | `.ci/run` |

Closed: the shared entry store with its review findings R14 to R18 and
their tests (`doc/design_review.rst`), the size record by unit
(`runs/unit_sizes.rst`), the new freeze and outline, global routing
without overflow, the local density reserve for the ECO, and SIGNOFF PASS
of `gce` (S8).

Open: the clock insertion delay at the slow corner is 51 ps over the
plan's budget of 2.5 ns (within the specification's 3.0 ns; three retune
trials and the cause, the tree's branch to the north banks, are in
`runs/layout_r16.rst`). The changed revision `gce_eco` (specification
section 11) is a patch in `eco/` whose 16 testbench runs pass
(`make sim_eco`). Its scripted ECO on the routed R16 database (run E2,
`runs/functional_eco_e1.rst` section 6) adds 119 cells and removes 1
(limit 150, no base cell moved), is proved equal to the patched RTL,
passes its own checks (`make eco_checks`) and its views (`make views_eco`).
Its whole sign-off run S9 ended SIGNOFF PASS of `gce_eco`
(`runs/signoff_s9.rst`); survivor 97 of its mutant draw (bank 0's
`!block` in the patched bicubic unit) is new and not yet analysed. Release 1.0 (`--release` runs of
both revisions) is not made. The sign-off runs S8 and S9 used the
testbench from before the two frames that `deep` gained for survivor 90;
CI's sign-off lane runs the bench, coverage and mutants on the new one.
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
