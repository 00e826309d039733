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

# The patched copy is built beside the last one and only changed files replace it, since a sign-off
# run may be reading the copy at the same time.
staging = args.build / "src.new"
if staging.exists():
    shutil.rmtree(staging)
staging.mkdir(parents=True)
skipped = {"build", ".git", ".ci"}
for entry in sorted(root.iterdir()):
    if entry.name in skipped:
        continue
    if entry.is_dir():
        shutil.copytree(entry, staging / entry.name, symlinks=True)
    else:
        shutil.copy2(entry, staging / entry.name)

for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-i", str(patch.resolve())],
                            cwd=staging, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_tree: FAIL, {patch} does not apply: {result.stdout}{result.stderr}")
    print(f"eco_tree: applied {patch}")

wanted = {path.relative_to(staging) for path in staging.rglob("*")}
copy.mkdir(parents=True, exist_ok=True)
for path in sorted(copy.rglob("*"), reverse=True):
    if path.relative_to(copy) not in wanted:
        if path.is_dir() and not path.is_symlink():
            shutil.rmtree(path)
        else:
            path.unlink()
replaced = 0
for relative in sorted(wanted):
    source = staging / relative
    target = copy / relative
    if source.is_dir() and not source.is_symlink():
        target.mkdir(parents=True, exist_ok=True)
    elif not target.exists() or source.read_bytes() != target.read_bytes():
        shutil.copy2(source, target)
        replaced += 1
shutil.rmtree(staging)
print(f"eco_tree: {replaced} files of the copy replaced")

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
text = json.dumps(design, indent=2) + "\n"
described = args.build / "design.json"
if not described.exists() or described.read_text() != text:
    described.write_text(text)
print(f"eco_tree: {copy} patched, its design description in {args.build / 'design.json'}")
