#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed design against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]

BANK = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BUFFER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_FLOPS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
PLAIN_FLOPS = ("sg13g2_dfrbpq_", "sg13g2_dfrbp_")
# Cells that a chain passes through: buffers, inverters and, from R18, the
# delay cells that hold repair puts in front of the first flop of a chain.
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate4sd")

UTILIZATION_RANGE = (55.0, 66.0)
PENDING_PREFIX = "check_floorplan/"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

# Fill cells of a routed database take no part in the checks.
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
ROUTED = False

def read_settings(path):
    values = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [item.strip() for item in body.split(";") if item.strip()]


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

        self.components = {}
        for item in def_statements(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
            else:
                name, master = item.split()[1:3]
                self.components[unescape(name)] = (master, None, None, None)

        self.pins = {}
        for item in def_statements(text, "PINS"):
            name = item.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            special = "+ USE POWER" in item or "+ USE GROUND" in item or "+ SPECIAL" in item
            self.pins[unescape(name)] = (
                layer.group(1) if layer else None,
                int(place.group(1)) / self.units if place else None,
                int(place.group(2)) / self.units if place else None,
                special,
            )

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+[1-9]\d*\s+\+\s+SHAPE\s+\w+\s+\([^)]*\)\s+\(",
                                             "\n".join(def_statements(text, "SPECIALNETS"))))
        self.net_layers = set()
        self.nets = {}
        for item in def_statements(text, "NETS"):
            words = item.split()
            name = unescape(words[1])
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
            self.nets[name] = [(unescape(inst), pin) for inst, pin in pins]
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    """Results by item. A failure is accepted only under a pending row
    check_floorplan/ITEM, where ITEM is the name with underscores."""

    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.covered = set()
        self.unjudged = set()

    def not_judged(self, name, detail):
        self.unjudged.add(name.replace(" ", "_"))
        print(f"NOTE {name}: not judged, {detail}")

    def result(self, name, passed, detail):
        key = name.replace(" ", "_")
        if passed:
            print(f"PASS {name}: {detail}")
        elif key in self.pending:
            self.covered.add(key)
            print(f"PENDING {name}: {detail} [accepted as pending: {self.pending[key]}]")
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1

    def stale_rows(self):
        for key in sorted(set(self.pending) - self.covered - self.unjudged):
            print(f"FAIL pending row {PENDING_PREFIX}{key}: nothing fails under it, so it must be removed")
            self.failures += 1


def read_pending(path):
    """Rows 'check_floorplan/ITEM  reason' of the open items list. They hold
    no colon, so sign-off passes over them."""
    rows = {}
    if not path or not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or not words[0].startswith(PENDING_PREFIX):
                continue
            reason = words[1].strip() if len(words) > 1 else ""
            if len(reason.split()) < 3:
                sys.exit(f"check_floorplan: the pending row {words[0]} needs a reason of three words or more")
            rows[words[0][len(PENDING_PREFIX):]] = reason
    return rows


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design.components.items():
        if master in (BANK, BUFFER) and x is not None:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, (x, y, x + width, y + height))
    return boxes


def check_macros(design, sizes, report):
    boxes = macro_boxes(design, sizes)
    banks = sum(1 for master, _, _ in boxes.values() if master == BANK)
    buffers = sum(1 for master, _, _ in boxes.values() if master == BUFFER)
    report.result("macro count", banks == 16 and buffers == 2, f"{banks} banks, {buffers} 512x64 macros placed")

    wrong = [name for name, (_, orient, _) in boxes.items() if orient not in ("N", "FS")]
    report.result("macro orientation", not wrong, "R0 or MX only" + (f"; not so: {', '.join(wrong)}" if wrong else ""))

    facing = []
    for name, (master, orient, box) in boxes.items():
        index = re.search(r"u_bank_(\d+)\.", name)
        if master == BANK and index:
            upper = int(index.group(1)) % 4 < 2
            if orient != ("N" if upper else "FS"):
                facing.append(name)
        elif master == BUFFER:
            if name.startswith("u_rob_unit.") and orient != "FS":
                facing.append(name)
            if name.startswith("u_vbuf_unit.") and orient != "N":
                facing.append(name)
    report.result("macro pins facing", not facing, "banks face their channels, reorder north, vertex buffer south"
                  + (f"; not so: {', '.join(facing)}" if facing else ""))
    return boxes


