#!/usr/bin/env python3
import sys

# A SPEF cut off after its first nets, as a copy that ran out of space leaves it: the header, name
# map and ports stay, so the file reads without error but leaves most of the block's nets bare.
source, target = sys.argv[1], sys.argv[2]
kept_nets = 1000

nets = 0
with open(source) as spef, open(target, "w") as damaged:
    for line in spef:
        if line.startswith("*D_NET"):
            nets += 1
            if nets > kept_nets:
                break
        damaged.write(line)
if nets <= kept_nets:
    sys.exit(f"damage: {source} has only {nets} nets, nothing to cut")
print(f"damage: {target} keeps the first {kept_nets} nets of {source}")
