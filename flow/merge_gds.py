# ============================================================================
# merge_gds.py: stream the layout with cell and macro GDS
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

FLOW_DIR = Path(__file__).resolve().parent
PLATFORM_DIR = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
KIT_DIR = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
CELL_GDS = KIT_DIR / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"
MACRO_GDS_DIR = KIT_DIR / "sg13g2_sram" / "gds"

TOP = "gce"
VIA_PREFIX = "VIA_"
BOUNDARY = (189, 4)
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def settings():
    """LEF files and macro masters, as the layout settings name them."""
    script = f"source {{{FLOW_DIR / 'settings.tcl'}}}\nputs [join [lef_files] \\n]\nputs \"--\"\nputs [join $macro_masters \\n]\n"
    environment = {name: value for name, value in os.environ.items() if name != "LAYOUT_HOOKS"}
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment)
    lefs, macros = result.stdout.strip().split("\n--\n")
    return [Path(line) for line in lefs.split()], macros.split()


# ----------------------------------------------------------------------------
# DEF and LEF facts
# ----------------------------------------------------------------------------

def lef_facts(lef_files):
    """Via names and macro sizes (um) of the LEF files."""
    vias, sizes = set(), {}
    macro = None
    for lef in lef_files:
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                vias.add(words[1])
            elif len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words == ["END", macro]:
                macro = None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return vias, sizes


ROUTE_WORDS = {"(", ")", "+", ";", "NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}


def count_vias(words, uses):
    """Vias of one routing line, arrays (DO X BY Y) included.

    A via is the word after a point's closing parenthesis (and its MASK), so
    the count does not depend on knowing the via names beforehand.
    """
    for at, word in enumerate(words):
        if word != ")":
            continue
        after = at + 1
        if words[after:after + 1] == ["MASK"]:
            after += 2
        if after >= len(words) or words[after] in ROUTE_WORDS or not words[after][0].isalpha():
            continue
        if words[after + 1:after + 2] == ["DO"]:
            uses[words[after]] += int(words[after + 2]) * int(words[after + 4])
        else:
            uses[words[after]] += 1


def def_facts(path):
    """Design name, defined vias, component masters, pin lines and via uses of a DEF."""
    facts = {"design": None, "vias": set(), "masters": Counter(), "pins": [], "uses": Counter()}
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    facts["design"] = words[1]
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                facts["vias"].add(words[1])
            elif section == "COMPONENTS" and words[0] == "-":
                facts["masters"][words[2]] += 1
            elif section == "PINS":
                facts["pins"].append(line)
            elif section in ("SPECIALNETS", "NETS") and ")" in words:
                count_vias(words, facts["uses"])
    return facts


# DEF orientation as a KLayout transformation of a pin shape about its placement point
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135}


def pin_boxes(lines):
    """{pin: [(layer, box in DEF units)]} for every placed port shape."""
    pins, name, shapes = {}, None, []
    text = " ".join(lines)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "-":
            name = words[1]
            pins.setdefault(name, [])
            shapes = []
            words = words[2:]
        for at, word in enumerate(words):
            if word == "LAYER":
                corner = words.index("(", at)
                x1, y1, x2, y2 = (int(words[corner + k]) for k in (1, 2, 5, 6))
                shapes.append((words[at + 1], db.Box(x1, y1, x2, y2)))
            elif word == "PORT":
                shapes = []
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = db.Trans(ORIENTATIONS[words[at + 5]], int(words[at + 2]), int(words[at + 3]))
                pins[name] += [(layer, origin * box) for layer, box in shapes]
    return pins


