#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", type=Path, required=True)
parser.add_argument("--patches", nargs="+", type=Path, required=True)
args = parser.parse_args()

root = Path.cwd()
copy = args.build / "src"

# a fresh copy of the frozen tree, without builds or history
if copy.exists():
    shutil.rmtree(copy)
copy.mkdir(parents=True)
skipped = {"build", ".git", ".ci"}
for entry in sorted(root.iterdir()):
    if entry.name in skipped:
        continue
    if entry.is_dir():
        shutil.copytree(entry, copy / entry.name, symlinks=True)
    else:
        shutil.copy2(entry, copy / entry.name)

for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-i", str(patch.resolve())],
                            cwd=copy, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_tree: FAIL, {patch} does not apply: {result.stdout}{result.stderr}")
    print(f"eco_tree: applied {patch}")

# The sign-off command reads a design description's paths from the project's root, and the bench
# runs there, so this copy of the description points into the patched copy.
design = json.loads((copy / "design.json").read_text())
prefix = copy.relative_to(root) if copy.is_absolute() else copy
design["files"] = [str(prefix / name) for name in design["files"]]
design["inc"] = [str(prefix / name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [str(prefix / name) for name in bench["files"]]
bench["data"] = [str(prefix / name) for name in bench["data"]]
bench["defines"] = {"CASE_DIR": f'"{prefix}/tests/cases/"'}
design["model"] = str(prefix / design["model"])
design["spec"] = str(prefix / design["spec"])
design["flow"]["config"] = str(prefix / design["flow"]["config"])
design["flow"]["sdc"] = [str(prefix / name) for name in design["flow"]["sdc"]]
(args.build / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_tree: {copy} patched, its design description in {args.build / 'design.json'}")
