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

**Release 1.1 is commit bb1dadc**: `make` rebuilt both layouts in a clean
clone of it (R17 and the ECO run E4 over it, byte for byte those of the
main build), and one release run of each revision gave **SIGNOFF PASS**:
`gce` in S15 (30 groups, 6,381 s) and `gce_eco` in S16 (31 groups, 7,654
s), with an empty `signoff/pending` and every recorded figure equal to
that of sign-off runs S13 and S14 (`runs/release_1_1.rst`, with the time
of each step). Release 1.0 is commit c930de9, with SIGNOFF PASS of both
revisions on layout R16 (release runs S10 and S11,
`runs/release_1_0.rst`). The targets table below gives release 1.1: its
figures are from the sources of commit bb1dadc (S15, S16, R17 and E4,
which that commit repeats exactly, with S13 and S14 on the same layouts).

**Main has moved on to layout R18, which is not signed off.** From commit
dd3a0a1 on, `make` builds R18 (`runs/layout_r18.rst`), which removes the
causes of R17's 29,220 hold buffers that the account in
`runs/hold_account_r17.rst` found: the flow now times with the Liberty
that sign-off reads, repairs hold at sign-off's RC corners in the routed
ECO stage only, reads its SPEF before its constraints, and may use delay
cells. R18 has 2,036 hold buffers, 3.213 mm2 of standard cells (68.1%
utilization) and 83.80 mW on the workload, against R17's 3.443 mm2, 71.7%
and 86.55 mW, with setup +0.192 ns and hold +0.109 ns at sign-off. Those
figures are from a sign-off run of six groups on R18 (size, placement,
power, electrical, slack, clocks; all pass); a second run passed fifteen
more (structure, crossings, equiv, rtl, gatesim, corners, parasitics, sdc,
constrained, exceptions, macros, grid, routing, antenna, ir), and the CI
trial the lock, design, bench, coverage and mutation groups. The drc, lvs,
goals and record groups have not run on R18: it has had no whole
sign-off run and no release run, so the `signoff/` records and
`runs/signoff.csv` still hold release 1.1's figures. The ECO of `gce_eco`
on R18 is run E5 (`runs/functional_eco_e5.rst`): a patch searched anew
on R18, 108 cells added and none of the base moved, setup +0.185 ns, hold
+0.109 ns and 83.90 mW in a sign-off run of six groups (frozen, size,
placement, power, electrical, slack; all pass). This part of the README
gives the figures of commit dd3a0a1's layout and of the records named.

The RTL of commit fabe782 is frozen: 32 subdivision context records with one
shared store of 64 midpoints, at LANES = 1. The outline, derived from the
netlist of 9af0cfe at 62% starting utilization, is fixed at 3,107.52 x
2,071.44 um (6.437 mm2, within the 7 mm2 cap). Run R17 (flow of commit
10c2e24, `runs/layout_r17.rst`) routes it. It differs from R16 in the clock
tree builder's skew bound, which leaves room for what routing adds, and in
the ECO stage's mending of wiring faults. The changed revision `gce_eco`
(specification section 11) is a patch in `eco/`, and its scripted ECO on the
routed R17 database is run E4 (`runs/functional_eco_e4.rst`): a netlist
patch committed in `eco/`, applied and repaired in rounds on the routed
wires, which two clean clones repeated exactly.

The targets and the measured results of both revisions in release 1.1
(layouts R17 and E4) are given in the following table.