def layer_numbers(map_file):
    """Layer numbers of the routing and the cut layers in the stream map."""
    metals, cuts = {}, {}
    for line in open(map_file):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        if "NET" in words[1].split(","):
            metals[words[0]] = int(words[2])
        elif words[1] == "VIA":
            cuts[words[0]] = int(words[2])
    return metals, cuts


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def read_def(def_file, lef_files):
    # Every path is given whole, because the technology's relative LEF and map
    # paths count from the DEF's folder, and a DEF read from elsewhere loses
    # its vias with no more than a warning.
    technology = db.Technology.create_technology("gce_stream")
    technology.load(str(PLATFORM_DIR / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = str(PLATFORM_DIR / "sg13g2.map")
    config.lef_files = [str(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.via_cellname_prefix = VIA_PREFIX
    config.create_other_layers = False
    options.lefdef_config = config
    options.create_other_layers = False
    db.Technology.remove_technology("gce_stream")

    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def merge_macro(layout, gds):
    """Copy a macro's GDS into its placeholder."""
    source = db.Layout()
    source.read(str(gds))
    name = gds.stem
    if not source.has_cell(name):
        return f"{gds} has no cell {name}"
    if not layout.has_cell(name):
        return None

    # The SRAMs share some sub-cell names, not all with the same content, so
    # a later macro's copies are renamed after its size.
    size = re.search(r"_(\d+x\d+)_", name)
    tag = size.group(1) if size else name
    for cell in source.each_cell():
        if cell.name != name and layout.has_cell(cell.name):
            cell.name = f"{cell.name}_{tag}"

    target = layout.cell(name)
    target.copy_tree(source.cell(name))
    target.ghost_cell = False
    return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def drawn_layers(layout):
    return [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 0]


def empty_masters(layout, masters):
    faults = []
    drawing = drawn_layers(layout)
    for master in sorted(masters):
        cell = layout.cell(master) if layout.has_cell(master) else None
        if cell is None:
            faults.append(f"{master} has no cell")
        elif cell.is_ghost_cell() or cell.is_empty():
            faults.append(f"{master} is empty")
        elif all(cell.begin_shapes_rec(index).at_end() for index in drawing):
            faults.append(f"{master} has no drawn shapes")
    return faults


def boundary_faults(layout, masters, sizes):
    """Each cell's outline in its GDS against its LEF size."""
    faults = []
    boundary = layout.find_layer(*BOUNDARY)
    for master in sorted(masters):
        if master not in sizes or not layout.has_cell(master):
            faults.append(f"{master} has no LEF size")
            continue
        width, height = (round(value / layout.dbu) for value in sizes[master])
        box = layout.cell(master).bbox_per_layer(boundary) if boundary is not None else db.Box()
        if box != db.Box(0, 0, width, height):
            faults.append(f"{master} outline {box} differs from its LEF size {width} x {height}")
    return faults


def via_faults(layout, top, expected, cut_numbers):
    """Via placements of the DEF against via instances in the top cell, and cuts in each via."""
    faults = []
    cut_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in cut_numbers
                  and layout.get_info(index).datatype == 0]
    placed = Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX):
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            placed[name[len(VIA_PREFIX):]] += count
    cuts = 0
    for via in sorted(set(expected) | set(placed)):
        if placed[via] != expected[via]:
            faults.append(f"via {via}: {expected[via]} in the DEF, {placed[via]} in the GDS")
        cell = layout.cell(VIA_PREFIX + via) if layout.has_cell(VIA_PREFIX + via) else None
        layers = [] if cell is None else [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        via_cuts = sum(cell.shapes(index).size() for index in cut_layers) if cell is not None else 0
        if len(layers) < 3 or not via_cuts:
            faults.append(f"via {via} has {len(layers)} layers and {via_cuts} cuts in the GDS")
        cuts += placed[via] * via_cuts
    return faults, sum(placed.values()), cuts


def label_faults(layout, top, pins, numbers):
    """Every DEF pin has its name on a label layer, over pin and drawn metal."""
    faults = []
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            faults.append(f"pin {pin} has no shape in the DEF")
            continue
        found = False
        for layer, box in shapes:
            number = numbers.get(layer)
            label = layout.find_layer(number, LABEL_DATATYPE) if number is not None else None
            pin_layer = layout.find_layer(number, PIN_DATATYPE) if number is not None else None
            drawn = layout.find_layer(number, 0) if number is not None else None
            if None in (label, pin_layer, drawn):
                continue
            for text in top.shapes(label).each_touching(box):
                if not text.is_text() or text.text_string != pin:
                    continue
                point = db.Box(text.text_pos, text.text_pos).enlarged(1)
                over_pin = any(True for _ in top.shapes(pin_layer).each_touching(point))
                over_metal = any(True for _ in top.shapes(drawn).each_touching(point))
                found = found or (over_pin and over_metal)
        if not found:
            faults.append(f"pin {pin} has no label on pin and drawn metal")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the kit's cell and macro layouts.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    arguments = parser.parse_args()
    start = time.time()

    lef_files, macros = settings()
    missing = [path for path in lef_files + [arguments.def_file, CELL_GDS] if not path.exists()]
    missing += [MACRO_GDS_DIR / f"{macro}.gds" for macro in macros if not (MACRO_GDS_DIR / f"{macro}.gds").exists()]
    if missing:
        sys.exit("FAIL missing input: " + ", ".join(map(str, missing)))

    facts = def_facts(arguments.def_file)
    lef_vias, sizes = lef_facts(lef_files)
    masters = facts["masters"]
    expected_vias = facts["uses"]
    pins = pin_boxes(facts["pins"])
    numbers, cut_numbers = layer_numbers(PLATFORM_DIR / "sg13g2.map")

    # Placeholders from the DEF, then the cells' own layouts
    layout = read_def(arguments.def_file, lef_files)
    layout.read(str(CELL_GDS))
    faults = [f"via {via} is defined in neither the DEF nor the LEF files"
              for via in sorted(set(expected_vias) - lef_vias - facts["vias"])]
    for macro in macros:
        fault = merge_macro(layout, MACRO_GDS_DIR / f"{macro}.gds")
        if fault:
            faults.append(fault)

    # Cells of the libraries that the design does not place
    for cell in list(layout.top_cells()):
        if cell.name != TOP:
            cell.prune_cell()

    if facts["design"] != TOP or not layout.has_cell(TOP):
        faults.append(f"the DEF's design is {facts['design']}, not {TOP}")
        top = None
    else:
        top = layout.cell(TOP)
    if len(layout.top_cells()) != 1:
        faults.append(f"{len(layout.top_cells())} top cells: {', '.join(cell.name for cell in layout.top_cells())}")

    # Checks
    faults += empty_masters(layout, masters)
    faults += boundary_faults(layout, masters, sizes)
    via_count = cut_count = 0
    if top is not None:
        ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
        faults += [f"{name} is a ghost cell" for name in ghosts]
        more, via_count, cut_count = via_faults(layout, top, expected_vias, set(cut_numbers.values()))
        faults += more
        faults += label_faults(layout, top, pins, numbers)
    if sum(expected_vias.values()) and not cut_count:
        faults.append("the DEF places vias, but the GDS has no via cuts")

    print(f"def        {arguments.def_file}")
    print(f"lef        {' '.join(map(str, lef_files))}")
    print(f"cells      {sum(masters.values())} instances of {len(masters)} masters")
    print(f"vias       {sum(expected_vias.values())} in the DEF, {via_count} placed in the GDS, {cut_count} cuts")
    print(f"pins       {len(pins)} in the DEF")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    if faults:
        print(f"FAIL merge_gds: {len(faults)} faults, no GDS written ({time.time() - start:.1f} s)")
        sys.exit(1)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    arguments.gds_file.parent.mkdir(parents=True, exist_ok=True)
    partial = arguments.gds_file.with_name(arguments.gds_file.name + ".part")
    layout.write(str(partial), options)
    partial.replace(arguments.gds_file)
    size = arguments.gds_file.stat().st_size
    print(f"PASS merge_gds: {arguments.gds_file}, {size / 1e6:.1f} MB, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
