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

The subdivision contexts were rebuilt as 32 small records with one shared
store of 64 midpoints, widths beyond the number formats were cut, and the
RTL was frozen again with the RTL of commit fabe782. The outline, derived
from the netlist of 9af0cfe at 62% starting utilization, is fixed at
3,107.52 x 2,071.44 um (6.437 mm2, within the 7 mm2 cap). Run R15 (flow of
commit f4766a8, `runs/layout_r15.rst`) routes it with no gcell edge over
its tracks and meets timing; sign-off run S7 on R15 passed all 22 groups
that it ran, but it left out the bench, gate simulation and RTL check to
end within the session, so **the design is not signed off**. Figures
below name their run; testbench figures are from commit fabe782.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, routed | 7.5 ns, setup met | +0.282 ns (sign-off, 36 of 36 slack items in both modes at every corner); flow +0.172 ns at the RC corners | S7, R15 |
| Hold, fast corner | met | +0.130 ns (sign-off); flow +0.111 ns | S7, R15 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss (19 of 19) | S7 |
| DRC, LVS | clean | pass (590 rules of the kit's deck; its extra rules and density not run), pass | S7 |
| IR drop, fed at the SoC's strap crossings | 3% per rail | pass (2 of 2) | S7 |
| Routing check | no rule violation, open or short | pass (6 of 6) | S7 |
| Antennas | none | pass | S7 |
| RTL match, gate simulation | pass | not run on R15 (S6 on R14c: RTL match passed, 1,376 of 81,901 compare points on random runs) | S6 |
| Equivalence of the routed netlist | proved | proved | S7, R15 `make equivalence` |
| Power on the workload | reported | 87.56 mW | S7 |
| Throughput per lane | >= 237.5 corrections per 1000 cycles | 250 at LANES = 1 (store of 64 entries) | `make sim`, fabe782 |
| Lane count | 1, 2 or 4, nearest 100,000 cells | LANES = 1 (145,515 / 156,106 / 176,674 cells at 1 / 2 / 4 lanes) | 9af0cfe, `runs/unit_sizes.rst` |
| Cells after synthesis | about 100,000 | 144,695 (26,701 flip-flops) | fabe782 |
| Cell area after scan insertion | <= 3.0 mm2 (budget) | 2.818 mm2 at the freeze of the outline | 9af0cfe |
| Die area | <= 7 mm2, 1.5:1, 62% start | 6.437 mm2 (3,107.52 x 2,071.44 um) | fixed at freeze, S7 |
| Global route before detailed routing | no overflow | 0 gcell edges over their tracks, first route and after repair | R15 |
| Local density at channel entries | <= 60% | densest window 45.0% | R15 `make check_floorplan` |
| Local density along the front stages | <= 60% | 52 of 547 windows over, densest 84.8%, **open** (pending) | R15 `make check_floorplan` |
| Scan | 16 chains, lengths within one, shift through every chain | 16 chains of 1,668 and 1,669, all pass; a broken copy fails | R15 `make scan_shift` |
| Reset | no control output unknown after reset | none on the RTL and the routed netlist | R15 `make reset_x` |
| Clock insertion, slow / fast | <= 3.0 ns (plan 2.5) | 2.404 / 1.146 ns | R15 `make clock_report` |
| Clock skew, slow / fast | <= 0.6 ns (plan 0.4) | 0.302 / 0.201 ns | R15 `make clock_report` |
| Hand-off views of `gce` | every view written and held to the layout | all pass; a fast model with the slow delays fails | R15 `make views`, `make views_bad` |
| Coverage, mutants | 90% lines and branches; 85% / 70% mutants | passed in CI's sign-off lane on 9af0cfe (survivors in `runs/mutant_survivors.rst`) | CI lane |
| CI | aims at 30 minutes, at most 180 | last landing passed in 1,199 s; not timed on this commit | `make ci` |

Closed: the shared entry store with its review findings R14 to R18 and
their tests (`doc/design_review.rst`), the size record by unit
(`runs/unit_sizes.rst`), the new freeze and outline, global routing
without overflow, and the clock budgets of the plan.

Open: a whole sign-off run on R15 (S7 left out the bench, coverage,
mutants, gate simulation and RTL check, and its goals group could not
judge throughput without the bench); the front stage density for the ECO
(pending row). The changed revision `gce_eco` (specification section 11)
is a patch in `eco/` whose testbench runs pass (`make sim_eco`); its
scripted ECO on the routed database, equivalence, sign-off, its hand-off
views and release 1.0 are not done. Run S6 on the earlier layout R14c is recorded in
`runs/signoff_s6.rst`. The tools and which runs each step are in `tools/`.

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
    make signoff    # the project's own checks, then the whole sign-off run
    make ci         # the test command: what CI runs
    make sim_eco    # the changed revision's testbench runs, on a patched copy under build/eco
    make synth_eco  # synthesis of that copy
    make views      # hand-off views of gce under build/views/gce
    make views_eco  # those of gce_eco under build/views/gce_eco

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