| Target | Limit | `gce` | `gce_eco` | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups in the release run | SIGNOFF PASS, 31 groups in the release run | S15; S16 (release 1.1, commit bb1dadc); S13; S14 |
| ECO cells | at most 150 added or moved | n/a | 102 added, 0 moved, 1 removed; proved equal to the patched RTL | S14; E4 `make eco_checks` |
| Frozen base | macros, clock tree, pins, outline, TopMetal1 grid | n/a | 8 of 8 unchanged; VDD and VSS wiring equal to the base's on every layer | S14; E4 `make eco_checks` (`grid_frozen`) |
| Core clock, slow corner, routed | 7.5 ns, setup met | +0.228 ns | +0.225 ns (+0.106 ns at the flow's RC corners) | S13; S14; E4 |
| Hold | met at every corner | +0.137 ns | +0.136 ns (+0.114 ns at the flow's RC corners) | S13; S14; E4 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over (19 of 19) | no pin over (19 of 19) | S13; S14 |
| DRC, LVS | clean | pass, pass | pass, pass | S15; S16; S13; S14 (590 rules of the kit's deck; its extra rules and density not run; the extra rules on R17 did not run to an end, `runs/drc_full_deck.rst`) |
| IR drop, fed at the SoC's strap crossings | 3% per rail | 0.092% VDD, 0.080% VSS | 0.092% VDD, 0.080% VSS | S13; S14 (static) |
| Routing check, antennas | clean | pass, pass | pass, pass; route check pass (no wiring fault) | S13; S14; E4 `make route_check_eco` |
| RTL match, gate simulation | pass | pass, 24 of 24 | pass, 24 of 24 | S13; S14 |
| Equivalence of the routed netlist | proved | proved | proved | R17 `make equivalence`, E4 `make equivalence_eco` |
| Power on the workload | reported | 86.55 mW | 86.64 mW | S13; S14 (typical corner) |
| Throughput per lane | >= 237.5 corrections per 1000 cycles | 250 | 250 | S13; S14 (store of 64 entries) |
| Coverage | 90% lines and branches | 99.887% lines, 99.826% branches | 99.887% lines, 98.976% branches | S13; S14 |
| Mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 | S13; S14; survivors in `runs/mutant_survivors.rst` |
| Lane count | 1, 2 or 4, nearest 100,000 cells | LANES = 1 (145,515 / 156,106 / 176,674 cells at 1 / 2 / 4 lanes) | LANES = 1 | 9af0cfe, `runs/unit_sizes.rst` |
| Cells after synthesis | about 100,000 | 144,677 (26,701 flip-flops) | 144,914 | S13; S14 |
| Cell area after scan insertion | <= 3.0 mm2 (budget) | 2.818 mm2 at the freeze of the outline | n/a | 9af0cfe |
| Die area | <= 7 mm2 and the outline of the freeze (6,437,042 um2), 1.5:1, 62% start | 6.437 mm2 (3,107.52 x 2,071.44 um), 71.7% used | the same outline, 71.7% used | S13; S14 |
| Global route before detailed routing | no overflow | 0 gcell edges over their tracks | routed incrementally, 0 router violations | R17, E4 |
| Local density at channel entries | <= 60% | densest window 37.4% | n/a | R17 `make check_floorplan` |
| Local density along the front stages | <= 60% | 0 of 585 windows over, densest 59.9% | n/a | R17 `make check_floorplan` |
| Scan | 16 chains, lengths within one, shift through every chain | 16 chains of 1,668 and 1,669, all pass; a broken copy fails | new flops in chains 13 and 14, all pass | R17 `make scan_shift`, E4 `make scan_shift_eco` |
| Reset | no control output unknown after reset | none on the RTL and the routed netlist | none | R17 `make reset_x`, E4 `make reset_x_eco` |
| Clock insertion, slow / fast | <= 3.0 ns (plan 2.5) | 2.404 / 1.096 ns | 2.406 / 1.097 ns | R17 `make clock_report`, E4 `make clock_report_eco` |
| Clock skew, slow / fast | <= 0.6 ns (plan 0.4) | 0.305 / 0.142 ns | 0.306 / 0.143 ns | R17 `make clock_report`, E4 `make clock_report_eco` |
| Hand-off views | every view written and held to the layout | all pass; a broken copy fails | all pass, pins held to those of `gce` | R17 `make views`, E4 `make views_eco`, R15 `make views_bad` |
| CI | aims at 30 minutes, at most 180 | 948 s in a clean clone of e8083f3 (R18) with an empty home folder, all 14 steps pass, on the machine beside a full-deck DRC run (the mutation group's proof of its survivors' equivalence was killed for memory there and left a note, and the group passed); 1,263 s in a clean clone of bb1dadc; CI on bb1dadc failed after 672 s because the build machine's disk was full of earlier runs' build folders | | `.ci/run` |

Closed: the shared entry store with its review findings R14 to R18 and
their tests (`doc/design_review.rst`), the size record by unit
(`runs/unit_sizes.rst`), the new freeze and outline, global routing
without overflow, the local density reserve for the ECO, the changed
revision `gce_eco`, hand-off views and integration notes, release 1.0 with
SIGNOFF PASS of both revisions, the clock tree within the plan's budgets
of 2.5 ns and 0.4 ns at the slow corner (R17), and SIGNOFF PASS of both
revisions on R17 (S13, S14), and the release runs of release 1.1 (S15,
S16) on layouts rebuilt in a clean clone of its commit, bb1dadc, which
gave R17 and E4 a third time byte for byte. The ECO of `gce_eco` is a committed netlist
patch (`eco/gce_eco_netlist.txt`, generated by `make eco_search`), which
`make eco_layout` applies and repairs in rounds on the routed wires; two
clean clones gave E4's database byte for byte
(`runs/functional_eco_e4.rst`). `make eco_checks` also holds the ECO's
supply wiring to the base's on every layer. The integration notes read the
clock-to-output times inside the models' tables (section 5.2) and give
the SoC constraints that time the control bus over the 15 ns control
cycle (section 5.3, `constraints/gce_top_control.sdc`).

Open: the kit's extra design rules on the release GDS of each revision
(`runs/drc_full_deck.rst`). On `gce`'s release GDS (run D2, which began
at 11:36 on 2026-12-25) the main deck and four of the six parts of the
extra rules ended with no marker; the part of the front-end and well
rules was killed after 69 minutes when the machine ran out of memory
beside layout runs, and D2 was stopped after its latch-up part `LU.c` had
run 2 h 26 min without an end. `gce_eco`'s release GDS passed (run D3:
the drc group with the extra rules, 3 of 3 items, no marker, 12,555 s; its
front-end and well part alone took 3 h 21 min).
The density rules stay out: the block is not a filled chip.

Open: the area and power recovery of release 1.2, on R18. Done: the account of R17's hold
buffers by class of path with the correlation of the flow's timing with
sign-off's (`make hold_account`, `make correlate`,
`runs/hold_account_r17.rst`), and layout R18 with the causes removed
(`runs/layout_r18.rst`), which meets that work's own targets in the runs
named there: hold buffers at most half of R17's, area, utilization and
power below R17's, setup at least +0.10 ns and hold at least +0.05 ns at
sign-off, clock insertion within 2.5 ns and skew within 0.4 ns at the slow
corner, no gcell edge over its tracks and no router violation. Not done:
the whole sign-off of both revisions on R18 and E5, their release runs
(release 1.2), and the reordering of the scan chains by clock leaf after
the tree, which the account does not show as a cause (section 5 of the
R18 record).

