#!/usr/bin/env python3
# ============================================================================
# port_times.py: port timing read inside the Liberty tables
# ============================================================================
"""Worst setup, hold and clock-to-output of each port group of gce.

Tables are read by bilinear interpolation, outputs at their own pin
capacitance plus the load given. A point outside a table's index range
stops the script rather than extrapolate.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = (("slow", "slow"), ("typ", "typical"), ("fast", "fast"))

INPUT_GROUPS = (
    ("``src_*`` inputs", ["src_*"]),
    ("``pt_tready``", ["pt_tready"]),
    ("``axil_*`` inputs", ["axil_*"]),
    ("``ctl_phase``", ["ctl_phase"]),
    ("``rst_n``", ["rst_n"]),
    ("``ctl_rst_n``", ["ctl_rst_n"]),
    ("``scan_in``", ["scan_in*"]),
)

OUTPUT_GROUPS = (
    ("``src_tready``", ["src_tready"]),
    ("``pt_*`` outputs", ["pt_*"]),
    ("``axil_*`` outputs", ["axil_*"]),
    ("``irq``", ["irq"]),
    ("``scan_out``", ["scan_out*"]),
)

# Clock and ports held by case analysis
UNTIMED = ("clk", "scan_en", "scan_mode")


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty parser
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|\\\s*\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\S', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = []
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.startswith("/*") or word.startswith("\\"):
            continue
        tokens.append((word, match.start()))

    def fail(position, message):
        line = text.count("\n", 0, position) + 1
        raise LibertyError(f"{path}:{line}: {message}")

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(len(text), "unexpected end of file")
        word, offset = tokens[position]
        if expected is not None and word != expected:
            fail(offset, f"expected '{expected}', found '{word}'")
        position += 1
        return word, offset

    def body(group):
        while True:
            if position >= len(tokens):
                if group.kind == "":
                    return
                fail(len(text), f"group {group.kind} not closed")
            word, offset = tokens[position]
            if word == "}":
                if group.kind == "":
                    fail(offset, "unmatched '}'")
                take()
                return
            name, offset = take()
            if not re.match(r"[A-Za-z_]\w*$", name):
                fail(offset, f"expected a name, found '{name}'")
            separator, offset = take()
            if separator == ":":
                words = []
                while tokens[position][0] != ";":
                    words.append(unquote(take()[0]))
                take(";")
                group.attributes[name] = " ".join(words)
            elif separator == "(":
                arguments = []
                while tokens[position][0] != ")":
                    word, _ = take()
                    if word != ",":
                        arguments.append(unquote(word))
                take(")")
                if position < len(tokens) and tokens[position][0] == "{":
                    take("{")
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        take(";")
                    group.attributes[name] = arguments
            else:
                fail(offset, f"expected ':' or '(' after {name}, found '{separator}'")

    root = Group("", [])
    body(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups, expected 1")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(word) for word in text.replace("\n", " ").split(",") if word.strip()]
    except ValueError as error:
        raise LibertyError(f"{where}: {error}") from None


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where} {group.kind}({group.name})"
        template = templates.get(group.name)
        if template is None:
            raise LibertyError(f"{self.where}: no lu_table_template {group.name}")
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{axis}", template.attributes.get(f"index_{axis}"))
            if not index:
                raise LibertyError(f"{self.where}: no index_{axis}")
            values = numbers(",".join(index), self.where)
            if not values or any(b <= a for a, b in zip(values, values[1:])):
                raise LibertyError(f"{self.where}: index_{axis} is empty or not ascending")
            self.variables.append(variable)
            self.indices.append(values)
        if len(self.variables) not in (1, 2):
            raise LibertyError(f"{self.where}: {len(self.variables)} variables, expected 1 or 2")
        self.values = numbers(",".join(group.attributes.get("values", [])), self.where)
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size:
            raise LibertyError(f"{self.where}: {len(self.values)} values for a {'x'.join(str(len(index)) for index in self.indices)} table")

    def at(self, point):
        """Value at point, a dict from variable name to value."""
        segments = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise LibertyError(f"{self.where}: no value given for {variable}")
            value = point[variable]
            if not index[0] <= value <= index[-1]:
                raise LibertyError(f"{self.where}: {variable} {value:g} lies outside the index range "
                                   f"{index[0]:g} to {index[-1]:g}")
            if len(index) == 1:
                segments.append((0, 0, 0.0))
                continue
            lower = max(i for i in range(len(index) - 1) if index[i] <= value)
            fraction = (value - index[lower]) / (index[lower + 1] - index[lower])
            segments.append((lower, lower + 1, fraction))

        columns = len(self.indices[1]) if len(self.indices) == 2 else 1
        if len(segments) == 1:
            segments.append((0, 0, 0.0))
        (row, next_row, row_fraction), (column, next_column, column_fraction) = segments

        def value(i, j):
            return self.values[i * columns + j]

        low = value(row, column) * (1 - column_fraction) + value(row, next_column) * column_fraction
        high = value(next_row, column) * (1 - column_fraction) + value(next_row, next_column) * column_fraction
        return low * (1 - row_fraction) + high * row_fraction


# ----------------------------------------------------------------------------
# Port timing of one model
# ----------------------------------------------------------------------------

def pins_of(cell):
    """Pins of the cell by name, bus members included, with their directions."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = (pin, pin.attributes.get("direction"))
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name] = (pin, pin.attributes.get("direction", bus.attributes.get("direction")))
    return pins