def halo_boxes(boxes, halo):
    halos = []
    for name, (master, orient, (x1, y1, x2, y2)) in boxes.items():
        pin_edge = "south" if orient == "N" else "north"
        halos.append((name, (x1 - halo, y1, x1, y2)))
        halos.append((name, (x2, y1, x2 + halo, y2)))
        if pin_edge != "south":
            halos.append((name, (x1 - halo, y1 - halo, x2 + halo, y1)))
        if pin_edge != "north":
            halos.append((name, (x1 - halo, y2, x2 + halo, y2 + halo)))
    return halos


def cell_boxes(design, sizes):
    cells = []
    for name, (master, x, y, orient) in design.components.items():
        if master in (BANK, BUFFER) or master not in sizes or x is None or FILL.match(master):
            continue
        width, height = sizes[master]
        cells.append((name, master, (x, y, x + width, y + height)))
    return cells


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_keepouts(cells, boxes, halo, report):
    halos = halo_boxes(boxes, halo)
    blocked = [(name, box) for name, (_, _, box) in boxes.items()] + halos
    bucket = 100.0
    grid = defaultdict(list)
    for owner, box in blocked:
        for gx in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
            for gy in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                grid[(gx, gy)].append((owner, box))
    inside = []
    for name, _, box in cells:
        for owner, keepout in grid.get((int(box[0] // bucket), int(box[1] // bucket)), []):
            if overlaps(box, keepout):
                inside.append(f"{name} at {owner}")
                break
    report.result("keep-outs", not inside, f"{halo:g} um halos on pinless macro edges, {len(inside)} cells inside"
                  + (f", such as {inside[0]}" if inside else ""))


def check_utilization(design, sizes, cells, boxes, report):
    x1, y1, x2, y2 = design.die
    margin_x = float(SETTINGS["core_margin_x"])
    margin_y = float(SETTINGS["core_margin_y"])
    core_area = (x2 - x1 - 2 * margin_x) * (y2 - y1 - 2 * margin_y)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in cells)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in boxes.values())
    value = 100.0 * (cell_area + macro_area) / core_area
    low, high = UTILIZATION_RANGE
    detail = (f"{value:.1f}% ({cell_area / 1e6:.3f} mm2 cells, {macro_area / 1e6:.3f} mm2 macros, "
              f"{core_area / 1e6:.3f} mm2 core)")
    if ROUTED:
        report.not_judged("utilization", f"{detail}; the range is the placement's")
    else:
        report.result("utilization", low <= value <= high, f"{detail}, allowed {low:g} to {high:g}%")
    aspect = (x2 - x1) / (y2 - y1)
    report.result("outline", abs(aspect - float(SETTINGS["die_aspect"])) < 0.01 and (x2 - x1) * (y2 - y1) <= 7.0e6,
                  f"die {x2 - x1:.1f} x {y2 - y1:.1f} um, aspect {aspect:.3f}, {(x2 - x1) * (y2 - y1) / 1e6:.3f} mm2 of at most 7")


def window_overlap(box, window):
    if not overlaps(box, window):
        return 0.0
    return (min(box[2], window[2]) - max(box[0], window[0])) * (min(box[3], window[3]) - max(box[1], window[1]))


def check_density(design, cells, boxes, report):
    """Windows of the local density rule on a grid from the core origin: those
    over a bank channel entry, and those that hold a front stage register."""
    size = float(SETTINGS["local_window"])
    limit = float(SETTINGS["local_max_density"])
    reach = float(SETTINGS["entry_reach"])
    margin_x = float(SETTINGS["core_margin_x"])
    margin_y = float(SETTINGS["core_margin_y"])
    x1, y1, x2, y2 = design.die
    core = (x1 + margin_x, y1 + margin_y, x2 - margin_x, y2 - margin_y)

    def window_of(x, y):
        return (int((x - core[0]) // size), int((y - core[1]) // size))

    def window_box(key):
        return (core[0] + key[0] * size, core[1] + key[1] * size,
                core[0] + (key[0] + 1) * size, core[1] + (key[1] + 1) * size)

    banks = [box for master, _, box in boxes.values() if master == BANK]
    entries = []
    if banks:
        field_west = min(box[0] for box in banks)
        rows_of_banks = sorted({(box[1], box[3]) for box in banks})
        for (_, low_top), (high_bottom, _) in zip(rows_of_banks, rows_of_banks[1:]):
            if high_bottom - low_top > 40.0:
                entries.append((max(core[0], field_west - reach), low_top, field_west + reach, high_bottom))

    entry_windows = set()
    for zone in entries:
        low = window_of(zone[0], zone[1])
        high = window_of(zone[2] - 1e-3, zone[3] - 1e-3)
        entry_windows.update((i, j) for i in range(low[0], high[0] + 1) for j in range(low[1], high[1] + 1))

    pattern = re.compile("|".join(SETTINGS["front_stage_cells"].split()))
    front_windows = set()
    front_count = 0
    for name, _, box in cells:
        if pattern.search(name):
            front_count += 1
            front_windows.add(window_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    watched = entry_windows | front_windows
    blocked = [box for _, _, box in boxes.values()] + [box for _, box in halo_boxes(boxes, float(SETTINGS["macro_halo"]))]
    load = defaultdict(float)
    for _, _, box in cells:
        low = window_of(box[0], box[1])
        high = window_of(box[2] - 1e-3, box[3] - 1e-3)
        for i in range(low[0], high[0] + 1):
            for j in range(low[1], high[1] + 1):
                if (i, j) in watched:
                    load[(i, j)] += window_overlap(box, window_box((i, j)))

    def densest(windows):
        worst, where, over = 0.0, None, 0
        for key in windows:
            window = window_box(key)
            clipped = (max(window[0], core[0]), max(window[1], core[1]), min(window[2], core[2]), min(window[3], core[3]))
            free = max(0.0, clipped[2] - clipped[0]) * max(0.0, clipped[3] - clipped[1])
            free -= sum(window_overlap(box, clipped) for box in blocked)
            if free < 0.25 * size * size:
                continue
            density = load[key] / free
            over += density > limit + 1e-9
            if density > worst:
                worst, where = density, window
        return worst, where, over

    worst, where, over = densest(entry_windows)
    report.result("channel entry density", len(entries) == 4 and worst <= limit + 1e-9,
                  f"{len(entries)} entries, {len(entry_windows)} windows of {size:g} um, {over} over "
                  f"{100 * limit:.0f}%, densest {100 * worst:.1f}%"
                  + (f" at ({where[0]:.0f}, {where[1]:.0f})" if where else ""))
    worst, where, over = densest(front_windows)
    report.result("front stage density", front_count > 0 and worst <= limit + 1e-9,
                  f"{front_count} front stage registers in {len(front_windows)} windows, {over} over "
                  f"{100 * limit:.0f}%, densest {100 * worst:.1f}%"
                  + (f" at ({where[0]:.0f}, {where[1]:.0f})" if where else ""))


def check_pins(design, boxes, report):
    x1, y1, x2, y2 = design.die
    reach = float(SETTINGS["corner_reach"])
    banks = [box for master, _, box in boxes.values() if master == BANK]
    field_bottom = min((box[1] for box in banks), default=y2)
    reorder_top = max((box[3] for name, (_, _, box) in boxes.items() if name.startswith("u_rob_unit.")), default=y1)
    corner = [pattern.replace("*", ".*") for pattern in SETTINGS["corner_pins"].split()]
    wrong = []
    layers = set()
    for name, (layer, x, y, special) in design.pins.items():
        if special:
            continue
        layers.add(layer)
        base = name.split("[")[0]
        west, east = abs(x - x1) < 1.0, abs(x - x2) < 1.0
        south, north = abs(y - y1) < 1.0, abs(y - y2) < 1.0
        if base.startswith("src_"):
            good = west and y >= (y1 + y2) / 2
        elif base.startswith("pt_"):
            good = east and reorder_top < y < field_bottom
        elif base.startswith("scan_"):
            good = south and x <= (x1 + x2) / 2
        elif any(re.fullmatch(pattern, base) for pattern in corner):
            good = (west and y <= y1 + reach) or (south and x <= x1 + reach)
        else:
            good = False
        if not good:
            wrong.append(name)
    report.result("pin sides", not wrong and len(design.pins) > 0,
                  f"{len(design.pins)} pins" + (f", {len(wrong)} misplaced, such as {wrong[0]}" if wrong else ", all on their edges"))
    signal_layers = layer_range(SETTINGS["signal_layer_bottom"], SETTINGS["signal_layer_top"])
    report.result("pin layers", layers <= set(signal_layers), f"pins on {', '.join(sorted(l for l in layers if l))}")


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def layer_range(bottom, top):
    return LAYERS[LAYERS.index(bottom):LAYERS.index(top) + 1]


def check_layers(design, report):
    signal = layer_range(SETTINGS["signal_layer_bottom"], SETTINGS["signal_layer_top"])
    report.result("signal layers", signal == LAYERS[:5], f"{signal[0]} to {signal[-1]} in the settings")
    supply = SETTINGS["supply_layers"].split()
    report.result("supply layers", supply == ["Metal1", "Metal5", "TopMetal1"], f"{', '.join(supply)} in the settings")
    grid = {layer for layer in design.special_layers if layer in LAYERS}
    report.result("grid layers", grid == set(supply), f"grid drawn on {', '.join(sorted(grid)) or 'nothing'}")
    used = {layer for layer in design.net_layers if layer in LAYERS}
    top2 = "TopMetal2" in grid | used | {pin[0] for pin in design.pins.values()}
    report.result("unused layers", not top2 and used <= set(signal),
                  "nothing on TopMetal2" if not top2 else "TopMetal2 is used")


def trace_chains(design, report):
    masters = {name: master for name, (master, _, _, _) in design.components.items()}
    plain = [name for name, master in masters.items() if master.startswith(PLAIN_FLOPS)]
    flops = {name for name, master in masters.items() if master.startswith(SCAN_FLOPS)}
    report.result("scan flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops")

    loads = defaultdict(list)
    output_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            if inst != "PIN" and pin in ("Q", "X", "Y"):
                output_net[inst] = net
    nets_of_pin = defaultdict(list)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                nets_of_pin[pin].append(net)

    def next_flops(net, seen):
        found = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("OUT", pin))
            elif inst in flops:
                if pin == "SCD":
                    found.append(("FLOP", inst))
            elif masters.get(inst, "").startswith(REPEATERS) and inst in output_net and inst not in seen:
                seen.add(inst)
                found.extend(next_flops(output_net[inst], seen))
        return found

    chains = int(SETTINGS["scan_chains"])
    lengths = []
    ends = []
    problems = []
    covered = set()
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        nets = nets_of_pin.get(port, [])
        if not nets:
            problems.append(f"{port} unconnected")
            continue
        found = next_flops(nets[0], set())
        length = 0
        last = None
        while True:
            step = [item for item in found if item[0] == "FLOP"]
            if len(step) != 1:
                outs = [item for item in found if item[0] == "OUT"]
                if not step and len(outs) == 1:
                    ends.append((chain, last, outs[0][1]))
                else:
                    problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            flop = step[0][1]
            if flop in covered:
                problems.append(f"chain {chain} loops at {flop}")
                break
            covered.add(flop)
            length += 1
            last = flop
            if flop not in output_net:
                problems.append(f"chain {chain} stops at {flop}")
                break
            found = next_flops(output_net[flop], set())
        lengths.append(length)

    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.result("scan chains", not problems and len(lengths) == chains and balanced and covered == flops,
                  f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                  f"{len(covered)} of {len(flops)} flops" + (f"; {problems[0]}" if problems else ""))

    first_stages = set()
    for port in SETTINGS["sync_ports"].split():
        pending = list(nets_of_pin.get(port, []))
        seen = set()
        while pending:
            net = pending.pop()
            for inst, pin in loads[net]:
                if inst in seen or inst == "PIN":
                    continue
                seen.add(inst)
                if inst in flops and pin == "D":
                    first_stages.add(inst)
                elif masters.get(inst, "").startswith(REPEATERS) and inst in output_net:
                    pending.append(output_net[inst])
    bad_ends = [last for _, last, _ in ends if last in first_stages]
    report.result("chain ends", len(first_stages) >= 2 and not bad_ends,
                  f"{len(first_stages)} synchronizer first stages, none at a chain end" if not bad_ends
                  else f"chain ends on {bad_ends[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--pending")
    parser.add_argument("--routed", action="store_true",
                        help="a routed database, such as the ECO's: fill cells are left out, and the "
                             "utilization and the density windows of placement are not judged")
    args = parser.parse_args()

    global SETTINGS, ROUTED
    ROUTED = args.routed
    SETTINGS = read_settings(args.settings)
    sizes = read_lef_sizes(LEFS)
    design = Design(args.def_path)
    report = Report(read_pending(args.pending))

    boxes = check_macros(design, sizes, report)
    cells = cell_boxes(design, sizes)
    check_keepouts(cells, boxes, float(SETTINGS["macro_halo"]), report)
    check_utilization(design, sizes, cells, boxes, report)
    if ROUTED:
        for item in ("channel entry density", "front stage density"):
            report.not_judged(item, "the windows hold the placement's room for the ECO, and a routed "
                                    "database holds the repairs that came after it")
    else:
        check_density(design, cells, boxes, report)
    check_pins(design, boxes, report)
    check_layers(design, report)
    trace_chains(design, report)
    report.stale_rows()

    print(f"{report.failures} failed, {len(report.covered)} accepted as pending")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
