#!/usr/bin/env python3
# ============================================================================
# check_views.py: hand-off views held to the routed layout
# ============================================================================
"""Check the views of one revision against each other and the routed DEF.

Prints one PASS or FAIL line a check and exits 1 on any failure.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
UNUSED_LAYERS = {"TopMetal2": 134, "TopVia2": 133}

FILES = (
    ["gce.gds", "gce.lef", "gce.v", "gce_func.sdc", "gce_shift.sdc"]
    + [f"gce_{corner}.lib" for corner in CORNERS]
    + [f"gce_{corner}.spef" for corner in CORNERS]
)

failures = 0


def verdict(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} views: {text}")
    if not ok:
        failures += 1
    return ok


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

def def_facts(path):
    """Die size in um and signal ports with their directions."""
    units = die = None
    ports = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s.*\+\s+DIRECTION\s+(\w+).*\+\s+USE\s+(\w+)", line)
                if match and match.group(3) == "SIGNAL":
                    ports[match.group(1)] = match.group(2).lower()
    if units is None or die is None:
        sys.exit(f"check_views: no UNITS or DIEAREA line in {path}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (width, height), ports


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'                       # group head
    r'|(\})'                                             # group end
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'               # simple attribute
    r'|(\w+)\s*\(((?:[^;"()]|"[^"]*")*)\)\s*;', re.S)    # complex attribute


def liberty_tree(path):
    """Groups of a Liberty file as nested dicts: kind, name, attributes, groups."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) > 1:
                stack.pop()
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(6)] = match.group(7)
    return root


def groups_of(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def liberty_facts(path):
    """Pins of cell gce with directions, and the worst clock-to-output by pin.

    Bus members count as pins of their own and take the bus direction. The
    clock-to-output of a pin is the largest entry of the delay tables of its
    edge-triggered arcs.
    """
    cells = [cell for library in groups_of(liberty_tree(path), "library")
             for cell in groups_of(library, "cell") if cell["name"] == "gce"]
    if len(cells) != 1:
        return None
    pins = {}
    clock_to_output = {}

    def visit(pin, direction):
        direction = pin["attributes"].get("direction", direction)
        pins[pin["name"]] = direction
        for timing in groups_of(pin, "timing"):
            if timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in groups_of(timing, "cell_rise") + groups_of(timing, "cell_fall"):
                values = table["attributes"].get("values", "")
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values)]
                if numbers:
                    clock_to_output[pin["name"]] = max(clock_to_output.get(pin["name"], 0.0), max(numbers))

    for pin in groups_of(cells[0], "pin"):
        visit(pin, None)
    for bus in groups_of(cells[0], "bus"):
        direction = bus["attributes"].get("direction")
        for pin in groups_of(bus, "pin"):
            visit(pin, direction)
    return pins, clock_to_output


def check_liberty(views, ports):
    facts = {}
    for corner in CORNERS:
        found = liberty_facts(views / f"gce_{corner}.lib")
        if verdict(found is not None, f"gce_{corner}.lib holds a cell gce"):
            facts[corner] = found
    if len(facts) != len(CORNERS):
        return
    for corner in CORNERS:
        pins = facts[corner][0]
        wrong = sorted(name for name, direction in ports.items() if pins.get(name) != direction)
        verdict(not wrong, f"gce_{corner}.lib has {len(ports) - len(wrong)} of {len(ports)} signal ports "
                           f"with their directions ({' '.join(wrong[:10])})")
    same = all(facts[corner][0] == facts["slow"][0] for corner in CORNERS)
    verdict(same, "the three models have the same pins and directions")

    # A fast model that carries the slow clock-to-output hides hold misses at
    # the top, so each output's delay must fall from slow to typical to fast.
    delays = {corner: facts[corner][1] for corner in CORNERS}
    outputs = sorted(set(delays["slow"]) & set(delays["typ"]) & set(delays["fast"]))
    bare = sorted(name for name, direction in ports.items() if direction == "output" and name not in outputs)
    verdict(outputs and not bare, f"{len(outputs)} outputs with clock-to-output arcs in all three models, "
                                  f"{len(bare)} outputs without ({' '.join(bare[:10])})")
    unordered = [name for name in outputs
                 if not delays["slow"][name] > delays["typ"][name] > delays["fast"][name]]
    worst = {corner: max(delays[corner][name] for name in outputs) if outputs else 0.0 for corner in CORNERS}
    print("views: worst clock-to-output (ns): " + ", ".join(f"{corner} {worst[corner]:.3f}" for corner in CORNERS))
    verdict(outputs and not unordered,
            f"clock-to-output falls from slow to typical to fast on {len(outputs) - len(unordered)} of {len(outputs)} "
            f"outputs ({' '.join(unordered[:10])})")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def spef_facts(path):
    """Design name, capacitance unit in farads and the count of nets."""
    scale = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6}
    design = unit = None
    nets = 0
    with open(path, errors="replace") as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * scale.get(words[2].upper(), float("nan"))
            elif line.startswith("*D_NET"):
                nets += 1
    return design, unit, nets


