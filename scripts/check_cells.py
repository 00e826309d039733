#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

PLANNED_CELLS = 47000
MARGIN = 1.5
MACROS = {"fakeram7_256x256"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"check_cells: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--limits", type=Path, default=Path("signoff/bfc.limits.toml"))
    args = parser.parse_args()

    for path in (args.netlist, args.limits):
        if not path.is_file():
            fail(f"{path} is missing")

    text = args.netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["bfc"]:
        fail(f"expected one flat module bfc in {args.netlist}, found {modules}")

    masters = Counter(master for master, _name in INSTANCE.findall(text) if master not in KEYWORDS)
    if not masters:
        fail(f"no instances read from {args.netlist}")
    macros = sum(count for master, count in masters.items() if master in MACROS)
    physical = sum(count for master, count in masters.items() if PHYSICAL_ONLY.match(master))
    unknown = [master for master in masters if master not in MACROS and not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))]
    if unknown:
        fail(f"masters that are neither kit cells nor macros: {unknown[:5]}")
    cells = sum(masters.values()) - macros - physical

    limits = tomllib.loads(args.limits.read_text())
    if "cells" not in limits:
        fail(f"no cells entry in {args.limits}")
    locked = limits["cells"]
    limit = int(PLANNED_CELLS * MARGIN)

    print(f"check_cells: read {args.netlist}: {cells} cells, {macros} macros, {physical} physical-only cells not counted")
    print(f"check_cells: {args.limits} holds cells = {locked}, which sign-off's size check allows 1.5 times over")
    print(f"check_cells: planned {PLANNED_CELLS}, held here to {limit} ({cells / PLANNED_CELLS:.2f} of the plan)")
    print("check_cells: cells added by layout (buffers, hold and clock tree cells) are not held here")
    if cells > limit:
        fail(f"{cells} cells exceed {limit}")
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
