#!/usr/bin/env python3
# ============================================================================
# hold_account.py: tables of the hold buffer account by class of path
# ============================================================================
"""Reads buffers.csv and endpoints.csv that flow/hold_account.tcl wrote and
prints reStructuredText tables: the hold buffers by class of path, with
their area, power, clock skew and the hold slack of their paths with and
without them, for all buffers and for those of each stage.

Each chain of hold buffers is given the class of the endpoint that it feeds
with the least slack without the buffers at the fast corner. Classes, in
the order in which they are tried:

  scan shift     the endpoint is a scan data input (SCD)
  macro input    the endpoint is an SRAM pin (an instance named u_macro)
  port           the path starts at an input port or ends at an output port
  ctl_clk        the path starts or ends on the control clock
  reset removal  the endpoint is an asynchronous reset pin (RESET_B)
  clk            every other path, within the core clock

A row that the timing left without a path (untimed) fails the run, since a
buffer that no path explains cannot be given a class.

The power of each buffer is the one that flow/hold_account.tcl computed at
the typical corner with the timer's default activity, or, with --power, the
one of a table of instances with their power on the workload at the
typical corner (columns instance, cell, internal_w, switching_w,
leakage_w, total_w), such as the one that sign-off's power group writes.
A buffer that such a table lacks fails the run.
"""

import argparse
import csv
import re
import statistics
import sys

CLASSES = ["scan shift", "macro input", "port", "ctl_clk", "reset removal", "clk"]
STAGES = [("7_cts", "tree stage"), ("8_global_route", "global routes"),
          ("10_repair", "routed repair"), ("11_eco", "routed ECO stage")]


def classify(row):
    end = row["endpoint"]
    start = row["start"]
    if end.endswith("/SCD"):
        return "scan shift"
    if row["sink_kind"] == "macro" or re.search(r"(^|\.)u_macro/", end):
        return "macro input"
    if row["sink_kind"] == "port" or "/" not in start:
        return "port"
    if "ctl_clk" in (row["start_clock"], row["end_clock"]):
        return "ctl_clk"
    if end.endswith("/RESET_B"):
        return "reset removal"
    return "clk"


def load(folder, power=None):
    buffers = list(csv.DictReader(open(f"{folder}/buffers.csv")))
    if power:
        names = {b["buffer"] for b in buffers}
        found = {}
        with open(power) as source:
            header = source.readline().rstrip("\n").split("\t")
            if header[:1] != ["instance"] or "total_w" not in header:
                sys.exit(f"hold_account: {power} is not a table of instance power")
            total = header.index("total_w")
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in names:
                    found[fields[0]] = fields[total]
        missing = names - set(found)
        if missing:
            sys.exit(f"hold_account: {len(missing)} buffers lack a power row, first {sorted(missing)[0]}")
        for b in buffers:
            b["power_w"] = found[b["buffer"]]
    rows = list(csv.DictReader(open(f"{folder}/endpoints.csv")))
    if not buffers or not rows:
        sys.exit("hold_account: an empty table")
    untimed = [r for r in rows if r["slack_ns"] == "untimed"]
    if untimed:
        sys.exit(f"hold_account: {len(untimed)} endpoint rows without a timed path, "
                 f"first {untimed[0]['endpoint']} ({untimed[0]['corner']})")
    return buffers, rows


def chain_table(rows):
    """For each chain: its class, and by corner its worst endpoint row."""
    by_chain = {}
    for row in rows:
        row["without"] = float(row["slack_ns"]) - float(row["held_ns"])
        by_chain.setdefault(row["chain"], {}).setdefault(row["corner"], []).append(row)
    chains = {}
    for chain, corners in by_chain.items():
        if set(corners) != {"fast", "slow"}:
            sys.exit(f"hold_account: chain {chain} lacks a corner: {sorted(corners)}")
        worst = {c: min(r, key=lambda r: r["without"]) for c, r in corners.items()}
        chains[chain] = {"class": classify(worst["fast"]), "worst": worst,
                         "endpoints": len(corners["fast"])}
    return chains


