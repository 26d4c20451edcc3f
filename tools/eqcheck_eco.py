#!/usr/bin/env python3
# ============================================================================
# eqcheck_eco.py: eqcheck jobs of the functional ECO
# ============================================================================
"""Changed compare points, and checks of a patched netlist, with eqcheck.

usage: eqcheck_eco.py points DIR BASE CHANGED BOXES POINTS
       eqcheck_eco.py check DIR PATCHED CHANGED BOXES TRACE

points compares the base netlist with the changed one, register by
register, and writes every compare point that differs to POINTS, with the
registers that only the changed netlist has. Those registers are cut into
inputs of both netlists first, so that their cones do not hide the points.

check compares a patched base netlist with the changed one. It exits 0 on a
proof, 1 on a difference (whose trace it copies to TRACE), and 2 when it has
no answer. Without an answer it compares the patched netlist with the
changed RTL, and a proof there exits 0 as well.
"""

import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
]
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eqcheck_job import without_scan_out  # noqa: E402

THREADS = int(os.environ.get("EQCHECK_THREADS", "4"))
BUDGET_S = 600

INSTANCE = re.compile(r"^(\s*\S+\s+)\\(\S+\$_\w+_)\s", re.M)


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def registers(text):
    return [match.group(2) for match in INSTANCE.finditer(text)]


def job(work, extra):
    lines = [
        "input_paths:",
        "  - ['in/base.v', 'in/ref.v.boxes']",
        "  - ['in/changed.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'gce'",
        "verilog_design2_top: 'gce'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in LIBERTY) + "]",
        "registers: paired",
        "clock: ['clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {THREADS}",
        f"budget_wall_s: {BUDGET_S}",
        "report_json: 'report.json'",
    ] + extra
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")


