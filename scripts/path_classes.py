#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SIDES = {"max": "setup", "min": "hold"}
UNIT_DEPTH = 3


def unescape(name):
    return name.replace("\\", "")


def split_path(name):
    # dots inside brackets belong to the name, not the hierarchy
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit(pin, prefix, srams):
    pin = unescape(pin)
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    instance, port = pin.rsplit("/", 1)
    if instance in srams:
        return "SRAM " + re.sub(r"\[\d+\]$", "", port)
    if prefix and instance.startswith(prefix):
        instance = instance[len(prefix):]
    parts = split_path(instance)[:-1]
    return ".".join(parts[:UNIT_DEPTH]) or "(top)"


def read_def(path):
    units, locations, srams = 1000, {}, set()
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("-"):
            fields = line.split()
            name, master = unescape(fields[1]), fields[2]
            found = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            if found:
                locations[name] = (int(found.group(1)) / units, int(found.group(2)) / units)
            if master.startswith("fakeram"):
                srams.add(name)
    if not locations:
        sys.exit(f"FAIL: no placed components in {path}")
    return locations, srams


def distance(start, end, locations):
    points = []
    for pin in (start, end):
        instance = unescape(pin).rsplit("/", 1)[0] if "/" in pin else None
        if instance is None:
            return None
        if instance not in locations:
            return None
        points.append(locations[instance])
    (x0, y0), (x1, y1) = points
    return abs(x0 - x1) + abs(y0 - y1)


def read_facts(path):
    rows, worst = [], {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                sys.exit(f"FAIL: {path}:{number}: slack line with {len(fields)} fields")
            side, role, _, slack, end, start = fields[1:]
            rows.append((side, role, float(slack), unescape(end), unescape(start)))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
    return rows, worst


def main():
    parser = argparse.ArgumentParser(description="worst sign-off paths by class, each mode and corner")
    parser.add_argument("run", type=Path, help="sign-off output folder")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--prefix", default="u_bfc.")
    parser.add_argument("--classes", type=int, default=8)
    parser.add_argument("--show", help="also list every class whose name matches this expression")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    locations, srams = read_def(args.def_file)
    out = []
    missing = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            facts = args.run / "timing" / mode / corner / "sta.tsv"
            if not facts.exists():
                missing.append(str(facts))
                continue
            rows, worst = read_facts(facts)
            if not rows:
                sys.exit(f"FAIL: no slack lines in {facts}")
            for side, check in SIDES.items():
                classes = {}
                for row_side, role, slack, end, start in rows:
                    if row_side != side:
                        continue
                    key = (unit(start, args.prefix, srams), unit(end, args.prefix, srams), role)
                    entry = classes.setdefault(key, [slack, end, start, 0])
                    entry[3] += 1
                    if slack < entry[0]:
                        entry[:3] = [slack, end, start]
                ranked = sorted(classes.items(), key=lambda item: item[1][0])
                shown = [item for item in ranked[args.classes:]
                         if args.show and re.search(args.show, f"{item[0][0]} -> {item[0][1]}")]
                ranked = ranked[: args.classes] + shown
                out.append(f"{mode} {corner} {check}: worst {worst.get(side, float('nan')) * 1000:+.2f} ps, "
                           f"{sum(entry[3] for entry in classes.values())} ends in {len(classes)} classes")
                out.append(f"  {'slack ps':>9}  {'ends':>6}  {'um':>6}  class (start unit -> end unit, check)")
                for (start_unit, end_unit, role), (slack, end, start, count) in ranked:
                    length = distance(start, end, locations)
                    span = f"{length:6.1f}" if length is not None else "     -"
                    out.append(f"  {slack * 1000:+9.2f}  {count:6d}  {span}  {start_unit} -> {end_unit} ({role})")
                    out.append(f"  {'':9}  {'':6}  {'':6}    worst {start} -> {end}")
                out.append("")
    if missing:
        out.append("FAIL: missing " + ", ".join(missing))
    text = "\n".join(out)
    print(text)
    if args.report:
        args.report.write_text(text + "\n")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
