#!/usr/bin/env python3
# ============================================================================
# unit_table.py: cells, flip-flops and area by unit of gce
# ============================================================================
import re
import sys

MACRO = re.compile(r"RM_IHPSG13_")
FLOP = re.compile(r"sg13g2_s?df")


def read_report(path):
    modules = {}
    name = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"=== (.+?) ===", line)
        if header:
            name = None if header.group(1) == "design hierarchy" else header.group(1)
            if name:
                modules[name] = {"cells": 0, "flops": 0, "area": 0.0,
                                 "macros": 0, "macro_area": 0.0, "children": {}}
            in_submodules = False
            continue
        if name is None:
            continue
        fields = line.split()
        if len(fields) == 3 and fields[1:] == ["-", "submodules"]:
            in_submodules = True
            continue
        if in_submodules and len(fields) == 3 and fields[1] == "-":
            modules[name]["children"][fields[2]] = int(fields[0])
            continue
        if len(fields) == 3 and fields[2].startswith(("sg13g2_", "RM_")):
            count, area, cell = int(fields[0]), float(fields[1]), fields[2]
            entry = modules[name]
            if MACRO.match(cell):
                entry["macros"] += count
                entry["macro_area"] += area
            else:
                entry["cells"] += count
                entry["area"] += area
                if FLOP.match(cell):
                    entry["flops"] += count
    return modules


def total(modules, name):
    entry = modules[name]
    sums = {key: entry[key] for key in ("cells", "flops", "area", "macros", "macro_area")}
    for child, count in entry["children"].items():
        below = total(modules, child)
        for key in sums:
            sums[key] += count * below[key]
    return sums


def main():
    modules = read_report(sys.argv[1])
    top = sys.argv[2] if len(sys.argv) > 2 else "gce"
    rows = [("(top level)", {key: modules[top][key]
                             for key in ("cells", "flops", "area", "macros", "macro_area")})]
    for child in sorted(modules[top]["children"]):
        rows.append((child, total(modules, child)))
    rows.append(("total", total(modules, top)))

    print(f"{'unit':<20} {'cells':>8} {'flops':>7} {'area_um2':>12} {'macros':>6} {'macro_um2':>12}")
    for label, sums in rows:
        print(f"{label:<20} {sums['cells']:>8} {sums['flops']:>7} {sums['area']:>12.1f} "
              f"{sums['macros']:>6} {sums['macro_area']:>12.1f}")
    for name in sorted(modules):
        if name != top and modules[name]["children"]:
            for child, count in modules[name]["children"].items():
                sums = total(modules, child)
                print(f"  {name} holds {count} x {child}: {sums['cells']} cells, "
                      f"{sums['flops']} flops, {sums['area']:.1f} um2 each")


if __name__ == "__main__":
    main()