def fmt(value, digits=3):
    return f"{value:+.{digits}f}"


def table(header, lines):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *lines)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    out += ["  ".join(str(x).ljust(w) for x, w in zip(line, widths)) for line in lines]
    out.append(rule)
    return "\n".join(out)


def class_lines(buffers, chains, stage=None):
    lines = []
    total = {"n": 0, "area": 0.0, "power": 0.0, "chains": set()}
    for cls in CLASSES:
        sel = [b for b in buffers if chains[b["chain"]]["class"] == cls
               and (stage is None or b["stage"] == stage)]
        chain_ids = {b["chain"] for b in sel}
        n = len(sel)
        area = sum(float(b["area_um2"]) for b in sel)
        power = sum(float(b["power_w"]) for b in sel)
        total["n"] += n
        total["area"] += area
        total["power"] += power
        total["chains"] |= chain_ids
        if not chain_ids:
            lines.append([cls, 0, 0, "0", "0", "-", "-", "-", "-", "-"])
            continue
        worst = [chains[c]["worst"] for c in chain_ids]
        skew = [float(w["fast"]["skew_ns"]) for w in worst]
        with_fast = [float(w["fast"]["slack_ns"]) for w in worst]
        without_fast = [w["fast"]["without"] for w in worst]
        without_slow = [w["slow"]["without"] for w in worst]
        needed = sum(1 for f, s in zip(without_fast, without_slow) if min(f, s) < 0)
        lines.append([
            cls, n, len(chain_ids), f"{area:,.0f}", f"{power * 1e3:.3f}",
            f"{statistics.median(skew):+.3f} / {max(skew):+.3f}",
            f"{min(with_fast):+.3f} / {statistics.median(with_fast):+.3f}",
            f"{min(without_fast):+.3f} / {statistics.median(without_fast):+.3f}",
            f"{min(without_slow):+.3f} / {statistics.median(without_slow):+.3f}",
            needed,
        ])
    lines.append(["all", total["n"], len(total["chains"]), f"{total['area']:,.0f}",
                  f"{total['power'] * 1e3:.3f}", "", "", "", "", ""])
    return lines


HEADER = ["Class", "Buffers", "Chains", "Area (um2)", "Power (mW)",
          "Skew fast, median / max (ns)", "Hold fast with, worst / median",
          "Hold fast without, worst / median", "Hold slow without, worst / median",
          "Chains needed"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the folder that hold_account.tcl wrote")
    parser.add_argument("--power", help="a table of instance power on the workload")
    args = parser.parse_args()
    buffers, rows = load(args.folder, args.power)
    chains = chain_table(rows)
    missing = {b["chain"] for b in buffers} - set(chains)
    if missing:
        sys.exit(f"hold_account: {len(missing)} chains have no endpoint row")
    print(".. generated by flow/hold_account.py from the files of flow/hold_account.tcl\n")
    source = "the workload (--power)" if args.power else "the timer's default activity"
    print(f"Power at the typical corner with {source}.\n")
    print("All hold buffers\n")
    print(table(HEADER, class_lines(buffers, chains)))
    for stage, title in STAGES:
        count = sum(1 for b in buffers if b["stage"] == stage)
        print(f"\nBuffers added by the {title} ({stage}): {count}\n")
        if count:
            print(table(HEADER, class_lines(buffers, chains, stage)))
    print("\nMasters\n")
    masters = {}
    for b in buffers:
        masters[b["master"]] = masters.get(b["master"], 0) + 1
    print(table(["Master", "Buffers"], sorted(masters.items())))
    lengths = {}
    for b in buffers:
        lengths[b["chain"]] = lengths.get(b["chain"], 0) + 1
    print(f"\nChains: {len(lengths)}, buffers per chain median "
          f"{statistics.median(lengths.values())}, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
