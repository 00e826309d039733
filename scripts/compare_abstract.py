#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reference", type=Path, help="views folder of the reference build")
parser.add_argument("build", type=Path, help="views folder of this build")
args = parser.parse_args()


# outline and pins of the abstract, without its obstructions and the writer's comment line
def abstract(path):
    kept = []
    skipping = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "OBS":
            skipping = True
        if not skipping:
            kept.append(" ".join(words))
        if skipping and words == ["END"]:
            skipping = False
    return kept


failed = 0
for name, reader in (("bfc.lef", abstract), ("bfc_pins.csv", lambda path: path.read_text().splitlines())):
    reference = reader(args.reference / name)
    built = reader(args.build / name)
    if not reference or not built:
        print(f"FAIL: {name} is empty in one of the folders")
        failed += 1
        continue
    differing = [index for index, (old, new) in enumerate(zip(reference, built)) if old != new]
    if len(reference) != len(built) or differing:
        first = differing[0] if differing else min(len(reference), len(built))
        print(f"FAIL: {name} differs, {len(differing)} lines and {len(reference)} against {len(built)} lines, "
              f"first at line {first + 1}")
        failed += 1
    else:
        print(f"pass: {name} equal, {len(built)} lines compared")
pins = sum(1 for line in abstract(args.build / "bfc.lef") if line.startswith("PIN "))
print(f"abstract: {pins} pins; outline, pin shapes and pin order compared, obstructions left out")
sys.exit(1 if failed else 0)