Noted, not changed: synthesis reads the kit's standard-cell Liberty
(revision 0.1.4), the layout from R18 on the flow platform's copy
(revision 0.1.3), which sign-off reads and whose cells are faster; up to
R17 the layout read the kit's too, and sign-off then read up to 0.44 ns
more setup slack than the flow (`runs/hold_account_r17.rst`, section 3).
A net on a cell that the repair only resizes keeps its wires until the
wiring check names it. The survivors of the mutation draws (7, the store's
accepted bit, the reorder window's `close_oldest_q` without reset, and in
`gce_eco` a term of the grid write scheduler that a legal core reset
masks) are argued in `runs/mutant_survivors.rst`, backed by scratch checks
over the testbench runs, not by formal proofs.

The tools and which runs each step are in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design, top module `gce` |
| `tb/`, `tests/`, `model/` | testbench, generated test cases and their generator, reference model |
| `constraints/` | SDC by mode (`func`, `shift`), and the control bus constraints for the SoC's top |
| `flow/` | layout stage scripts (OpenROAD commands) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their notes |
| `scripts/` | the floorplan and scan check, the scan shift run, the supply feed points, the views check, the ECO's patch search, cell count and supply wiring check, the timing models' port times |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | the changed revision `gce_eco`: its RTL patch, its list of runs, and the committed netlist patch that its ECO applies (generated by `make eco_search`) |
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
