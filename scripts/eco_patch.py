#!/usr/bin/env python3
# ============================================================================
# eco_patch.py: functional patch from the changed netlist
# ============================================================================

import argparse
import collections
import heapq
import os
import re
import sys

import numpy

RANDOM_WORDS = 128
BIASED_WORDS = 32
WORDS = RANDOM_WORDS + BIASED_WORDS
SEED = 11
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Inputs held in the functional mode, as in the equivalence check
HELD = {"scan_en": 0}

# Scan outputs are added after synthesis and are not compared
SCAN_OUTPUTS = "scan_out"

# Pins that a rewire never moves: resets, and the scan inputs of the
# chains, which the functional compare does not see
UNTOUCHED_PINS = ("RESET_B", "SCD", "SCE")

# Buffers, whose nets rank after their driver's as cut points
REPEATERS = re.compile(r"^sg13g2_buf_\d+$")


def fail(message):
    print(f"FAIL eco_patch: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip()


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                cell["sequential"] = True
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"][pin] = None
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin in cell["outputs"]:
                cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        cell["code"] = {pin: compile(to_python(f), pin, "eval") if f is not None else None
                        for pin, f in cell["outputs"].items()}
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def split_expression(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [clean(part) for part in re.findall(r"\\\S+\s|[^,\s]+", inner)]
    return [clean(text)]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if match:
                kind = match.group(1)
                names = [clean(n) for n in re.findall(r"\\\S+\s|[^,\s]+", match.group(5))]
                if kind in ("input", "output"):
                    for name in names:
                        if match.group(2):
                            high, low = int(match.group(3)), int(match.group(4))
                            bits = [f"{name}[{i}]" for i in range(high, low - 1, -1)]
                        else:
                            bits = [name]
                        (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                left, right = split_expression(match.group(1)), split_expression(match.group(2))
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read '{statement[:80]}'")
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, re.S):
                connections[pin] = split_expression(expression)
            self.insts[name] = (master, connections)
        self.cells = cells
        self.by_key = {register_key(name): name for name in self.insts}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def drivers(self):
        driver = {}
        for name, (master, pins) in self.insts.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            for pin in cell["outputs"]:
                for net in pins.get(pin, []):
                    driver[self.resolve(net)] = (name, pin)
        return driver

    def loads(self):
        loads = collections.defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = self.cells.get(master)
            inputs = cell["inputs"] if cell else [p for p in pins]
            for pin in inputs:
                for index, net in enumerate(pins.get(pin, [])):
                    loads[self.resolve(net)].append((name, pin, index))
        return loads


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

class Signatures:
    """Random values of every net, with state and macro outputs as inputs."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.value = {}
        ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
        self.value["1'b1"] = ones
        self.value["1'b0"] = zeros
        self.source_of = {}
        for port in netlist.inputs:
            self.value[port] = held_value(port, sources)
            self.source_of[port] = f"port/{port}"
        self.driver = netlist.drivers()
        self.order = []
        state = set()
        for name, (master, pins) in netlist.insts.items():
            cell = netlist.cells.get(master)
            if cell is None or not cell["outputs"]:
                continue
            if cell["sequential"]:
                for pin in cell["outputs"]:
                    for net in pins.get(pin, []):
                        key = f"{register_key(name)}/{pin}"
                        self.value[netlist.resolve(net)] = sources(key)
                        self.source_of[netlist.resolve(net)] = key
                state.add(name)
        for name, (master, pins) in netlist.insts.items():
            if master.startswith("RM_"):
                for pin, nets in pins.items():
                    if pin.endswith("DOUT"):
                        for index, net in enumerate(nets):
                            key = f"{name}/{pin}/{len(nets) - 1 - index}"
                            self.value[netlist.resolve(net)] = sources(key)
                            self.source_of[netlist.resolve(net)] = key
        self.state = state
        self.evaluate_all()

    def evaluate_all(self):
        netlist = self.netlist
        pending = {}
        users = collections.defaultdict(list)
        ready = []
        for name, (master, pins) in netlist.insts.items():
            if name in self.state:
                continue
            cell = netlist.cells.get(master)
            if cell is None or not cell["outputs"]:
                continue
            missing = set()
            for pin in cell["inputs"]:
                for net in pins.get(pin, []):
                    net = netlist.resolve(net)
                    if net in self.value:
                        continue
                    if net not in self.driver:
                        self.value[net] = numpy.zeros(WORDS, dtype=numpy.uint64)
                        continue
                    missing.add(net)
            if missing:
                pending[name] = missing
                for net in missing:
                    users[net].append(name)
            else:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            for net in self.evaluate(name):
                for user in users.pop(net, []):
                    pending[user].discard(net)
                    if not pending[user]:
                        del pending[user]
                        ready.append(user)
        if pending:
            fail(f"{netlist.path}: {len(pending)} cells on a combinational loop, such as {next(iter(pending))}")

    def evaluate(self, name):
        netlist = self.netlist
        master, pins = netlist.insts[name]
        cell = netlist.cells[master]
        inputs = {}
        for pin in cell["inputs"]:
            nets = pins.get(pin, [])
            inputs[pin] = self.value[netlist.resolve(nets[0])] if nets else numpy.zeros(WORDS, dtype=numpy.uint64)
        done = []
        for pin, code in cell["code"].items():
            if code is None:
                continue
            nets = pins.get(pin, [])
            if not nets:
                continue
            result = eval(code, {}, {"v": inputs})
            if isinstance(result, int):
                result = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF if result else 0))
            net = netlist.resolve(nets[0])
            self.value[net] = result
            done.append(net)
        return done


# Synthesis names a register by its RTL name and its kind, and the kind can
# change with the RTL (an enable added), so registers pair by RTL name.
def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def held_value(port, sources):
    if port in HELD:
        return numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF if HELD[port] else 0))
    return sources(f"port/{port}")


class Sources:
    """The same words for the same source name in both netlists.

    Most words are random. Some are biased towards 0 or 1, so that wide
    conjunctions such as "no context open" occur. The last ones repeat the
    states of difference traces, each with a few bits flipped, so that a
    condition as rare as one register address is seen too.
    """

    def __init__(self, traces=()):
        self.words = {}
        self.generator = numpy.random.default_rng(SEED)
        self.traces = list(traces)

    def __call__(self, key):
        if key in self.words:
            return self.words[key]
        generator = self.generator
        words = generator.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)
        for index in range(RANDOM_WORDS, RANDOM_WORDS + BIASED_WORDS):
            sparse = generator.integers(0, 2**64, size=4, dtype=numpy.uint64)
            low = sparse[0] & sparse[1] & sparse[2] & sparse[3]
            words[index] = low if index % 2 == 0 else ~low
        index = RANDOM_WORDS + BIASED_WORDS
        for trace in self.traces:
            for state in trace:
                bit = state.get(key)
                base = ALL_ONES if bit == 1 else numpy.uint64(0)
                if bit is None:
                    base = generator.integers(0, 2**64, dtype=numpy.uint64)
                flips = generator.integers(0, 2**64, size=5, dtype=numpy.uint64)
                flip = flips[0] & flips[1] & flips[2] & flips[3] & flips[4] & ~numpy.uint64(1)
                words[index] = base ^ flip
                index += 1
        self.words[key] = words
        return words


def source_map(netlist):
    """Source name of each net that a register, a macro or a port drives."""
    result = {port: f"port/{port}" for port in netlist.inputs}
    for name, (master, pins) in netlist.insts.items():
        cell = netlist.cells.get(master)
        if cell is not None and cell["sequential"]:
            for pin in cell["outputs"]:
                for net in pins.get(pin, []):
                    result[netlist.resolve(net)] = f"{register_key(name)}/{pin}"
    return result


def read_trace(path, sources):
    """States of the first design in a VCD trace, by source name."""
    names = {}
    states = []
    current = {}
    scope = 0
    first_scope = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                scope += 1
                if first_scope is None:
                    first_scope = scope
                continue
            if line.startswith("$upscope"):
                scope -= 1
                continue
            if line.startswith("$var"):
                words = line.split()
                if scope == first_scope and len(words) >= 5 and words[2] == "1":
                    source = sources.get(words[4])
                    if source:
                        names[words[3]] = source
                continue
            if line.startswith("#"):
                if current:
                    states.append(dict(current))
                continue
            if line[:1] in "01" and len(line) > 1:
                identifier = line[1:].strip()
                if identifier in names:
                    current[names[identifier]] = int(line[0])
    if current:
        states.append(dict(current))
    return states


# ----------------------------------------------------------------------------
# Compare points
# ----------------------------------------------------------------------------

# One line a point: "register NAME", "clock_gate NAME", "macro NAME PIN",
# "output PORT", or "new_register NAME" for a register that only the changed
# netlist has.
def read_points(path):
    points = []
    new_registers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "new_register" and len(words) == 2:
                new_registers.append(words[1])
            elif words[0] in ("register", "clock_gate", "output") and len(words) == 2:
                points.append((words[0], words[1], None))
            elif words[0] == "macro" and len(words) == 3:
                points.append(tuple(words))
            else:
                fail(f"{path} line {number}: not a point line")
    if not points:
        fail(f"{path}: no compare points")
    return points, new_registers


def odb_pin(netlist, inst, pin, bit):
    """The pin's name as the database gives it, with its bit for a bus."""
    if inst is None:
        return pin
    width = len(netlist.insts[inst][1][pin])
    return pin if width == 1 else f"{pin}[{width - 1 - bit}]"


# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

PATTERNS = WORDS * 64
ALL_ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)


def set_words(count):
    """One word of 64 patterns for each trace state joins the others."""
    global WORDS, PATTERNS, ZEROS
    WORDS = count
    PATTERNS = WORDS * 64
    ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)

