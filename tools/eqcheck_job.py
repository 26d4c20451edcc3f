#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py: job file for the equivalence check
# ============================================================================
"""Write DIR/job.yaml and copy the inputs into DIR/in for eqcheck.

usage: eqcheck_job.py DIR NETLIST REFERENCE_DIR [HINT_DIR]

NETLIST is the synthesized, placed or routed netlist. REFERENCE_DIR is the
synthesis folder with ref.v, ref.v.boxes, findings.txt and stages/. The
netlist copy loses its scan outputs, as the reference does, and the scan
enable is held low, so the check compares the functional mode. HINT_DIR is
another synthesis folder whose stages/ guide the search too, for a netlist
that holds logic of both syntheses, such as an ECO's.
"""

import os
import re
import shutil
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
]

THREADS = int(os.environ.get("EQCHECK_THREADS", "4"))
BUDGET_S = 2400

# Findings of the reference that leave a value open in the RTL
OPEN_VALUE_KINDS = ("x", "undriven", "full_case", "parallel_case")


def without_scan_out(text):
    text = re.sub(r"(module\s+gce\s*\()([^;]*)\);",
                  lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");",
                  text, count=1, flags=re.S)
    text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        sys.exit("eqcheck_job: no scan_out output in the netlist")
    return text


def open_values(findings):
    with open(findings) as lines:
        return [line.strip() for line in lines if line.split(" ", 1)[0] in OPEN_VALUE_KINDS]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    work, netlist, reference_dir = (os.path.realpath(p) for p in sys.argv[1:4])
    hint_dir = os.path.realpath(sys.argv[4]) if len(sys.argv) == 5 else None
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    # Inputs
    shutil.copy(os.path.join(reference_dir, "ref.v"), inputs)
    shutil.copy(os.path.join(reference_dir, "ref.v.boxes"), inputs)
    shutil.copytree(os.path.join(reference_dir, "stages"), os.path.join(inputs, "stages"))
    hints = ["in/stages"]
    if hint_dir:
        shutil.copytree(os.path.join(hint_dir, "stages"), os.path.join(inputs, "stages_more"))
        hints.append("in/stages_more")
    with open(netlist) as source, open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(without_scan_out(source.read()))

    # An x of the reference is a value that the RTL leaves open, such as a
    # case default. Such values may take any value, and only where the
    # findings name them.
    opened = open_values(os.path.join(reference_dir, "findings.txt"))
    golden_x = "dont_care" if opened else "free"
    for finding in opened:
        print(f"eqcheck_job: golden_x {golden_x} for the finding '{finding}'")

    # Job
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'gce'",
        "verilog_design2_top: 'gce'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in LIBERTY) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        # ctl_clk is clk through the control clock gate, so two clocks reach
        # the registers and the pulse rule has to be off.
        "control_rule: off",
        # Every register is cleared through the reset synchronizers after
        # four clk cycles of reset. ctl_phase is held high meanwhile, so that
        # the control clock ticks and clears its registers too.
        "reset: {rst_n: 0, ctl_rst_n: 0, ctl_phase: 1}",
        "reset_cycles: 8",
        "constants: {scan_en: 0}",
        "hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        f"threads: {THREADS}",
        f"budget_wall_s: {BUDGET_S}",
        "report_json: 'report.json'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
