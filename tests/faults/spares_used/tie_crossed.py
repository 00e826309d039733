#!/usr/bin/env python3
import os
import sys
from pathlib import Path

layout, assignment = Path(sys.argv[1]), Path(sys.argv[2])
spare, pin, own, other = "spare_01_xnor2_0", "A", "spare_01_low", "spare_00_low"

# The damaged spare must be one that the change leaves unused, or the check sees a used spare instead.
if any(line.split("\t")[:2] == ["use", spare] for line in assignment.read_text().splitlines()):
    sys.exit(f"damage: {spare} is used by the change, pick another spare")

# first input of the spare XNOR2 of cluster 01, moved from its own tie net to cluster 00's
entry = f" ( {spare} {pin} )"
moved = {own: False, other: False}
damaged = layout.with_suffix(".damaged")
with open(layout) as source, open(damaged, "w") as target:
    section = False
    statement = []
    for line in source:
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            section = False
        if not section:
            target.write(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        name = text.split()[1]
        if name == own and entry in text:
            text = text.replace(entry, "", 1)
            moved[own] = True
        elif name == other:
            text = text.replace(f"- {other}", f"- {other}{entry}", 1)
            moved[other] = True
        target.write(text)
if not all(moved.values()):
    damaged.unlink()
    sys.exit(f"damage: {entry.strip()} not on {own}, or no net {other}")
os.replace(damaged, layout)
print(f"damage: {spare}/{pin} moved from {own} to {other}")
