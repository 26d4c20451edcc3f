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

This is the trial netlist, taken through placement. Nothing is signed off.
The figures below come from the runs named in the table and recorded in
`runs/`; the layout figures are from run R05 on commit 916f6b6 (RTL) with
the flow of commit 3a18359, and the testbench and mutant figures from
commit df5ff82.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed | 7.5 ns, WNS within -0.375 ns | WNS +0.418 ns, TNS 0 (ideal clocks, estimated wires) | R05 |
| Control clock | 15 ns | +2.44 ns | R05 |
| Throughput per lane | >= 237.5 corrections per 1000 cycles | 250 at LANES = 1 | testbench workload |
| Lane count | 1, 2 or 4, nearest 100,000 cells | LANES = 1 | R02 |
| Cells after synthesis | about 100,000 | 184,492 (37,351 flip-flops) | R05 |
| Die area | <= 7 mm2, 1.5:1, 62% start | 8.055 mm2 (3,476.2 x 2,317.1 um), open | R05 |
| Macro area | 1.092 mm2 | 1.092 mm2 (18 macros) | R05 |
| Local density at channel entries and front stages | <= 60% | 59.5% and 59.7% | R05 |
| Scan | 16 chains, lengths within one | 16 chains of 2,334 and 2,335 | R05 |
| Clock insertion and skew | <= 3.0 ns, <= 0.6 ns | not built yet | |
| Routing, DRC, LVS, IR drop, power | clean, 3% per rail | not run yet | |
| Testbench | every run passes | 11 of 11 pass on the RTL, in the sign-off bench and in the four-state simulator with the RTL's assertions | sign-off bench group, `make sim` |
| Early sign-off (constraints, both modes) | no failed item | passes | CI early step |
| Equivalence of the placed netlist | proved | not proved: no answer within its budget | CI equivalence step |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 and 16 of 20 (commit df5ff82) | sign-off mutants group |
| CI | under 180 min | 41 min on a clean clone (commit c492263) | `make ci` |

Done: the specification, interface and review table; the reference model
and testbench; the RTL at full size; the constraints by mode; synthesis,
floorplan, power grid, scan and placement with the floorplan check; CI.

Open: the outline (8.055 mm2 against 7 mm2, see run record R05 in `runs/`);
the equivalence proof of the placed netlist; the clock tree, routing, GDS
and the full sign-off run; coverage; the functional ECO revision. The open
items are listed in `signoff/pending`.

Known limits: full throughput needs segments of at most about 45 tests at
four lanes and about 180 at one lane (specification section 6.5, run R04).
Assertions in the RTL are checked by `make sim`, not by the sign-off bench,
which runs without them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design, top module `gce` |
| `tb/`, `tests/`, `model/` | testbench, generated test cases and their generator, reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stage scripts (OpenROAD commands) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their notes |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Building and testing

The project needs the tools listed in the notes in `tools/`, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

    make            # synthesis, layout stages, picture and floorplan check
    make ci         # the test command: what CI runs

`build/` is a link to a folder under /var/cache, made by hand.
