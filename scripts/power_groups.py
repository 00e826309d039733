#!/usr/bin/env python3
"""Power by group and by unit from sign-off's power report of each instance.

usage: power_groups.py INSTANCES.tsv [--macro-mw NAME=MW ...] [--top N]

INSTANCES.tsv is the power check's table of each instance (instance, cell, internal, switching,
leakage and total power in watts). The groups are the ones that the power recovery is judged by:
SRAMs (their timing view, and the fixed share per macro that the limits add), registers, clock
buffers (the tree, the SRAM branch and the delay buffers ahead of the tree's root), clock gates,
hold buffers and other combinational cells. Registers are also listed by unit, with the mean power
of one register, which tells clocked-every-cycle registers (about 1.25 uW) from gated ones.
"""
import argparse
import collections
import re
import sys

CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clock_root_delay|sram_clock_)")
HOLD_BUFFER = re.compile(r"^hold")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unit_of(name, depth):
    parts = name.replace("\\", "").split(".")
    unit = ".".join(parts[:min(depth, len(parts) - 1)])
    return re.sub(r"\[\d+\]", "[*]", unit) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--macro-mw", action="append", default=[], help="NAME=MW added to each instance of NAME")
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()
    fixed = dict((item.split("=")[0], float(item.split("=")[1])) for item in args.macro_mw)

    groups = collections.OrderedDict((name, [0, 0.0, 0.0]) for name in (
        "SRAMs, timing view", "SRAMs, fixed share", "registers", "combinational cells",
        "clock buffers", "clock gates", "hold buffers"))
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    rows = 0
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_groups: unexpected header in %s: %s" % (args.table, header))
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power_groups: cannot read line %d of %s" % (rows + 2, args.table))
            name, cell = fields[0], fields[1]
            internal, total = float(fields[2]) * 1e3, float(fields[5]) * 1e3
            rows += 1
            if PHYSICAL.match(cell):
                if total != 0.0:
                    sys.exit("power_groups: physical cell %s draws %.6f mW" % (name, total))
                continue
            if cell == args.macro:
                group = "SRAMs, timing view"
                if cell in fixed:
                    entry = groups["SRAMs, fixed share"]
                    entry[0] += 1
                    entry[1] += fixed[cell]
            elif REGISTER.match(cell):
                group = "registers"
                entry = units[unit_of(name, args.depth)]
                entry[0] += 1
                entry[1] += total
                entry[2] += internal
            elif CLOCK_GATE.match(cell):
                group = "clock gates"
            elif CLOCK_BUFFER.match(name.replace("\\", "")):
                group = "clock buffers"
            elif HOLD_BUFFER.match(name.replace("\\", "")):
                group = "hold buffers"
            else:
                group = "combinational cells"
            entry = groups[group]
            entry[0] += 1
            entry[1] += total
            entry[2] += internal
    if rows == 0:
        sys.exit("power_groups: %s holds no instance" % args.table)

    print("%-24s %8s %9s" % ("group", "cells", "mW"))
    for name, (count, total, internal) in groups.items():
        print("%-24s %8d %9.2f" % (name, count, total))
    print("%-24s %8s %9.2f" % ("total", "", sum(entry[1] for entry in groups.values())))
    print()
    print("%-56s %6s %8s %9s" % ("registers by unit", "count", "mW", "uW each"))
    for unit, (count, total, internal) in sorted(units.items(), key=lambda item: -item[1][1])[:args.top]:
        print("%-56s %6d %8.3f %9.3f" % (unit, count, total, 1e3 * total / count))


if __name__ == "__main__":
    main()
