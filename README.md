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

The first full pass is done: the design is routed, merged into a GDS and
run through the whole sign-off in both modes. Sign-off run S5 ended
**SIGNOFF OPEN**: 28 checks passed, and the only open item is the die
area, which exceeds its cap and stands in `signoff/pending`. The RTL is
frozen at the RTL of commit 7836e5a, and the outline is fixed at
3,476.16 x 2,317.14 um (8.055 mm2), which exceeds the 7 mm2 cap. Layout
figures come from run R11 (commit 306c0ac, `runs/eco_r11.rst`), rebuilt
with the same figures at commit b7a8260; the sign-off figures come from
run S5 on that rebuild (`runs/signoff_s5.rst`, `runs/signoff.csv`); the
testbench figures are from commit 8cfa4a2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, routed | 7.5 ns, setup met | +0.196 ns (sign-off, slow corner); met in both modes at every corner (36 of 36); flow +0.106 ns at the RC corners | S5, R11 |
| Hold, fast corner | met | +0.128 ns in func, +0.134 ns in shift (sign-off); flow +0.105 ns at the RC corners | S5, R11 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | S5 |
| DRC, LVS | clean | pass (590 rules of the kit's deck; its extra rules and density not run), pass | S5 |
| IR drop, fed at the SoC's strap crossings | 3% per rail | 0.150% VDD, 0.183% VSS | S5 |
| Routing check | no rule violation, open or short | 0, 0, 0; 15.71 m of wire | S5 |
| RTL match, equivalence, gate simulation | pass | pass (RTL match: 1,658 of its compare points rest on random runs, not a proof) | S5 |
| Power on the workload | reported | 97.49 mW at the typical corner | S5 |
| Throughput per lane | >= 237.5 corrections per 1000 cycles | 249 at LANES = 1 | S5 |
| Lane count | 1, 2 or 4, nearest 100,000 cells | LANES = 1 | R02 |
| Cells after synthesis | about 100,000 | 184,492 (37,351 flip-flops) | R05 |
| Die area | <= 7 mm2, 1.5:1, 62% start | 8.055 mm2 (3,476.16 x 2,317.14 um), open | R05, frozen, S5 |
| Macro area | 1.092 mm2 | 1.092 mm2 (18 macros) | S5 |
| Local density at channel entries | <= 60% | densest window 59.7% | R11 |
| Global route before detailed routing | no overflow | 34 gcell edges over their tracks after the repairs (16 before), open; three trials did not cure it (`runs/route_trials_r12.rst`) | R11, R12a-c |
| Scan | 16 chains, lengths within one, shift through every chain | 16 chains of 2,334 and 2,335, all pass the shift run; a broken copy fails | R11, `make scan_shift` |
| Reset | no control output unknown after reset | none on the RTL and the routed netlist | R11, `make reset_x` |
| Clock insertion, slow / fast | <= 3.0 ns | 2.890 / 1.424 ns | R11, `make clock_report` |
| Clock skew, slow / fast | <= 0.6 ns | 0.547 / 0.343 ns | R11, `make clock_report` |
| Router violations, unrouted nets | none | 0, 0 | R11, `make route_check` |
| Equivalence of the routed netlist with the RTL | proved | proved | R11, `make equivalence` |
| Coverage | 90% of lines and branches | 99.87% and 99.81% | S5 |
| Mutants | 85% over all modules, 70% in control | 93.3% (28 of 30) and 85% (17 of 20); survivors in `runs/mutant_survivors.rst` | S5 |
| CI | under 180 min, flow through detailed routing | passed in 2,514 s on the landing of commit b7a8260; a trial through the CI entry point in a clean clone of commit 4a5cf33, with an empty home folder, passed in 1,325 s (all 14 steps, the ECO stage met in its second round) | `make ci` |

Open: the outline and die area (the context storage needs an architecture
change, see specification section 10.5), which have rows in
`signoff/pending`, and the overflow on global routes at the bank channel
entries, which the detailed router and the routed ECO stage absorb but the
first full pass asks to be zero. The functional ECO revision `gce_eco`
(specification section 11) is a patch on the frozen RTL, testbench and case
generator in `eco/`. All its testbench runs pass in the simulator
(`make sim_eco`), and its netlist change, equivalence check and sign-off
run are not done. The flow's tools and which runs each step are in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design, top module `gce` |
| `tb/`, `tests/`, `model/` | testbench, generated test cases and their generator, reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stage scripts (OpenROAD commands) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their notes |
| `scripts/` | the floorplan and scan check, the scan shift run, the supply feed points |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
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

`build/` is a link to a folder under /var/cache, made by hand.
