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
run through the whole sign-off in both modes. It is not signed off: the
die area exceeds its cap, and the last sign-off run (S4) had not ended its
routing, goals and record checks at landing. The RTL is frozen at the RTL
of commit 7836e5a, and the outline is fixed at 3,476.16 x 2,317.14 um
(8.055 mm2), which exceeds the 7 mm2 cap. Layout figures come from run R11
(commit 306c0ac, `runs/eco_r11.rst`) and the sign-off figures from run S4
on that layout (commit ed8c97b, `runs/signoff_s4.rst`); the testbench
figures are from commit 8cfa4a2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, routed | 7.5 ns, setup met | met in both modes at every corner (sign-off slack group, 36 of 36); flow +0.106 ns at the RC corners | S4, R11 |
| Hold, fast corner | met | met in both modes (sign-off); flow +0.105 ns at the RC corners | S4, R11 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | S4 |
| DRC, LVS, IR drop | clean, 3% per rail | pass, pass, pass | S4 |
| RTL match, equivalence, gate simulation | pass | pass | S4 |
| Power on the workload | reported | power check passed (96.2 mW at the typical corner on R10, run S2) | S4, S2 |
| Routing check, goals, record | pass | not ended at landing | S4 |
| Throughput per lane | >= 237.5 corrections per 1000 cycles | 249 at LANES = 1 | testbench workload |
| Lane count | 1, 2 or 4, nearest 100,000 cells | LANES = 1 | R02 |
| Cells after synthesis | about 100,000 | 184,492 (37,351 flip-flops) | R05 |
| Die area | <= 7 mm2, 1.5:1, 62% start | 8.055 mm2 (3,476.16 x 2,317.14 um), open | R05, frozen |
| Macro area | 1.092 mm2 | 1.092 mm2 (18 macros) | R05 |
| Local density at channel entries | <= 60% | densest window 59.7% | R11 |
| Scan | 16 chains, lengths within one, shift through every chain | 16 chains of 2,334 and 2,335, all pass the shift run; a broken copy fails | R11, `make scan_shift` |
| Reset | no control output unknown after reset | none on the RTL and the routed netlist | R11, `make reset_x` |
| Clock insertion, slow / fast | <= 3.0 ns | 2.890 / 1.424 ns | R11, `make clock_report` |
| Clock skew, slow / fast | <= 0.6 ns | 0.547 / 0.343 ns | R11, `make clock_report` |
| Router violations, unrouted nets | none | 0, 0 | R11, `make route_check` |
| Equivalence of the routed netlist with the RTL | proved | proved | R11, `make equivalence` |
| Coverage | 90% of lines and branches | 99.87% and 99.81% | sign-off coverage group (S2); passed in S4 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 28 of 30 and 17 of 20 (S2); passed in S4; survivors in `runs/mutant_survivors.rst` | sign-off mutants group |
| CI | under 180 min, flow through detailed routing | passed in 2,072 s on the landing of commit a6d729d (flow before the ECO stage); not timed since | `make ci` |

Open: the outline and die area (the context storage needs an architecture
change, see specification section 10.5), which have rows in
`signoff/pending`, and the routing, goals and record checks of sign-off,
which had not ended in S4 at landing. The functional ECO revision is not
started. The flow's tools and which runs each step are in `tools/`.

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
| `runs/` | run table and run records |

## Building and testing

The project needs the tools listed in the notes in `tools/`, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

    make            # synthesis, layout to the routed GDS, views, picture and checks
    make signoff    # the project's own checks, then the whole sign-off run
    make ci         # the test command: what CI runs

`build/` is a link to a folder under /var/cache, made by hand.
