#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("def_file", type=Path)
parser.add_argument("--lef", type=Path, nargs="+", required=True)
parser.add_argument("--limit", type=float, required=True, help="largest distance to a spare of each kind, um")
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--prefix", default="", help="instance path of bfc's own cells")
args = parser.parse_args()

sizes = {}
lef_inputs = collections.defaultdict(str)
for lef in args.lef:
    master = None
    pin = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[:1] == ["PIN"]:
            pin = words[1]
        elif master and pin and words[:2] == ["DIRECTION", "INPUT"] and pin not in ("CLK", "SE", "SI"):
            lef_inputs[master] += f" PIN {pin}"

text = args.def_file.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("END NETS")]

# cells and their centres
place = re.compile(r"^\s*- (\S+) (\S+)(.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
spares = []
others = []
ring_cells = []
status = {}
for match in place.finditer(components):
    name, master, _, how, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit(f"spares: FAIL, no size for {master}")
    width, height = sizes[master]
    centre = (int(x) / units + width / 2, int(y) / units + height / 2)
    found = re.match(r"spare_(\d+)_([a-z0-9]+)", name)
    if found:
        spares.append((f"spare_{found.group(1)}", found.group(2), name, master, centre, width * height))
        status[name] = how
    elif not re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", master):
        others.append(centre)
        if name.startswith(f"{args.prefix}u_control.u_ring_node."):
            ring_cells.append(centre)
if not spares:
    sys.exit("spares: FAIL, no cell named spare_*")

# tie nets
# Gate inputs and flop D pins must hang on a tie of their own cluster. Clock, scan enable and scan data
# pins are wired like those of any flop, and gate outputs stay open.
free_pins = {"CLK", "SE", "SI", "QN"}
tie_loads = collections.Counter()
tied = set()
crossed = 0
loaded = 0
for block in nets.split(";"):
    head = re.match(r"\s*- (\S+)", block)
    if not head:
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", block)
    ties = [inst for inst, pin in pins if re.match(r"spare_\d+_tie(hi|lo)$", inst)]
    for inst, pin in pins:
        if not inst.startswith("spare_") or inst in ties or pin in free_pins:
            continue
        if pin == "Y":
            loaded += len(pins) > 1
            continue
        if len(ties) == 1:
            tie_loads[ties[0]] += 1
            tied.add((inst, pin))
            crossed += ties[0].split("_")[1] != inst.split("_")[1]

clusters = collections.OrderedDict()
for cluster, kind, name, master, centre, area in sorted(spares):
    clusters.setdefault(cluster, []).append((kind, name, master, centre, area))

lines = []
lines.append(f"spare cells of {args.def_file}")
lines.append("")
lines.append(f"{'cluster':10} {'x um':>8} {'y um':>8}  {'cells':>5}  {'tie loads':>9}  kinds")
for cluster, members in clusters.items():
    xs = [member[3][0] for member in members]
    ys = [member[3][1] for member in members]
    kinds = collections.Counter(member[0] for member in members)
    loads = sum(count for tie, count in tie_loads.items() if tie.startswith(cluster + "_"))
    listed = " ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds))
    lines.append(f"{cluster:10} {sum(xs) / len(xs):8.2f} {sum(ys) / len(ys):8.2f}  {len(members):5d}  {loads:9d}  {listed}")

expected_ties = 0
for match in place.finditer(components):
    name, master = match.group(1), match.group(2)
    if re.match(r"spare_\d+_tie", name) or not name.startswith("spare_"):
        continue
    expected_ties += len(re.findall(r"\bPIN\s+(\S+)", lef_inputs.get(master, "")))
untied = expected_ties - len(tied)
loose = sum(1 for how in status.values() if how != "FIXED")
by_kind = collections.defaultdict(list)
area = collections.Counter()
for cluster, kind, name, master, centre, cell_area in spares:
    by_kind[(kind, master)].append(centre)
    area[kind] += cell_area

lines.append("")
lines.append(f"clusters {len(clusters)}, spare cells {len(spares)}, placed area {sum(area.values()):.2f} um2")
lines.append(f"spare inputs tied {len(tied)} of {expected_ties}, tied from another cluster {crossed}, "
             f"gate outputs loaded {loaded}, cells not fixed {loose}")
lines.append("")
lines.append(f"largest Manhattan distance from any of {len(others)} standard cells to the nearest spare, limit {args.limit:.1f} um,")
lines.append(f"and for the ring clock's spare flops from any of the ring node's {len(ring_cells)} named cells")
lines.append(f"{'kind':8} {'master':24} {'count':>5}  {'largest':>8}  {'95%':>7}  {'area um2':>8}  farthest cell at")
failed = untied + crossed + loaded + loose
for (kind, master), centres in sorted(by_kind.items()):
    if kind in ("tiehi", "tielo"):
        continue
    points = numpy.array(ring_cells if kind == "ringflop" else others)
    if len(points) == 0:
        lines.append(f"{kind:8} {master:24} no cells to measure from")
        failed += 1
        continue
    targets = numpy.array(centres)
    nearest = numpy.full(len(points), numpy.inf)
    for target in targets:
        nearest = numpy.minimum(nearest, numpy.abs(points - target).sum(axis=1))
    worst = int(nearest.argmax())
    largest = float(nearest[worst])
    verdict = "" if largest <= args.limit else "  over the limit"
    failed += largest > args.limit
    lines.append(f"{kind:8} {master:24} {len(centres):5d}  {largest:8.1f}  {numpy.percentile(nearest, 95):7.1f}  {area[kind]:8.2f}"
                 f"  ({points[worst][0]:.1f}, {points[worst][1]:.1f}){verdict}")
if not any(kind == "ringflop" for kind, _master in by_kind):
    lines.append(f"{'ringflop':8} {'':24} no spare flop on ring_clk")
    failed += 1

lines.append("")
lines.append("spares: PASS" if failed == 0 else f"spares: FAIL, {failed} items")
args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
