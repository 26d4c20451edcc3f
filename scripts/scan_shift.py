#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift test of a netlist and its chains
# ============================================================================

import argparse
import os
import random
import re
import sys

CHAINS = 16
MARGIN = 64
MIN_OVERLAP = 32

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(REPO, "tb", "scan_shift_tb.sv")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]

STIMULUS = "stimulus.hex"
FILE_LIST = "files.f"
LOG = "sim.log"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# One line a chain: "chain N FLOP FLOP ...", from scan_in[N] to scan_out[N].
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain file {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "chain" or len(words) < 2 or not words[1].isdigit():
                fail(f"{path} line {number}: not a chain line")
            chain = int(words[1])
            if chain in chains:
                fail(f"{path} line {number}: chain {chain} given twice")
            chains[chain] = words[2:]
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return [chains[chain] for chain in range(CHAINS)]


def netlist_name(flop):
    return flop.replace("\\", "")


# ----------------------------------------------------------------------------
# Prepare
# ----------------------------------------------------------------------------

def prepare(args):
    chains = read_chains(args.chains)
    lengths = [len(flops) for flops in chains]
    if min(lengths) == 0:
        fail(f"chain {lengths.index(0)} is empty in {args.chains}")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    for path in MODELS + [TESTBENCH]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    if args.margin < MIN_OVERLAP:
        fail(f"--margin must be {MIN_OVERLAP} or more")

    # Each chain gets a sequence of its own
    cycles = max(lengths) + args.margin
    sequences = []
    for chain in range(CHAINS):
        generator = random.Random(args.seed * 1000 + chain)
        sequences.append([generator.getrandbits(1) for _ in range(cycles)])

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, STIMULUS), "w") as handle:
        for cycle in range(cycles):
            word = sum(sequences[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    with open(os.path.join(args.out, FILE_LIST), "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in MODELS + [os.path.abspath(args.netlist), TESTBENCH]:
            handle.write(f"{path}\n")

    print(f"scan shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {cycles} cycles")


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

def read_stimulus(path):
    if not os.path.isfile(path):
        fail(f"no stimulus {path}")
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    return ["".join(str((word >> chain) & 1) for word in words) for chain in range(CHAINS)]


# Returns the per-chain strings of driven and observed bits, one character a
# cycle; an observed bit may also be x or z.
def read_log(path, cycles):
    if not os.path.isfile(path):
        fail(f"no simulation log {path}")
    driven = [[] for _ in range(CHAINS)]
    observed = [[] for _ in range(CHAINS)]
    done = None
    pattern = re.compile(r"^SHIFT (\d+) ([01]{16}) ([01xzXZ]{16})\s*$")
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("SHIFT DONE"):
                done = int(line.split()[2])
                continue
            match = pattern.match(line)
            if not match:
                continue
            cycle = int(match.group(1))
            if cycle != len(driven[0]):
                fail(f"{path}: cycle {cycle} out of order")
            for chain in range(CHAINS):
                driven[chain].append(match.group(2)[CHAINS - 1 - chain])
                observed[chain].append(match.group(3)[CHAINS - 1 - chain].lower())
    if done is None or done != cycles or len(driven[0]) != cycles:
        fail(f"{path}: the simulation ended after {len(driven[0])} of {cycles} cycles")
    return ["".join(bits) for bits in driven], ["".join(bits) for bits in observed]


# Shifts k at which the observed bits from cycle k on equal the source's bits
# from cycle 0 on
def fitting_shifts(observed, source, limit):
    cycles = len(observed)
    return [shift for shift in range(1, min(limit, cycles - MIN_OVERLAP) + 1)
            if observed[shift:] == source[:cycles - shift]]


def judge_chain(chain, length, driven, observed):
    cycles = len(observed[chain])
    if length + MIN_OVERLAP > cycles:
        return f"chain {chain}: {length} flops in the chain file, but only {cycles} cycles were run"

    expected = driven[chain][:cycles - length]
    seen = observed[chain][length:]
    if seen == expected:
        return None

    first = next(index for index, (bit, want) in enumerate(zip(seen, expected)) if bit != want)
    cycle = length + first
    unknown = [index for index, bit in enumerate(observed[chain]) if bit in "xz" and index >= length]
    message = (f"chain {chain}: first mismatch in cycle {cycle}, scan_out[{chain}] = "
               f"{seen[first]}, expected {expected[first]} (bit {first} of the pattern)")

    shifts = fitting_shifts(observed[chain], driven[chain], cycles)
    if shifts:
        message += f"; measured length {shifts[0]}, expected {length}"
    else:
        others = []
        for other in range(CHAINS):
            if other != chain:
                others += [(other, shift) for shift in
                           fitting_shifts(observed[chain], driven[other], cycles)]
        if others:
            other, shift = others[0]
            message += (f"; it carries the pattern of chain {other} after {shift} cycles, "
                        f"expected its own after {length}")
        else:
            message += f"; no length fits, expected {length}"
    if unknown:
        message += f"; x or z in {len(unknown)} compared cycles, the first in cycle {unknown[0]}"
    return message


def judge(args):
    chains = read_chains(args.chains)
    lengths = [len(flops) for flops in chains]
    stimulus = read_stimulus(os.path.join(args.out, STIMULUS))
    cycles = len(stimulus[0])
    log = args.log or os.path.join(args.out, LOG)

    if args.status != 0:
        tail = open(log, errors="replace").read().splitlines()[-5:] if os.path.isfile(log) else []
        for line in tail:
            print(f"  {line}")
        fail(f"the simulator exited with {args.status} (log {log})")
    driven, observed = read_log(log, cycles)
    if driven != stimulus:
        fail(f"{log}: the driven words differ from {STIMULUS}")

    failed = []
    for chain in range(CHAINS):
        problem = judge_chain(chain, lengths[chain], driven, observed)
        if problem:
            failed.append(chain)
            print(f"FAIL {problem}")
        else:
            print(f"PASS chain {chain}: length {lengths[chain]}, "
                  f"{cycles - lengths[chain]} bits compared")

    print(f"scan shift: {CHAINS} chains, {sum(lengths)} flops, {cycles} cycles, "
          f"{CHAINS - len(failed)} passed, {len(failed)} failed")

    if args.expect_failures:
        wanted = sorted(set(case_chains(args.expect_failures)))
        if failed == wanted:
            print(f"scan shift: the bad case failed in chains {wanted}, as expected")
            return 0
        print(f"FAIL bad case: chains {failed} failed, expected exactly {wanted}")
        return 1

    print(f"{CHAINS - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# A case file holds one change a line:
#   swap_in A B     scan_in[A] and scan_in[B] trade places
#   bypass C P      flop P of chain C is skipped (chain one shorter)
#   cut C P         the scan input of flop P of chain C is left open
#   drop C P        flop P of chain C is left out of the chain file only
def read_case(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            kind, values = words[0], words[1:]
            if kind not in ("swap_in", "bypass", "cut", "drop") or len(values) != 2 \
                    or not all(value.isdigit() for value in values):
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            changes.append((kind, int(values[0]), int(values[1])))
    return changes


def case_chains(path):
    chains = []
    for kind, first, second in read_case(path):
        chains += [first, second] if kind == "swap_in" else [first]
    return chains


def instance_span(text, name):
    match = re.compile(r"\s\\?" + re.escape(name) + r"\s+\(").search(text)
    if not match:
        fail(f"flop {name} is not in the netlist")
    return match.start(), text.find(";", match.start())


def pin_net(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        fail(f"pin {pin} not found at offset {span[0]}")
    return match


def mutate(args):
    chains = read_chains(args.chains)
    changes = read_case(args.case)
    with open(args.netlist) as handle:
        text = handle.read()

    for kind, first, second in changes:
        if kind == "swap_in":
            swap = {f"scan_in[{first}]": f"scan_in[{second}]",
                    f"scan_in[{second}]": f"scan_in[{first}]"}
            pattern = re.compile(r"\(\s*(scan_in\[(?:%d|%d)\])\s*\)" % (first, second))
            text, count = pattern.subn(lambda match: f"({swap[match.group(1)]})", text)
            if count < 2:
                fail(f"swap_in {first} {second}: {count} connections found")
            print(f"mutate: scan_in[{first}] and scan_in[{second}] swapped ({count} pins)")
            continue

        flops = chains[first]
        if not 0 < second < len(flops) - 1:
            fail(f"{kind} {first} {second}: position outside the chain")
        if kind == "drop":
            del flops[second]
            print(f"mutate: flop {second} of chain {first} left out of the chain file")
            continue

        name = netlist_name(flops[second])
        match = pin_net(text, instance_span(text, name), "SCD")
        if kind == "cut":
            text = text[:match.start(1)] + text[match.end(1):]
            print(f"mutate: scan input of {name} (chain {first}) left open")
        else:
            following = netlist_name(flops[second + 1])
            feed = match.group(1)
            target = pin_net(text, instance_span(text, following), "SCD")
            text = text[:target.start(1)] + feed + text[target.end(1):]
            print(f"mutate: {name} (chain {first}) skipped")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "netlist.v"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain, flops in enumerate(chains):
            handle.write(f"chain {chain} {' '.join(flops)}\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift test of a gce netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="stimulus and file list")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--margin", type=int, default=MARGIN)

    step = commands.add_parser("judge", help="judge the simulation log")
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--log")
    step.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    step.add_argument("--expect-failures", metavar="CASE",
                      help="pass only if exactly the chains of this case file fail")

    step = commands.add_parser("mutate", help="broken copy of a netlist and chain file")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--case", required=True)
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    result = {"prepare": prepare, "judge": judge, "mutate": mutate}[args.command](args)
    sys.exit(result or 0)


if __name__ == "__main__":
    main()