def model_times(path, transition, load):
    library = parse_liberty(path)
    templates = {group.name: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.name == "gce"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells gce, expected 1")
    pins = pins_of(cells[0])

    constraint_point = {"related_pin_transition": transition, "constrained_pin_transition": transition}
    setup = {}
    hold = {}
    early = {}
    late = {}
    loads = {}
    for name, (pin, direction) in pins.items():
        where = f"{path} pin {name}"
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                if timing.attributes.get("related_pin") != "clk":
                    raise LibertyError(f"{where}: {kind} arc related to {timing.attributes.get('related_pin')}")
                worst = setup if kind == "setup_rising" else hold
                tables = timing.children("rise_constraint") + timing.children("fall_constraint")
                if len(tables) != 2:
                    raise LibertyError(f"{where}: {kind} arc with {len(tables)} constraint tables")
                for group in tables:
                    value = Table(group, templates, f"{where} {kind}").at(constraint_point)
                    worst[name] = max(worst.get(name, value), value)
            elif kind == "rising_edge":
                capacitance = pin.attributes.get("capacitance")
                if capacitance is None:
                    raise LibertyError(f"{where}: no capacitance attribute")
                loads[name] = float(capacitance) + load
                point = {"input_net_transition": transition, "total_output_net_capacitance": loads[name]}
                tables = timing.children("cell_rise") + timing.children("cell_fall")
                if len(tables) != 2:
                    raise LibertyError(f"{where}: rising_edge arc with {len(tables)} delay tables")
                values = [Table(group, templates, f"{where} rising_edge").at(point) for group in tables]
                # Early times stand in the arcs with an sdf_cond.
                if "sdf_cond" in timing.attributes:
                    early[name] = min([early.get(name, min(values))] + values)
                else:
                    late[name] = max([late.get(name, max(values))] + values)
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                if name != "clk":
                    raise LibertyError(f"{where}: {kind} arc on a pin other than clk")
            else:
                raise LibertyError(f"{where}: timing_type {kind} not expected in the model")

    unpaired = sorted(set(early) ^ set(late)) + sorted(set(setup) ^ set(hold))
    if unpaired:
        raise LibertyError(f"{path}: pins without both early and late, or setup and hold: {' '.join(unpaired)}")
    return pins, setup, hold, early, late, loads


def grouped(pins, times, groups, direction):
    """Pins of each group, and any timed pin left out of every group."""
    members = {}
    for label, patterns in groups:
        members[label] = sorted(name for name in times if pins[name][1] == direction
                                and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        if not members[label]:
            raise LibertyError(f"no {direction} with arcs in group {label}")
    placed = {name for names in members.values() for name in names}
    return members, sorted(set(times) - placed)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, type=Path, help="folder of gce_slow.lib, gce_typ.lib and gce_fast.lib")
    parser.add_argument("--transition", type=float, default=0.1, help="clock and data transition in ns")
    parser.add_argument("--load", type=float, default=0.020, help="load added to each output pin in pF")
    arguments = parser.parse_args()

    inputs = {}
    outputs = {}
    free = {}
    try:
        for corner, _ in CORNERS:
            pins, setup, hold, early, late, loads = model_times(arguments.views / f"gce_{corner}.lib",
                                                                arguments.transition, arguments.load)
            input_members, stray_inputs = grouped(pins, setup, INPUT_GROUPS, "input")
            output_members, stray_outputs = grouped(pins, early, OUTPUT_GROUPS, "output")
            bare = sorted(name for name, (_, direction) in pins.items() if direction == "output" and name not in early)
            if stray_inputs or stray_outputs or bare:
                raise LibertyError(f"gce_{corner}.lib: ports outside the groups "
                                   f"{' '.join(stray_inputs + stray_outputs)}, outputs without arcs {' '.join(bare)}")
            # Inputs that reach no register have no arcs.
            free[corner] = sorted(name for name, (_, direction) in pins.items()
                                  if direction == "input" and name not in setup and name not in UNTIMED)
            for label, names in input_members.items():
                inputs.setdefault(label, {})[corner] = (max(setup[name] for name in names),
                                                        max(hold[name] for name in names))
            for label, names in output_members.items():
                outputs.setdefault(label, {})[corner] = (min(early[name] for name in names),
                                                         max(late[name] for name in names),
                                                         min(loads[name] for name in names),
                                                         max(loads[name] for name in names))
    except (LibertyError, OSError) as error:
        sys.exit(f"port_times: {error}")

    print(f"port_times: {arguments.views}, transitions {arguments.transition:g} ns, "
          f"outputs at pin capacitance plus {arguments.load:g} pF")
    header = f"{'Ports':<30} " + " ".join(f"{title + ' (ns)':<16}" for _, title in CORNERS)
    print(header)
    for label, corners in inputs.items():
        print(f"{label + ', setup/hold':<30} "
              + " ".join(f"{'%.3f / %.3f' % corners[corner]:<16}" for corner, _ in CORNERS))
    for label, corners in outputs.items():
        print(f"{label:<30} "
              + " ".join(f"{'%.3f to %.3f' % corners[corner][:2]:<16}" for corner, _ in CORNERS))
    print()
    for corner, _ in CORNERS:
        print(f"inputs without arcs, {corner}: {' '.join(free[corner])}")
    print()
    print(f"{'Outputs':<30} load (pF)")
    for label, corners in outputs.items():
        lowest, highest = corners["slow"][2:]
        print(f"{label:<30} {lowest:.4f}" + (f" to {highest:.4f}" if highest > lowest else ""))


if __name__ == "__main__":
    main()
