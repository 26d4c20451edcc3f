#!/usr/bin/env python3
# ============================================================================
# eco_apply.py: a committed netlist patch applied to a Verilog netlist
# ============================================================================
"""Apply a netlist patch, as scripts/eco_patch.py writes it, to the netlist
that it was found on, and write the patched netlist.

The patch's head names the SHA-256 of that netlist ('# base SHA ...'); any
other netlist is refused. The patched netlist is written as eco_patch.py
writes it after its search (--netlist), so that applying the search's own
patch to its base gives the same file byte for byte.
"""

import argparse
import hashlib
import sys
import types

from eco_patch import Netlist, write_netlist


def fail(message):
    print(f"FAIL eco_apply: {message}")
    sys.exit(1)


def read_patch(path):
    """Nets, registers, cells, moved pins and removed cells of a patch file."""
    patch = types.SimpleNamespace(base_sha=None, nets=[], registers=[], order=[], cells={}, override={},
                                  removed=[])
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) >= 3 and words[1] == "base":
                    patch.base_sha = words[2]
                continue
            kind = words[0]
            if kind == "net" and len(words) == 2:
                # The nets before the first register and cell are the patch's
                # own; a net after a register line is that register's output.
                if current is None:
                    patch.nets.append(words[1])
                continue
            if kind == "register" and len(words) == 3:
                current = {}
                patch.registers.append((words[1], words[2], current))
                continue
            if kind == "cell" and len(words) == 3:
                current = {}
                patch.order.append(words[1])
                patch.cells[words[1]] = (words[2], current, 0)
                continue
            if kind == "connect" and len(words) == 4 and current is not None:
                current[words[2]] = words[3]
                continue
            if kind == "move" and len(words) == 5:
                patch.override[(words[1], words[2], None)] = (words[3], words[4])
                continue
            if kind == "remove" and len(words) == 2:
                patch.removed.append(words[1])
                continue
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return patch


def main():
    parser = argparse.ArgumentParser(description="Apply a netlist patch to the netlist that it names.")
    parser.add_argument("--base", required=True, help="netlist that the patch was found on")
    parser.add_argument("--patch", required=True, help="patch file of scripts/eco_patch.py, with its head")
    parser.add_argument("--out", required=True, help="patched netlist")
    arguments = parser.parse_args()

    patch = read_patch(arguments.patch)
    if patch.base_sha is None:
        fail(f"{arguments.patch} names no base netlist ('# base SHA')")
    with open(arguments.base, "rb") as handle:
        found = hashlib.sha256(handle.read()).hexdigest()
    if found != patch.base_sha:
        fail(f"{arguments.patch} was found on netlist {patch.base_sha}, but {arguments.base} is {found}")

    netlist = Netlist(arguments.base, {})
    # A moved pin is named as the database names it: PIN, or PIN[k] for bit
    # k of a bus pin, whose Verilog list starts at its top bit.
    override = {}
    for (inst, pin, _unused), (old, new) in patch.override.items():
        if inst not in netlist.insts:
            fail(f"moved pin of {inst}, which is not in {arguments.base}")
        pins = netlist.insts[inst][1]
        name, bit = pin, 0
        if pin not in pins and "[" in pin:
            name, index = pin[:-1].split("[")
            if name not in pins:
                fail(f"{inst} has no pin {pin}")
            bit = len(pins[name]) - 1 - int(index)
        elif pin not in pins:
            fail(f"{inst} has no pin {pin}")
        if pins[name][bit] != old and netlist.resolve(pins[name][bit]) != netlist.resolve(old):
            fail(f"{inst}/{pin} is on {pins[name][bit]} in {arguments.base}, the patch says {old}")
        override[(inst, name, bit)] = new
    for inst in patch.removed:
        if inst not in netlist.insts:
            fail(f"removed cell {inst} is not in {arguments.base}")
    for name in [r[0] for r in patch.registers] + patch.order:
        if name in netlist.insts:
            fail(f"added cell {name} is already in {arguments.base}")

    applied = types.SimpleNamespace(base=types.SimpleNamespace(netlist=netlist), nets=patch.nets,
                                    registers=patch.registers, order=patch.order, cells=patch.cells,
                                    override=override)
    write_netlist(arguments.out, applied, patch.removed)
    print(f"eco_apply: {len(patch.order)} cells and {len(patch.registers)} registers added, "
          f"{len(override)} pins moved, {len(patch.removed)} cells removed; {arguments.out} written")


if __name__ == "__main__":
    sys.exit(main())