def run(work):
    with open(os.path.join(work, "eqcheck.log"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    verdict = ""
    with open(os.path.join(work, "eqcheck.log")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    return status, verdict


def prepare(work, base_text, changed_text, boxes):
    work = os.path.realpath(work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(boxes, inputs)
    with open(os.path.join(inputs, "base.v"), "w") as out:
        out.write(base_text)
    with open(os.path.join(inputs, "changed.v"), "w") as out:
        out.write(changed_text)
    return work


# ----------------------------------------------------------------------------
# Changed points
# ----------------------------------------------------------------------------

def cut(text, names, remove):
    """Each named register becomes an input eco_cut_N of the netlist."""
    ports = [f"eco_cut_{index}" for index in range(len(names))]
    for port, name in zip(ports, names):
        if remove:
            match = re.search(r"\n\s*\w+\s+\\" + re.escape(name) + r"\s+\((.*?)\);\n", text, re.S)
            if not match:
                sys.exit(f"eqcheck_eco: no register {name}")
            q = re.search(r"\.Q\((.*?)\)", match.group(1)).group(1).strip()
            text = text[:match.start()] + f"\n  assign {q} = {port};\n" + text[match.end():]
    text = re.sub(r"(module\s+gce\s*\([^;]*?)\);", lambda m: m.group(1) + ", " + ", ".join(ports) + ");",
                  text, count=1, flags=re.S)
    text = re.sub(r"(\n\s*output\s+\[15:0\]\s+scan_out\s*;\n)",
                  lambda m: m.group(1) + "".join(f"  input {port};\n" for port in ports), text, count=1)
    return text


def points(work, base_path, changed_path, boxes, out_path):
    base_text = open(base_path).read()
    changed_text = open(changed_path).read()
    base_keys = {register_key(name) for name in registers(base_text)}
    new = [name for name in registers(changed_text) if register_key(name) not in base_keys]
    work = prepare(work, cut(base_text, new, False), cut(changed_text, new, True), boxes)
    job(work, ["search: points", "max_reported_differences: 5000"])
    status, verdict = run(work)
    with open(os.path.join(work, "report.json")) as handle:
        report = json.load(handle)
    found = []
    for reason in report.get("reasons", []):
        if reason.get("code") == "points-left":
            found = reason.get("objects", [])
            if len(found) != reason.get("objects_count"):
                sys.exit(f"eqcheck_eco: {reason.get('objects_count')} points differ, {len(found)} listed")
    # A point that the sweep leaves open is not patched. Every round's check
    # compares all points, so one that does differ fails that check.
    undecided = [item for item in found if not item.startswith("differs ")]
    found = [item for item in found if item.startswith("differs ")]
    if not found:
        sys.exit(f"eqcheck_eco: no list of differing points ({verdict}; {len(undecided)} undecided)")
    for item in undecided:
        print(f"eqcheck_eco: left open by the sweep, not patched: {item.split(' ', 1)[1]}")
    with open(out_path, "w") as out:
        for item in found:
            name = item.split(" ", 1)[1]
            if name.endswith(":data"):
                instance = name[:-len(":data")]
                kind = "clock_gate" if instance.endswith("u_cell") else "register"
                out.write(f"{kind} {instance}\n")
            elif ".u_macro." in name:
                instance, pin = name.rsplit(".", 1)
                out.write(f"macro {instance} {pin}\n")
            else:
                out.write(f"output {name}\n")
        for name in new:
            out.write(f"new_register {name}\n")
    print(f"eqcheck_eco: {len(found)} compare points differ, {len(new)} new registers: {' '.join(new)}")


# ----------------------------------------------------------------------------
# Check of a patched netlist
# ----------------------------------------------------------------------------

def check(work, patched_path, changed_path, boxes, trace_path):
    patched_text = without_scan_out(open(patched_path).read())
    changed_text = without_scan_out(open(changed_path).read())

    # Registers whose kind changed get the patched netlist's names.
    names = {register_key(name): name for name in registers(patched_text)}
    changed_text = INSTANCE.sub(
        lambda m: m.group(1) + "\\" + names.get(register_key(m.group(2)), m.group(2)) + " ", changed_text)
    # The changed netlist is the golden one, because eqcheck takes the cells
    # that layout adds (antenna diodes, fill) only in the candidate.
    work = prepare(work, changed_text, patched_text, boxes)
    job(work, ["trace_vcd: 'trace.vcd'"])
    status, verdict = run(work)
    print(f"eqcheck_eco: {verdict}")
    if status == 1:
        with open(os.path.join(work, "eqcheck.log")) as log:
            for line in log:
                if "Found difference for" in line:
                    print("eqcheck_eco: " + line.split("Found difference for", 1)[1].strip())
                    break
        shutil.copy(os.path.join(work, "trace.vcd"), trace_path)
    if status == 2:
        status = check_against_rtl(work, patched_path, changed_path, boxes)
    sys.exit(status if status in (0, 1) else 2)


def check_against_rtl(work, patched_path, changed_path, boxes):
    """Proves the patched netlist against the changed RTL itself.

    Where the changed netlist was mapped in another form than the base, as
    its multipliers can be, the compare of the two netlists can stay open.
    The reference job of the equivalence check then compares the patched
    netlist with the changed RTL, guided by the stages of both syntheses,
    since the patched netlist holds logic of both. Only a proof counts.
    """
    rtl_work = os.path.realpath(work) + "_rtl"
    changed_dir = os.path.dirname(os.path.realpath(changed_path))
    base_dir = os.path.dirname(os.path.realpath(boxes))
    os.makedirs(rtl_work, exist_ok=True)
    subprocess.check_call([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "eqcheck_job.py"),
                           rtl_work, patched_path, changed_dir, base_dir])
    status, verdict = run(rtl_work)
    print(f"eqcheck_eco: against the changed RTL: {verdict}")
    return 0 if status == 0 else 2


def main():
    if len(sys.argv) != 7 or sys.argv[1] not in ("points", "check"):
        sys.exit(__doc__.strip())
    if sys.argv[1] == "points":
        points(*sys.argv[2:7])
    else:
        check(*sys.argv[2:7])


if __name__ == "__main__":
    main()