def check_spef(views):
    facts = {corner: spef_facts(views / f"gce_{corner}.spef") for corner in CORNERS}
    for corner, (design, unit, nets) in facts.items():
        verdict(design == "gce" and unit and nets > 0,
                f"gce_{corner}.spef: design {design}, {nets} nets, capacitance unit {unit}")
    counts = {nets for _, _, nets in facts.values()}
    verdict(len(counts) == 1, f"the three SPEF files have the same nets ({sorted(counts)})")
    units = [facts[corner][1] or 0.0 for corner in CORNERS]
    verdict(units[0] > units[1] > units[2], "capacitance falls from slow to typical to fast")


# ----------------------------------------------------------------------------
# GDS, LEF and netlist
# ----------------------------------------------------------------------------

def check_gds(views, die, ports):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(views / "gce.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if not verdict(tops == ["gce"], f"gce.gds has the one top cell gce ({' '.join(tops)})"):
        return
    top = layout.cell("gce")
    box = top.dbbox()
    verdict(abs(box.width() - die[0]) < 1e-3 and abs(box.height() - die[1]) < 1e-3,
            f"gce.gds is {box.width():.2f} x {box.height():.2f} um, the die {die[0]:.2f} x {die[1]:.2f} um")

    used = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in UNUSED_LAYERS.values():
            used += sum(1 for _ in top.begin_shapes_rec(layer_index))
    verdict(used == 0, f"{used} shapes on {' and '.join(UNUSED_LAYERS)} in the whole hierarchy")

    labels = set()
    for layer_index in layout.layer_indexes():
        for shape in top.shapes(layer_index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    missing = sorted(name for name in ports if name not in labels)
    verdict(not missing, f"gce.gds labels {len(ports) - len(missing)} of {len(ports)} signal ports ({' '.join(missing[:10])})")


def check_lef(views, die):
    text = (views / "gce.lef").read_text()
    size = re.search(r"MACRO\s+gce\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if verdict(size is not None, "gce.lef holds the macro gce with its size"):
        width, height = float(size.group(1)), float(size.group(2))
        verdict(abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3,
                f"gce.lef is {width} x {height} um, the die {die[0]:.2f} x {die[1]:.2f} um")


def lef_pins(path):
    """Pin shapes of the macro gce: {pin: sorted (layer, x1, y1, x2, y2)}."""
    pins = {}
    pin = layer = None
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["MACRO", "gce"]:
                inside = True
            elif not inside:
                continue
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
            elif pin and words == ["END", pin]:
                pin = None
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                pins[pin].append((layer, *(round(float(word), 3) for word in words[1:5])))
            elif words == ["END", "gce"]:
                break
    return {name: sorted(shapes) for name, shapes in pins.items()}


def check_same_pins(views, base):
    """The revision must fit the base revision's place in the SoC."""
    ours = lef_pins(views / "gce.lef")
    theirs = lef_pins(base / "gce.lef")
    moved = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    verdict(ours and not moved, f"gce.lef has the {len(theirs)} pins of {base} with the same shapes "
                                f"({' '.join(moved[:10])})")


def check_netlist(views, ports):
    text = (views / "gce.v").read_text()
    module = re.search(r"module\s+gce\s*\((.*?)\);", text, re.S)
    if not verdict(module is not None, "gce.v holds the module gce"):
        return
    declared = set(re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", text))
    bits = {}
    for direction, high, low, name in declared:
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    wrong = sorted(name for name, direction in ports.items() if bits.get(name) != direction)
    verdict(not wrong, f"gce.v declares {len(ports) - len(wrong)} of {len(ports)} signal ports with their directions "
                       f"({' '.join(wrong[:10])})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--same-pins-as", dest="base", help="views of the revision whose pins these must keep")
    args = parser.parse_args()

    views = Path(args.views)
    missing = [name for name in FILES if not (views / name).is_file() or (views / name).stat().st_size == 0]
    verdict(not missing, f"{len(FILES) - len(missing)} of {len(FILES)} view files written ({' '.join(missing)})")
    die, ports = def_facts(args.def_path)
    print(f"views: die {die[0]:.2f} x {die[1]:.2f} um, {len(ports)} signal ports in {args.def_path}")

    checks = [
        ("gce.gds", lambda: check_gds(views, die, ports)),
        ("gce.lef", lambda: check_lef(views, die)),
        ("gce.v", lambda: check_netlist(views, ports)),
        ("gce_slow.lib", lambda: check_liberty(views, ports)),
        ("gce_slow.spef", lambda: check_spef(views)),
    ]
    if args.base:
        checks.append(("gce.lef", lambda: check_same_pins(views, Path(args.base))))
    for name, check in checks:
        if name in missing:
            continue
        try:
            check()
        except Exception as error:
            verdict(False, f"{name} could not be read: {error}")

    print(f"{'FAIL' if failures else 'PASS'} views: {failures} failed checks of the files")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
