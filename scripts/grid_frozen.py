#!/usr/bin/env python3
# ============================================================================
# grid_frozen.py: supply wiring of two DEFs compared
# ============================================================================

import argparse
import collections
import re
import sys

SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"FAIL grid_frozen: {message}")
    sys.exit(1)


def statements(handle, first):
    """Statements of a DEF section, from the line after its header to END."""
    statement = ""
    for line in handle:
        if line.strip().startswith("END "):
            if statement.strip():
                fail(f"unterminated statement at the end of {first}: {statement[:80]}")
            return
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            yield statement.strip()
            statement = ""
    fail(f"no END after {first}")


def read_def(path):
    """Via definitions, and the routed special wiring of each supply net."""
    vias = {}
    wiring = {}
    sections = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            match = re.match(r"^(VIAS|SPECIALNETS)\s+(\d+)\s*;", line)
            if not match:
                continue
            section, count = match.group(1), int(match.group(2))
            sections.add(section)
            found = 0
            for statement in statements(handle, section):
                found += 1
                name = statement.split()[1]
                if section == "VIAS":
                    vias[name] = " ".join(statement.split()[2:])
                elif name in SUPPLIES:
                    wiring[name] = read_wires(statement, path)
            if found != count:
                fail(f"{path}: {section} declares {count} entries and holds {found}")
    for section in ("VIAS", "SPECIALNETS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    for net in SUPPLIES:
        if not wiring.get(net):
            fail(f"{path} has no routed special wiring on {net}")
    return vias, wiring


def read_wires(statement, path):
    """Each wire element as (layer, width, shape, points and via), counted."""
    wires = collections.Counter()
    body = statement.rstrip(";")
    parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s", body)
    for part in parts[1:]:
        part = re.split(r"\+\s*USE\s", part)[0]
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2:
            fail(f"{path}: cannot read the wire '{part.strip()[:80]}'")
        layer, width = tokens[0], tokens[1]
        shape = ""
        rest = tokens[2:]
        if rest[:2] == ["+", "SHAPE"]:
            shape = rest[2]
            rest = rest[3:]
        points = []
        via = ""
        last = None
        index = 0
        while index < len(rest):
            if rest[index] == "(":
                end = rest.index(")", index)
                values = rest[index + 1:end]
                if len(values) not in (2, 3):
                    fail(f"{path}: cannot read the point {' '.join(values)} on {layer}")
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                last = (x, y)
                points.append(last + tuple(values[2:]))
                index = end + 1
            elif rest[index] == "+":
                fail(f"{path}: cannot read '{' '.join(rest[index:index + 3])}' on {layer}")
            else:
                via += rest[index] + " "
                index += 1
        if not points:
            fail(f"{path}: a wire on {layer} has no point")
        wires[(layer, width, shape, tuple(points), via.strip())] += 1
    if not wires:
        fail(f"{path}: a supply net has no wire")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the changed layout")
    arguments = parser.parse_args()

    base_vias, base = read_def(arguments.base)
    eco_vias, eco = read_def(arguments.eco)

    differ = 0
    for net in SUPPLIES:
        by_layer = collections.defaultdict(lambda: [0, 0, 0])
        for wire, count in base[net].items():
            by_layer[wire[0]][0] += count
        for wire in set(base[net]) | set(eco[net]):
            layer = wire[0]
            gone = base[net][wire] - eco[net][wire]
            if gone > 0:
                by_layer[layer][1] += gone
            elif gone < 0:
                by_layer[layer][2] -= gone
        used = {wire[4].split()[0] for wire in base[net] if wire[4]}
        for name in sorted(used):
            if base_vias.get(name) != eco_vias.get(name):
                print(f"{net}: via {name} is defined differently")
                differ += 1
        for layer in sorted(by_layer):
            total, gone, new = by_layer[layer]
            print(f"{net} {layer}: {total} wires in the base, {gone} gone, {new} new")
            differ += gone + new

    if differ:
        fail(f"the supply wiring of {arguments.eco} differs from the base in {differ} places")
    layers = sorted({wire[0] for net in SUPPLIES for wire in base[net]})
    print(f"PASS grid_frozen: VDD and VSS wiring equal to the base on {', '.join(layers)}")


if __name__ == "__main__":
    main()
