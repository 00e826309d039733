#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("start", type=Path, help="routed DEF before the change")
parser.add_argument("patched", type=Path, help="routed DEF after the change")
parser.add_argument("assignment", type=Path, help="used spares and their pins, tab separated")
parser.add_argument("--lef", type=Path, nargs="+", required=True)
parser.add_argument("--report", type=Path, help="report to write, check only without it")
args = parser.parse_args()

SPARE_NAME = re.compile(r"(spare_\d+)_([a-z]+[0-9]*)(?:_(\d+))?$")
PLACED = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
KINDS = ["flop", "ringflop", "and2", "or2", "nor2", "nand2", "inv", "buf", "aoi21", "oai21", "xor2", "xnor2"]
FLOP_CHAIN_PINS = ("CLK", "SE", "SI")

failures = []


def fail(text):
    failures.append(text)


def plain(name):
    return name.replace("\\", "")


def cluster_of(name):
    found = SPARE_NAME.match(name)
    return found.group(1) if found else None


def kind_of(name):
    found = SPARE_NAME.match(name)
    return found.group(2) if found else None


def wire_length(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    total = 0
    last = None
    wiring = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            wiring = index < len(tokens) and tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if wiring:
                index += 2
                last = None
            continue
        if not wiring:
            index += 1
            continue
        if token == "NEW":
            index += 2
            last = None
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            x, y = tokens[index + 2:index + 4]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            index = end + 1
        elif token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = end + 1
        else:
            index += 1
    return total


class Layout:
    def __init__(self):
        self.units = None
        self.spares = {}
        self.nets = {}
        self.spare_pins = {}
        self.lengths = {}


# Only spare cells are kept from COMPONENTS, and wiring only for the nets that wanted() selects once
# their pins are read, so that a routed DEF of this size reads in seconds.
def read_def(path, wanted=None):
    layout = Layout()
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    sections = set()
    section = None
    statement = []
    net = None
    pins = []
    wiring = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                sections.add(section)
                section = None
                continue
            text = line.strip()

            if section == "COMPONENTS":
                if text.startswith("- spare_"):
                    statement = [text]
                elif statement:
                    statement.append(text)
                if statement and text.endswith(";"):
                    found = PLACED.match(" ".join(statement))
                    name = statement[0].split()[1]
                    statement = []
                    if not found or not SPARE_NAME.match(name):
                        fail(f"{path} line {number}: spare cell {name} not parsed as a placed cell")
                        continue
                    name, master, status, x, y, orient = found.groups()
                    layout.spares[name] = (master, status, int(x), int(y), orient)
                continue

            if text.startswith("- ") and net is None:
                net = plain(text.split()[1])
                pins = []
                wiring = None
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if net is None:
                continue
            if wiring is None:
                head, plus, tail = text.partition("+")
                pins.extend((plain(inst), pin) for inst, pin in PIN.findall(head))
                if plus or head.endswith(";"):
                    pin_set = frozenset(pins)
                    layout.nets[net] = pin_set
                    for inst, pin in pin_set:
                        if inst.startswith("spare_"):
                            layout.spare_pins[(inst, pin)] = net
                    keep = wanted is not None and wanted(net, pin_set)
                    wiring = [plus + tail] if keep else False
            elif wiring is not False:
                wiring.append(text)
            if text.endswith(";"):
                if wiring:
                    layout.lengths[net] = wire_length(" ".join(wiring))
                net = None
    count = len(failures)
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            fail(f"{path}: no complete {needed} section")
    if layout.units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout.spares:
        fail(f"{path}: no spare cell")
    return layout if len(failures) == count else None


# pins of the spare masters
masters = collections.defaultdict(dict)
sizes = {}
for lef in args.lef:
    if not lef.is_file():
        fail(f"{lef} is missing")
        continue
    master = pin = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            pin = None
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and words[:1] == ["PIN"]:
            pin = words[1]
            masters[master][pin] = ""
        elif master and pin and words[:1] == ["DIRECTION"]:
            masters[master][pin] = words[1]
        elif master and pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            masters[master].pop(pin, None)
            pin = None

# assignment
used = {}
assigned = collections.defaultdict(dict)
if not args.assignment.is_file():
    fail(f"{args.assignment} is missing")
else:
    for number, line in enumerate(args.assignment.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{args.assignment} line {number}"
        if not line.strip():
            continue
        if fields[0] == "use" and len(fields) >= 3 and fields[1] and fields[2].strip():
            if fields[1] in used:
                fail(f"{where}: {fields[1]} used twice")
            used[fields[1]] = " ".join(plain("\t".join(fields[2:])).split())
        elif fields[0] == "pin" and len(fields) == 4 and all(fields[1:]):
            if fields[2] in assigned[fields[1]]:
                fail(f"{where}: {fields[1]}/{fields[2]} listed twice")
            assigned[fields[1]][fields[2]] = plain(fields[3])
        else:
            fail(f"{where} not parsed: {line.strip()[:80]}")

# layouts
start = read_def(args.start)
patched = None
if start is not None:
    patched = read_def(args.patched, lambda name, pins: start.nets.get(name) != pins)
elif not args.patched.is_file():
    fail(f"{args.patched} is missing")
if start is None or patched is None:
    for text in failures:
        print(f"FAIL: {text}")
    print(f"spares used: FAIL, {len(failures)} failed")
    sys.exit(1)
units = patched.units

for master in sorted({place[0] for place in start.spares.values()}):
    if not masters.get(master):
        fail(f"no pins of {master} in the LEF")


def place_text(place):
    master, status, x, y, orient = place
    return f"{master} {status} ({x / units:.3f}, {y / units:.3f}) {orient}"


# master, place and orientation
for name in sorted(start.spares):
    if name not in patched.spares:
        fail(f"{name} is missing from the patched layout")
    elif patched.spares[name] != start.spares[name]:
        fail(f"{name} was {place_text(start.spares[name])}, is {place_text(patched.spares[name])}")
for name in sorted(set(patched.spares) - set(start.spares)):
    fail(f"{name} is a spare cell that the start layout does not have")
kept = sum(1 for name in start.spares if patched.spares.get(name) == start.spares[name])

# used spares against the assignment
for name in sorted(used):
    if name not in start.spares or kind_of(name) not in KINDS:
        fail(f"{name} is used but is no spare gate or flop")
        continue
    # A used flop may list only D and QN, since its other pins are held to the start layout below.
    optional = FLOP_CHAIN_PINS if kind_of(name) in ("flop", "ringflop") else ()
    for pin in sorted(masters.get(start.spares[name][0], {})):
        if pin not in assigned.get(name, {}) and pin not in optional:
            fail(f"{name}/{pin} has no pin line")
for name in sorted(assigned):
    for pin, net in sorted(assigned[name].items()):
        if name not in used:
            fail(f"{name}/{pin} has a pin line but {name} no use line")
        elif name in start.spares and pin not in masters.get(start.spares[name][0], {}):
            fail(f"{name}/{pin} is no pin of {start.spares[name][0]}")
        elif patched.spare_pins.get((name, pin)) != net:
            fail(f"{name}/{pin} is on {patched.spare_pins.get((name, pin), 'no net')}, the assignment names {net}")
checked_pins = sum(len(assigned.get(name, {})) for name in used)

# ties
ties = {}
for (inst, pin), net in patched.spare_pins.items():
    if kind_of(inst) in ("tiehi", "tielo"):
        ties[net] = inst
start_ties = {}
for (inst, pin), net in start.spare_pins.items():
    if kind_of(inst) in ("tiehi", "tielo"):
        start_ties[net] = inst

# spare gates and flops
# Flops keep their clock, scan enable and scan input whether used or not, and a used flop keeps its
# scan load on QN, so that the chains and the clock tree stay as they were built.
tied_inputs = 0
unused = 0
for name in sorted(start.spares):
    kind = kind_of(name)
    if kind not in KINDS or name not in patched.spares:
        continue
    pins = masters.get(start.spares[name][0], {})
    flop = kind in ("flop", "ringflop")
    if flop:
        for pin in FLOP_CHAIN_PINS:
            before = start.spare_pins.get((name, pin))
            after = patched.spare_pins.get((name, pin))
            if before != after:
                fail(f"{name}/{pin} is on {after or 'no net'}, was on {before or 'no net'}")
    outputs = [pin for pin, direction in sorted(pins.items()) if direction == "OUTPUT"]
    if name in used:
        for pin in outputs:
            before = start.nets.get(start.spare_pins.get((name, pin)), frozenset())
            after = patched.nets.get(patched.spare_pins.get((name, pin)), frozenset())
            if flop and not before <= after:
                lost = " ".join(sorted("/".join(load) for load in before - after))
                fail(f"{name}/{pin} lost its start loads {lost}")
        continue
    unused += 1

    inputs = ["D"] if flop else [pin for pin, direction in sorted(pins.items()) if direction == "INPUT"]
    for pin in inputs:
        net = patched.spare_pins.get((name, pin))
        before = start.spare_pins.get((name, pin))
        tie = ties.get(net)
        if net is None:
            fail(f"unused {name}/{pin} is unconnected")
        elif tie is None or cluster_of(tie) != cluster_of(name):
            fail(f"unused {name}/{pin} is on {net}, not on a tie of {cluster_of(name)}")
        elif start_ties.get(before) is None or kind_of(start_ties[before]) != kind_of(tie):
            fail(f"unused {name}/{pin} is on {net}, was on {before or 'no net'}")
        else:
            tied_inputs += 1

    for pin in outputs:
        net = patched.spare_pins.get((name, pin))
        loads = patched.nets.get(net, frozenset())
        if flop:
            before = start.nets.get(start.spare_pins.get((name, pin)), frozenset())
            if loads != before:
                fail(f"unused {name}/{pin} is on {net or 'no net'} with other pins than at the start")
        elif len(loads) > 1:
            fail(f"unused {name}/{pin} drives {net}, which has {len(loads)} pins")

# new and changed nets
changes = []
untied = collections.Counter()
for net, pins in patched.nets.items():
    before = start.nets.get(net)
    if before == pins:
        continue
    if net in ties and before is not None and pins < before:
        untied[net] = len(before - pins)
        continue
    if before is None:
        change = "new"
    else:
        change = " ".join(f"{sign}{count}" for sign, count in (("+", len(pins - before)), ("-", len(before - pins))) if count)
    length = patched.lengths.get(net, 0) / units
    changes.append((net, change, len(pins), length))
    if len(pins) > 1 and length == 0:
        fail(f"net {net} of the patch has {len(pins)} pins and no routed wiring")
for net in set(start.nets) - set(patched.nets):
    changes.append((net, "removed", 0, 0.0))
changes.sort(key=lambda change: (-change[3], change[0]))

if failures:
    for text in failures:
        print(f"FAIL: {text}")
    print(f"spares used: FAIL, {len(failures)} failed")
else:
    print(f"PASS: {kept} spare cells keep master, place and orientation")
    print(f"PASS: {checked_pins} pins of {len(used)} used spares on the nets that the assignment names")
    print(f"PASS: {tied_inputs} inputs of {unused} unused spares tied in their own cluster, outputs open")
    print(f"spares used: PASS, {len(changes)} new or changed nets and {len(untied)} tie nets with fewer loads")

# report
if args.report:
    clusters = collections.defaultdict(list)
    for name, (master, status, x, y, orient) in start.spares.items():
        width, height = sizes.get(master, (0.0, 0.0))
        clusters[cluster_of(name)].append((x / units + width / 2, y / units + height / 2))
    centres = {cluster: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
               for cluster, points in clusters.items()}

    lines = [
        f"start   {args.start}",
        f"patched {args.patched}",
        f"assigned {args.assignment}",
        "",
        f"used spares: {len(used)}",
    ]
    if used:
        width = max(len(name) for name in used)
        lines.append(f"{'spare':{width}}  {'cluster':8}  function")
        for name in sorted(used):
            cluster = cluster_of(name) or "?"
            lines.append(f"{name:{width}}  {cluster:8}  {used[name]}")
    by_kind = collections.Counter(kind_of(name) for name in used)
    if by_kind:
        lines.append("by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in KINDS if by_kind[kind]))

    lines += ["", f"new and changed nets apart from ties: {len(changes)}, routed length in the patched layout"]
    if changes:
        width = max(len(net) for net, *_ in changes)
        lines.append(f"{'net':{width}}  {'change':>7}  {'pins':>4}  {'length um':>9}")
        for net, change, count, length in changes:
            lines.append(f"{net:{width}}  {change:>7}  {count:4d}  {length:9.2f}")
        net, change, count, length = changes[0]
        lines.append(f"longest: {net}, {length:.2f} um")
    if untied:
        lines.append(f"tie nets with fewer loads: {len(untied)}, {sum(untied.values())} spare inputs taken off them")

    lines += ["", "spares left"]
    kinds = [kind for kind in KINDS if any(kind_of(name) == kind for name in start.spares)]
    lines.append(f"{'cluster':9} {'x um':>6} {'y um':>6}  " + " ".join(f"{kind:>{max(len(kind), 3)}}" for kind in kinds))
    totals = collections.Counter()
    for cluster in sorted(clusters):
        left = collections.Counter(kind_of(name) for name in start.spares
                                   if cluster_of(name) == cluster and name not in used)
        totals.update(left)
        x, y = centres[cluster]
        lines.append(f"{cluster:9} {x:6.1f} {y:6.1f}  " + " ".join(f"{left[kind]:>{max(len(kind), 3)}}" for kind in kinds))
    lines.append(f"{'all':9} {'':6} {'':6}  " + " ".join(f"{totals[kind]:>{max(len(kind), 3)}}" for kind in kinds))

    lines.append("")
    lines += [f"FAIL: {text}" for text in failures]
    lines.append(f"spares used: FAIL, {len(failures)} failed" if failures else "spares used: PASS")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print(f"report in {args.report}")

sys.exit(1 if failures else 0)
