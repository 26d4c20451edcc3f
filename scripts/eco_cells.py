#!/usr/bin/env python3
# ============================================================================
# eco_cells.py: cells added, removed and moved by the ECO
# ============================================================================

import argparse
import re
import sys

LIMIT = 150

# Fill cells are taken out and put back around every change, so they are
# counted apart and not against the limit.
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"FAIL eco_cells: {message}")
    sys.exit(1)


def read_components(path):
    """Every component of a DEF: name to (master, status, x, y, orientation)."""
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        inside = False
        expected = None
        statement = ""
        for line in handle:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside = True
                    expected = int(match.group(1))
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{path}: cannot read the component '{statement.strip()[:80]}'")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if placement:
                status, x, y, orient = placement.groups()
                cells[name] = (master, status, int(x), int(y), orient)
            else:
                cells[name] = (master, "UNPLACED", 0, 0, "")
            statement = ""
    if expected is None:
        fail(f"{path}: no COMPONENTS section")
    if len(cells) != expected:
        fail(f"{path}: {len(cells)} components read, the section gives {expected}")
    return cells


def compare(base, eco):
    added = sorted(name for name in eco if name not in base)
    removed = sorted(name for name in base if name not in eco)
    moved = []
    resized = []
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        if before[2:] != after[2:]:
            moved.append(name)
        if before[0] != after[0]:
            resized.append(name)
    return added, removed, moved, resized


def is_fill(cells, name):
    return bool(FILL.match(cells[name][0]))


def main():
    parser = argparse.ArgumentParser(description="Count the cells that the ECO adds, removes and moves.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the changed layout")
    parser.add_argument("--list", help="file for the names of the counted cells")
    arguments = parser.parse_args()

    base = read_components(arguments.base)
    eco = read_components(arguments.eco)
    added, removed, moved, resized = compare(base, eco)

    fill_added = [n for n in added if is_fill(eco, n)]
    fill_removed = [n for n in removed if is_fill(base, n)]
    added = [n for n in added if not is_fill(eco, n)]
    removed = [n for n in removed if not is_fill(base, n)]
    moved = [n for n in moved if not is_fill(eco, n)]
    resized = [n for n in resized if not is_fill(eco, n)]

    masters = {}
    for name in added:
        masters[eco[name][0]] = masters.get(eco[name][0], 0) + 1
    total = len(added) + len(removed) + len(moved) + len([n for n in resized if n not in moved])
    print(f"eco_cells: base {len(base)} components, changed {len(eco)}")
    print(f"eco_cells: added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    print("eco_cells: added by master: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    print(f"eco_cells: fill cells taken out {len(fill_removed)}, put in {len(fill_added)} (not counted)")
    if arguments.list:
        with open(arguments.list, "w") as out:
            for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
                for name in names:
                    out.write(f"{kind} {name}\n")
    if total > LIMIT:
        fail(f"{total} cells added, removed, moved or resized, over the limit of {LIMIT}")
    print(f"PASS eco_cells: {total} cells added, removed, moved or resized, within {LIMIT}")


if __name__ == "__main__":
    main()