# A net matches only where both values occur on enough patterns. A wide
# compare or decode is almost always 0 under random values, so its
# signature says little, and such a net is copied instead.
MIN_COUNT = 24


def ones(value):
    return int(sum(bin(int(word)).count("1") for word in value))


def informative(value):
    return MIN_COUNT <= ones(value) <= PATTERNS - MIN_COUNT


def key_of(value):
    return value.tobytes()


def is_clock_pin(pin):
    return "CLK" in pin


class Design:
    """A netlist with the values of its nets and its compare points."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        signatures = Signatures(netlist, sources)
        self.value = signatures.value
        self.driver = signatures.driver
        self.state = signatures.state
        self.rank = {name: index for index, name in enumerate(signatures.order)}
        self.loads = netlist.loads()
        self.enable_nets = {}

    def master(self, inst):
        return self.netlist.insts[inst][0]

    def cell(self, inst):
        return self.netlist.cells.get(self.master(inst))

    def pin_net(self, inst, pin, bit=0):
        nets = self.netlist.insts[inst][1].get(pin, [])
        return self.netlist.resolve(nets[bit]) if len(nets) > bit else None

    def enable_net(self, net):
        """The enable of the clock gate behind a clock net, or None."""
        start = net
        seen = 0
        while net is not None and seen < 64:
            if net in self.enable_nets:
                return self.enable_nets[net]
            driver = self.driver.get(net)
            if driver is None:
                break
            inst, _pin = driver
            master = self.master(inst)
            if master.startswith("sg13g2_slgcp"):
                self.enable_nets[start] = self.pin_net(inst, "GATE")
                return self.enable_nets[start]
            if not REPEATERS.match(master) and not master.startswith("sg13g2_inv"):
                break
            net = self.pin_net(inst, "A")
            seen += 1
        self.enable_nets[start] = None
        return None

    def points(self):
        """Every compare point: key, then (instance, pin, bit), or None for an output."""
        result = {}
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.netlist.cells.get(master)
            if cell is None:
                continue
            if master.startswith("sg13g2_slgcp"):
                result[("clock_gate", name)] = (name, "GATE", 0)
            elif cell["sequential"] and "D" in pins:
                result[("register", register_key(name))] = (name, "D", 0)
            elif not cell["outputs"] and not master.startswith("sg13g2_"):
                pass
        for name, (master, pins) in self.netlist.insts.items():
            if master.startswith("RM_IHPSG13"):
                for pin, nets in pins.items():
                    if is_clock_pin(pin) or pin in ("A_DOUT",):
                        continue
                    for bit in range(len(nets)):
                        index = len(nets) - 1 - bit
                        label = pin if len(nets) == 1 else f"{pin}[{index}]"
                        result[("macro", name, label)] = (name, pin, bit)
        for port in self.netlist.outputs:
            if not port.startswith(SCAN_OUTPUTS):
                result[("output", port)] = None
        return result


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Two-input gates that combine a base net b with a new signal x, by their
# pins for (b, x)
COMBINE = {
    "and":     ("sg13g2_and2_1", "A", "B"),
    "and_not": ("sg13g2_nor2b_1", "B_N", "A"),
    "or":      ("sg13g2_or2_1", "A", "B"),
    "or_not":  ("sg13g2_nand2b_1", "A_N", "B"),
}


TIES = {
    "tie0": ("sg13g2_tielo", "L_LO"),
    "tie1": ("sg13g2_tiehi", "L_HI"),
}


def combine(op, b, x):
    if op == "and":
        return b & x
    if op == "and_not":
        return b & ~x
    if op == "or":
        return b | x
    return b | ~x


class Patch:
    def __init__(self, base, changed, new_registers, twins):
        self.base = base
        self.changed = changed
        self.twins = twins
        self.cells = {}
        self.order = []
        self.nets = []
        self.override = {}
        self.extra_loads = collections.defaultdict(list)
        self.value = dict(base.value)
        self.memo = {}
        self.cuts = {}
        self.rewires = []
        self.journal = None
        self.scan_reach = {}
        self.reach_memo = {}
        self.listed = set()

        # Base nets by value, a net with a logic driver ahead of a buffered copy
        self.index = {}
        for net, value in base.value.items():
            driver = base.driver.get(net)
            if driver is None:
                if net not in base.netlist.inputs:
                    continue
                rank = 0
            else:
                master = base.master(driver[0])
                if master.startswith("sg13g2_tie") or master.startswith("sg13g2_slgcp"):
                    continue
                rank = 2 if REPEATERS.match(master) else 1
            if not informative(value):
                continue
            key = key_of(value)
            if key not in self.index or rank < self.index[key][0]:
                self.index[key] = (rank, net)

        # Changed nets by value, for the rewires
        self.changed_keys = {key_of(v) for v in changed.value.values() if informative(v)}

        # New registers: their outputs are signals that the base lacks
        self.new_q = {}
        self.new_signals = []
        for name in new_registers:
            inst = changed.netlist.by_key.get(register_key(name), name)
            if inst not in changed.netlist.insts:
                fail(f"{changed.netlist.path}: no new register {name}")
            q_net = changed.pin_net(inst, "Q")
            self.new_q[q_net] = q_net
            self.value[q_net] = changed.value[q_net]
            self.new_signals.append(q_net)
        self.new_register_insts = [changed.netlist.by_key.get(register_key(n), n) for n in new_registers]

        # Compare points of both
        self.base_points = base.points()
        self.changed_points = changed.points()
        self.pin_keys = {where: key for key, where in self.base_points.items() if where is not None}
        self.output_keys = {base.netlist.resolve(key[1]): key for key, where in self.base_points.items()
                            if where is None}

    # Values -----------------------------------------------------------------

    def master_of(self, inst):
        return self.cells[inst][0] if inst in self.cells else self.base.master(inst)

    def input_net(self, inst, pin, bit=0):
        if (inst, pin, bit) in self.override:
            return self.override[(inst, pin, bit)]
        if inst in self.cells:
            return self.cells[inst][1].get(pin)
        return self.base.pin_net(inst, pin, bit)

    def evaluate(self, inst):
        if inst in self.cells:
            master, connections, _rank = self.cells[inst]
        else:
            master = self.base.master(inst)
            connections = None
        cell = self.base.netlist.cells[master]
        inputs = {}
        for pin in cell["inputs"]:
            net = self.input_net(inst, pin)
            inputs[pin] = self.value.get(net, numpy.zeros(WORDS, dtype=numpy.uint64)) if net else numpy.zeros(WORDS, dtype=numpy.uint64)
        changed_nets = []
        for pin, code in cell["code"].items():
            if code is None:
                continue
            net = connections.get(pin) if connections else self.base.pin_net(inst, pin)
            if net is None:
                continue
            result = eval(code, {}, {"v": inputs})
            if isinstance(result, int):
                result = numpy.full(WORDS, ALL_ONES if result else numpy.uint64(0))
            if net not in self.value or key_of(self.value[net]) != key_of(result):
                if self.journal is not None and net not in self.journal:
                    self.journal[net] = self.value.get(net)
                self.value[net] = result
                changed_nets.append(net)
        return changed_nets

    def readers(self, net):
        for inst, pin, bit in self.base.loads.get(net, []):
            if (inst, pin, bit) not in self.override:
                yield inst
        for inst, pin, bit in self.extra_loads.get(net, []):
            yield inst

    def propagate(self, nets):
        """Values again after a change, in the base's order; the points it reached."""
        heap = []
        queued = set()
        reached = set()

        def push(net):
            reached.add(net)
            for inst in self.readers(net):
                if inst in queued:
                    continue
                if inst in self.cells:
                    rank = self.cells[inst][2]
                elif inst in self.base.state or inst not in self.base.rank:
                    continue
                else:
                    rank = self.base.rank[inst]
                queued.add(inst)
                heapq.heappush(heap, (rank, inst))

        for net in nets:
            push(net)
        while heap:
            _rank, inst = heapq.heappop(heap)
            queued.discard(inst)
            for net in self.evaluate(inst):
                push(net)
        return reached

    def net_rank(self, net):
        driver = self.base.driver.get(net)
        if driver is None:
            return -1
        if driver[0] in self.cells:
            return self.cells[driver[0]][2]
        return self.base.rank.get(driver[0], -1)

    # Compare points ---------------------------------------------------------

    def base_point_value(self, key):
        where = self.base_points.get(key)
        if where is None:
            return self.value.get(self.base.netlist.resolve(key[1]))
        inst, pin, bit = where
        value = self.value.get(self.input_net(inst, pin, bit), ZEROS)
        return value

    def changed_point_value(self, key):
        changed = self.changed
        where = self.changed_points.get(key)
        if where is None:
            return changed.value.get(changed.netlist.resolve(key[1]))
        inst, pin, bit = where
        value = changed.value.get(changed.pin_net(inst, pin, bit), ZEROS)
        return value

    def differs(self, key):
        base_value = self.base_point_value(key)
        changed_value = self.changed_point_value(key)
        if base_value is None or changed_value is None:
            return False
        return key_of(base_value) != key_of(changed_value)

    def points_reading(self, nets):
        """Compare points whose pins read any of the nets."""
        keys = set()
        outputs = self.output_keys
        for net in nets:
            if net in outputs:
                keys.add(outputs[net])
            for load in self.base.loads.get(net, []):
                if load not in self.override and load in self.pin_keys:
                    keys.add(self.pin_keys[load])
            for load in self.extra_loads.get(net, []):
                if load in self.pin_keys:
                    keys.add(self.pin_keys[load])
        return keys

    # Edits ------------------------------------------------------------------

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def add_cell(self, master, connections, rank):
        name = f"eco_cell_{len(self.order)}"
        self.cells[name] = (master, connections, rank)
        self.order.append(name)
        cell = self.base.netlist.cells[master]
        for pin in cell["inputs"]:
            self.extra_loads[connections[pin]].append((name, pin, 0))
        for pin in cell["outputs"]:
            if pin in connections:
                self.base.driver[connections[pin]] = (name, pin)
        self.evaluate(name)
        return name

    def remove_cell(self, name):
        master, connections, _rank = self.cells.pop(name)
        self.order.remove(name)
        cell = self.base.netlist.cells[master]
        for pin in cell["inputs"]:
            self.extra_loads[connections[pin]].remove((name, pin, 0))

    def move(self, load, net):
        inst, pin, bit = load
        if inst in self.cells:
            old = self.cells[inst][1][pin]
            self.extra_loads[old].remove((inst, pin, 0))
            self.cells[inst][1][pin] = net
        else:
            old = self.override.get(load)
            if old is not None:
                self.extra_loads[old].remove(load)
            self.override[load] = net
        self.extra_loads[net].append(load)
        return old

    # Trial edits ------------------------------------------------------------

    def begin(self):
        self.journal = {}
        self.trial = {"cells": list(self.order), "override": dict(self.override), "nets": len(self.nets),
                      "extra": {k: list(v) for k, v in self.extra_loads.items()},
                      "driver": {}}

    def undo(self):
        for net, value in self.journal.items():
            if value is None:
                self.value.pop(net, None)
            else:
                self.value[net] = value
        for name in [n for n in self.order if n not in self.trial["cells"]]:
            master, connections, _rank = self.cells.pop(name)
            for pin, net in connections.items():
                if self.base.driver.get(net, (None,))[0] == name:
                    del self.base.driver[net]
        self.order = self.trial["cells"]
        self.override = self.trial["override"]
        self.extra_loads = collections.defaultdict(list, self.trial["extra"])
        del self.nets[self.trial["nets"]:]
        self.journal = None

    def commit(self):
        self.journal = None

    # Rewires ----------------------------------------------------------------

    def fan_in(self, keys, depth):
        nets = {}
        frontier = []
        for key in keys:
            where = self.base_points.get(key)
            if where is None:
                frontier.append(self.base.netlist.resolve(key[1]))
                continue
            inst, pin, bit = where
            frontier.append(self.input_net(inst, pin, bit))
        for level in range(depth):
            following = []
            for net in frontier:
                if net is None or net in nets:
                    continue
                nets[net] = level
                driver = self.base.driver.get(net)
                if driver is None or driver[0] in self.cells or driver[0] in self.base.state:
                    continue
                cell = self.base.cell(driver[0])
                for pin in cell["inputs"]:
                    following.append(self.input_net(driver[0], pin))
            frontier = following
        return nets

    def candidates(self, targets, depth, relaxed=False):
        result = []
        for net in self.fan_in(targets, depth):
            # A rare net, such as a grant of the age matrix, is still a
            # candidate: the points that it reaches judge it.
            value = self.value.get(net)
            if value is None or ones(value) in (0, PATTERNS):
                continue
            driver = self.base.driver.get(net)
            if driver and self.master_of(driver[0]).startswith("sg13g2_slgcp"):
                continue
            for signal in self.new_signals:
                for op in COMBINE:
                    key = key_of(combine(op, value, self.value[signal]))
                    if key not in self.index and (relaxed or key in self.changed_keys):
                        result.append((self.net_rank(net), net, op, signal))
            # A term that the change drops is tied off where it is read.
            if relaxed:
                for op in TIES:
                    result.append((self.net_rank(net), net, op, ""))
        return sorted(set(result))

    def reaches_scan(self, inst, depth=0):
        """Whether a buffer or inverter leads on to a scan or reset pin."""
        if inst in self.scan_reach:
            return self.scan_reach[inst]
        result = False
        cell = self.base.cell(inst)
        for pin in cell["outputs"]:
            net = self.base.pin_net(inst, pin)
            for load in self.base.loads.get(net, []):
                if load[1] in UNTOUCHED_PINS:
                    result = True
                elif REPEATERS.match(self.base.master(load[0])) or self.base.master(load[0]).startswith("sg13g2_inv"):
                    result = result or (depth < 16 and self.reaches_scan(load[0], depth + 1))
        self.scan_reach[inst] = result
        return result

    def reach(self, net):
        """Which compare points a net leads to: 1 for a point that the
        change moves, 2 for one that it keeps, 3 for both.

        A load that leads only to points that the change keeps is never
        moved. Such a point may be reached only under rare values (the
        subdivision's idle flag, say), which the values would miss, so this
        is judged on the structure.
        """
        if net in self.reach_memo:
            return self.reach_memo[net]
        self.reach_memo[net] = 0
        result = 0
        if net in self.output_keys:
            result |= 1 if self.output_keys[net] in self.listed else 2
        for load in self.base.loads.get(net, []):
            result |= self.load_reach(load)
            if result == 3:
                break
        self.reach_memo[net] = result
        return result

    def load_reach(self, load):
        if load in self.pin_keys:
            return 1 if self.pin_keys[load] in self.listed else 2
        cell = self.base.cell(load[0])
        if cell is None or cell["sequential"] or load[1] in UNTOUCHED_PINS or is_clock_pin(load[1]):
            return 0
        result = 0
        for pin in cell["outputs"]:
            output = self.base.pin_net(load[0], pin)
            if output is not None:
                result |= self.reach(output)
        return result

    def data_loads(self, net):
        loads = []
        for load in self.base.loads.get(net, []):
            if load in self.override or is_clock_pin(load[1]) or load[1] in UNTOUCHED_PINS:
                continue
            master = self.base.master(load[0])
            if master.startswith("sg13g2_antenna"):
                continue
            # A buffer on the way to a scan input (a hold buffer of the
            # chain) stays on the old net.
            if (REPEATERS.match(master) or master.startswith("sg13g2_inv")) and self.reaches_scan(load[0]):
                continue
            if self.load_reach(load) == 2:
                continue
            loads.append(load)
        return loads

    def try_rewire(self, net, op, signal, loads, differing):
        self.begin()
        output = self.new_net()
        if op in TIES:
            master, out_pin = TIES[op]
            self.add_cell(master, {out_pin: output}, -0.5)
        else:
            master, pin_b, pin_x = COMBINE[op]
            out_pin = next(iter(self.base.netlist.cells[master]["outputs"]))
            self.add_cell(master, {pin_b: net, pin_x: signal, out_pin: output}, self.net_rank(net) + 0.5)
        for load in loads:
            self.move(load, output)
        reached = self.propagate([output] + [load[0] for load in []])
        reached.add(output)
        keys = self.points_reading(reached)
        fixed = [k for k in keys if k in differing and not self.differs(k)]
        harmed = [k for k in keys if k not in differing and self.differs(k)]
        return fixed, harmed

    def rewire(self, targets, differing, depth=8, max_loads=64, relaxed=False):
        """Rewires of base nets through one new gate, while one mends points.

        The strict pass takes the first rewire that gives a net of the
        changed netlist. The relaxed pass takes any gate, but only the rewire
        that mends the most points in its round, and at least two.
        """
        tried = set()
        while True:
            open_targets = [k for k in targets if k in differing]
            if not open_targets:
                break
            best = None
            for _rank, net, op, signal in self.candidates(open_targets, depth, relaxed):
                if (net, op, signal) in tried:
                    continue
                loads = self.data_loads(net)
                if not loads:
                    continue
                fixed, harmed = self.try_rewire(net, op, signal, loads, differing)
                self.undo()
                if fixed and harmed and len(loads) <= max_loads:
                    chosen = []
                    for load in loads:
                        one_fixed, one_harmed = self.try_rewire(net, op, signal, [load], differing)
                        self.undo()
                        if one_fixed and not one_harmed:
                            chosen.append(load)
                    if chosen:
                        loads = chosen
                        fixed, harmed = self.try_rewire(net, op, signal, loads, differing)
                        self.undo()
                if not fixed or harmed:
                    tried.add((net, op, signal))
                    continue
                if not relaxed:
                    best = (len(fixed), net, op, signal, loads)
                    break
                if len(fixed) >= 2 and (best is None or len(fixed) > best[0]):
                    best = (len(fixed), net, op, signal, loads)
            if best is None:
                break
            _count, net, op, signal, loads = best
            tried.add((net, op, signal))
            fixed, _harmed = self.try_rewire(net, op, signal, loads, differing)
            self.commit()
            for key in fixed:
                differing.discard(key)
            self.rewires.append((net, op, signal, len(loads), len(fixed)))
            print(f"eco_patch: rewire {net} to {op} {signal} at {len(loads)} loads mends {len(fixed)} points")

    # Fixes at the point's pin -----------------------------------------------

    def pin_fix(self, key, differing):
        where = self.base_points.get(key)
        if where is None:
            return False
        inst, pin, bit = where
        changed_where = self.changed_points.get(key)
        if changed_where is None:
            return False
        target = self.changed.value.get(self.changed.pin_net(*changed_where))
        net = self.input_net(inst, pin, bit)
        value = self.value.get(net)
        if target is None or value is None:
            return False
        options = []
        for signal in self.new_signals:
            for op in COMBINE:
                options.append((op, signal))
            if key[0] == "register":
                options.append(("hold", signal))
        for op, signal in options:
            x = self.value[signal]
            if op == "hold":
                q = self.value.get(self.base.pin_net(inst, "Q"))
                result = (x & q) | (~x & value)
            else:
                result = combine(op, value, x)
            if key_of(result) != key_of(target):
                continue
            self.begin()
            output = self.new_net()
            if op == "hold":
                self.add_cell("sg13g2_mux2_1", {"A0": net, "A1": self.base.pin_net(inst, "Q"), "S": signal,
                                                "X": output}, self.net_rank(net) + 0.5)
            else:
                master, pin_b, pin_x = COMBINE[op]
                out_pin = next(iter(self.base.netlist.cells[master]["outputs"]))
                self.add_cell(master, {pin_b: net, pin_x: signal, out_pin: output}, self.net_rank(net) + 0.5)
            self.move((inst, pin, bit), output)
            reached = self.propagate([output])
            reached.add(output)
            keys = self.points_reading(reached) | {key}
            fixed = [k for k in keys if k in differing and not self.differs(k)]
            harmed = [k for k in keys if k not in differing and self.differs(k)]
            if key in fixed and not harmed:
                self.commit()
                for k in fixed:
                    differing.discard(k)
                return True
            self.undo()
        return False

    # Cone copies ------------------------------------------------------------

    def build_index(self):
        self.index = {}
        for net, value in self.value.items():
            driver = self.base.driver.get(net)
            if driver is None:
                if net not in self.base.netlist.inputs:
                    continue
                rank = 0
            elif driver[0] in self.cells:
                rank = 1
            else:
                master = self.base.master(driver[0])
                if master.startswith("sg13g2_tie") or master.startswith("sg13g2_slgcp"):
                    continue
                rank = 2 if REPEATERS.match(master) else 1
            if not informative(value):
                continue
            key = key_of(value)
            if key not in self.index or rank < self.index[key][0]:
                self.index[key] = (rank, net)

    def realize(self, net):
        """A base net, present or new, with the changed net's function."""
        if net in self.memo:
            return self.memo[net]
        if net in self.new_q:
            self.memo[net] = net
            return net
        value = self.changed.value.get(net)
        if value is None:
            fail(f"{self.changed.netlist.path}: net {net} has no value")
        key = key_of(value)
        if informative(value) and key in self.index:
            result = self.index[key][1]
            self.cuts[net] = result
        elif informative(value) and key_of(~value) in self.index:
            source = self.index[key_of(~value)][1]
            result = self.new_net()
            self.add_cell("sg13g2_inv_1", {"A": source, "Y": result}, self.net_rank(source) + 0.5)
            self.cuts[net] = f"!{source}"
        else:
            driver = self.changed.driver.get(net)
            if driver is None:
                fail(f"{self.changed.netlist.path}: net {net} has no driver and no match in the base")
            inst, out_pin = driver
            cell = self.changed.cell(inst)
            if cell["sequential"]:
                fail(f"{self.changed.netlist.path}: the cone reaches register {inst}, which the base lacks")
            result = self.new_net()
            self.memo[net] = result
            connections = {pin: self.realize(self.changed.pin_net(inst, pin)) for pin in cell["inputs"]}
            connections[out_pin] = result
            rank = max([self.net_rank(n) for n in connections.values() if n != result] + [0]) + 0.5
            self.add_cell(self.changed.master(inst), connections, rank)
        self.memo[net] = result
        return result

    def copy_cone(self, key):
        where = self.base_points.get(key)
        changed_where = self.changed_points.get(key)
        if where is None or changed_where is None:
            fail(f"point {key} cannot be copied")
        result = self.realize(self.changed.pin_net(*changed_where))
        if result != self.input_net(*where):
            self.move(where, result)
            self.propagate([result])

    def add_registers(self):
        self.registers = []
        for inst in self.new_register_insts:
            master = self.changed.master(inst)
            if master not in self.twins:
                fail(f"new register {inst} is a {master}, which has no scan twin")
            connections = {"Q": self.changed.pin_net(inst, "Q")}
            for pin in ("D", "RESET_B"):
                connections[pin] = self.realize(self.changed.pin_net(inst, pin))
            self.registers.append((inst, self.twins[master], connections))

    # Sweep ------------------------------------------------------------------

    def sweep(self):
        """Base cells left without a load once the points are moved."""
        base = self.base
        count = collections.Counter()
        antennas = collections.defaultdict(list)
        for net, users in base.loads.items():
            for load in users:
                if load in self.override:
                    continue
                if base.master(load[0]).startswith("sg13g2_antenna"):
                    antennas[net].append(load[0])
                    continue
                count[net] += 1
        for net, users in self.extra_loads.items():
            count[net] += len(users)
        for _name, _master, connections in self.registers:
            for pin, net in connections.items():
                if pin != "Q":
                    count[net] += 1
        ports = set(base.netlist.outputs)
        removed = []
        dead = set()
        # Only cells that the moves leave without a load; the base has dead
        # tie cells of its own, which stay.
        released = {base.pin_net(*load) for load in self.override}
        candidates = [base.driver[net][0] for net in released
                      if net in base.driver and count[net] == 0 and net not in ports]
        while candidates:
            inst = candidates.pop()
            if inst in dead or inst in self.cells:
                continue
            cell = base.cell(inst)
            if cell is None or cell["sequential"] or not cell["outputs"]:
                continue
            outputs = [base.pin_net(inst, pin) for pin in cell["outputs"] if base.pin_net(inst, pin)]
            if any(count[n] > 0 or n in ports for n in outputs):
                continue
            dead.add(inst)
            removed.append(inst)
            for net in outputs:
                removed.extend(a for a in antennas.get(net, []) if a not in dead)
                dead.update(antennas.get(net, []))
            for pin in cell["inputs"]:
                net = self.input_net(inst, pin)
                if net is None:
                    continue
                count[net] -= 1
                driver = base.driver.get(net)
                if count[net] == 0 and driver and net not in ports:
                    candidates.append(driver[0])
        return removed


# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------

def write_patch(path, patch, removed):
    base = patch.base.netlist
    with open(path, "w") as out:
        for net in patch.nets:
            out.write(f"net {net}\n")
        for name, master, connections in patch.registers:
            out.write(f"register {name} {master}\n")
            out.write(f"net {connections['Q']}\n")
            for pin, net in sorted(connections.items()):
                out.write(f"connect {name} {pin} {net}\n")
        for name in patch.order:
            master, connections, _rank = patch.cells[name]
            out.write(f"cell {name} {master}\n")
            for pin, net in sorted(connections.items()):
                out.write(f"connect {name} {pin} {net}\n")
        for (inst, pin, bit), net in sorted(patch.override.items()):
            out.write(f"move {inst} {odb_pin(base, inst, pin, bit)} {patch.base.pin_net(inst, pin, bit)} {net}\n")
        for inst in removed:
            out.write(f"remove {inst}\n")


def main():
    # The forward walk of reach follows the logic depth.
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Functional patch of the base netlist from the changed one.")
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--points", required=True, help="changed compare points and new registers")
    parser.add_argument("--twins", required=True, help="plain and scan flop pairs, 'PLAIN SCAN' a line")
    parser.add_argument("--out", required=True, help="patch file")
    parser.add_argument("--netlist", help="patched base netlist, for a check before layout")
    parser.add_argument("--traces", nargs="*", help="difference traces whose states join the values")
    arguments = parser.parse_args()

    cells = read_liberty(LIBERTY)
    base_netlist = Netlist(arguments.base, cells)
    changed_netlist = Netlist(arguments.changed, cells)
    points, new_registers = read_points(arguments.points)
    twins = {}
    with open(arguments.twins) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                twins[words[0]] = words[1]
    print(f"eco_patch: base {len(base_netlist.insts)} instances, changed {len(changed_netlist.insts)}, "
          f"{len(points)} points, new registers {' '.join(new_registers)}")

    # Values
    # A trace names nets of either netlist, the new registers' among them.
    names = source_map(changed_netlist)
    names.update(source_map(base_netlist))
    traces = []
    for path in arguments.traces or []:
        states = read_trace(path, names)
        print(f"eco_patch: {len(states)} states of {path}")
        traces.append(states)
    set_words(RANDOM_WORDS + BIASED_WORDS + sum(len(states) for states in traces))
    sources = Sources(traces)
    base = Design(base_netlist, sources)
    changed = Design(changed_netlist, sources)
    patch = Patch(base, changed, new_registers, twins)

    # Points of the list, and those that differ in value
    targets = []
    for kind, name, pin in points:
        if kind == "register":
            key = ("register", register_key(name))
        elif kind == "clock_gate":
            key = ("clock_gate", name)
        elif kind == "macro":
            key = ("macro", name, pin)
        else:
            key = ("output", name)
        if key != ("output", name) and key not in patch.base_points:
            fail(f"point {kind} {name} is not in the base")
        targets.append(key)
    patch.listed = set(targets)
    differing = {key for key in patch.base_points if patch.differs(key)}
    unlisted = differing - set(targets)
    print(f"eco_patch: {len(targets)} listed points, {len(differing & set(targets))} of them differ in value, "
          f"{len(unlisted)} unlisted points differ")
    for key in sorted(unlisted)[:20]:
        print(f"eco_patch: unlisted point differs: {' '.join(key)}")
    if unlisted:
        fail("points outside the list differ in value")

    # Rewires first, then fixes at the pins, then copies of the cones
    patch.rewire(targets, differing)
    patch.rewire(targets, differing, depth=6, relaxed=True)
    after_rewires = len(patch.cells)
    pin_fixes = 0
    for key in targets:
        if key in differing and patch.pin_fix(key, differing):
            pin_fixes += 1
    after_pins = len(patch.cells)
    patch.build_index()
    copies = 0
    for key in targets:
        if key in differing:
            before = len(patch.cells)
            patch.copy_cone(key)
            copies += 1
            print(f"eco_patch: cone of {' '.join(key)}: {len(patch.cells) - before} cells")
    before = len(patch.cells)
    patch.add_registers()
    print(f"eco_patch: cones of the new registers: {len(patch.cells) - before} cells")
    removed = patch.sweep()
    left = {key for key in patch.base_points if patch.differs(key)}

    masters = collections.Counter(patch.cells[name][0] for name in patch.order)
    print(f"eco_patch: {len(patch.rewires)} rewires ({after_rewires} cells), {pin_fixes} pin fixes "
          f"({after_pins - after_rewires} cells), {copies} cone copies ({len(patch.cells) - after_pins} cells)")
    print(f"eco_patch: {len(patch.cells)} cells and {len(patch.registers)} registers added, "
          f"{len(patch.override)} pins moved, {len(removed)} cells removed")
    print("eco_patch: added " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    print(f"eco_patch: {len(left)} points still differ in value")
    for key in sorted(left)[:20]:
        print(f"eco_patch: still differs: {' '.join(key)}")
    write_patch(arguments.out, patch, removed)
    if arguments.netlist:
        write_netlist(arguments.netlist, patch, removed)
    if left:
        fail("the patched base still differs in value")



# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------

def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$", name):
        return name
    return f"\\{name} "


def write_netlist(path, patch, removed):
    """The base netlist with the patch applied, for a check before layout."""
    base = patch.base.netlist
    with open(base.path) as handle:
        text = handle.read()
    first = re.search(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    header = text[:first.start()]
    removed = set(removed)
    with open(path, "w") as out:
        out.write(header)
        for net in patch.nets + [c["Q"] for _n, _m, c in patch.registers]:
            out.write(f"  wire {verilog_name(net)};\n")
        for name, (master, pins) in base.insts.items():
            if name in removed:
                continue
            connections = []
            for pin, nets in pins.items():
                nets = list(nets)
                for bit in range(len(nets)):
                    if (name, pin, bit) in patch.override:
                        nets[bit] = patch.override[(name, pin, bit)]
                if not nets:
                    connections.append(f".{pin}()")
                elif len(nets) == 1:
                    connections.append(f".{pin}({verilog_name(nets[0])})")
                else:
                    connections.append(f".{pin}({{ {', '.join(verilog_name(n) for n in nets)} }})")
            out.write(f"  {master} {verilog_name(name)} ({', '.join(connections)});\n")
        for name, master, connections in patch.registers:
            pins = dict(connections)
            pins.setdefault("CLK", "clk")
            out.write(f"  {master.replace('sg13g2_sdf', 'sg13g2_df')} {verilog_name(name)} ("
                      + ", ".join(f".{p}({verilog_name(n)})" for p, n in sorted(pins.items())) + ");\n")
        for name in patch.order:
            master, connections, _rank = patch.cells[name]
            out.write(f"  {master} {verilog_name(name)} ("
                      + ", ".join(f".{p}({verilog_name(n)})" for p, n in sorted(connections.items())) + ");\n")
        for target, source in base.alias.items():
            out.write(f"  assign {verilog_name(target)} = {verilog_name(source)};\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    main()
