#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import re
import statistics
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("layout", type=Path, help="final folder with the level's DEF, database and SPEF")
parser.add_argument("--design", default="bfc", help="level, the name of the final folder's files")
parser.add_argument("--paths", type=Path, nargs="+", required=True, help="path files of the timing sessions")
parser.add_argument("--constraints", type=Path, nargs="+", required=True)
parser.add_argument("--stages", nargs="*", default=[], help="NAME=DEF of each earlier stage, in flow order")
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--csv", type=Path, required=True)
parser.add_argument("--chains", type=Path, required=True)
args = parser.parse_args()

FIELDS = {
    "chain": ["mode", "corner", "chain", "driver", "buffers", "loads"],
    "path": ["mode", "corner", "chain", "endpoint", "end_kind", "start", "start_kind",
             "launch_leaf", "launch_gate", "capture_leaf", "capture_gate",
             "launch_early", "launch_late", "capture_early", "capture_late", "crpr", "slack", "delays"],
    "untimed": ["mode", "corner", "chain"],
    "link": ["mode", "corner", "flop", "source", "source_kind", "launch_leaf", "launch_gate", "capture_leaf",
             "capture_gate", "buffers"],
    "total": ["mode", "corner", "buffers", "chains", "paths", "untimed", "links"],
}
TIMES = ["launch_early", "launch_late", "capture_early", "capture_late", "crpr", "slack"]
MODES = ("func", "shift")
REGISTER_SPLITS = ["same leaf", "same gate, other leaf", "free, other leaves", "gated and free", "two gates"]
CLASSES = (
    [("shift", split) for split in REGISTER_SPLITS] + [("shift", "from scan_in")]
    + [("func", "SRAM rd_out")] + [("func", f"registers, {split}") for split in REGISTER_SPLITS]
    + [("func", "input port"), ("func", "into SRAM input"), ("func", "other"), ("both", "SI and functional ends")]
)


def fail(text):
    print(f"FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    if not path.is_file():
        fail(f"{path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def hold_names(def_path):
    if not def_path.is_file():
        fail(f"{def_path} is missing")
    names = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found and found.group(1).startswith("hold"):
                    names[found.group(1).replace("\\", "")] = found.group(2)
    fail(f"{def_path} has no complete COMPONENTS section")


def read_paths(path):
    records = collections.defaultdict(list)
    total = None
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FIELDS or len(fields) != len(FIELDS[kind]) + 1:
                fail(f"{path}:{number} is not a record that this script reads")
            record = dict(zip(FIELDS[kind], fields[1:]))
            if total is not None:
                fail(f"{path}:{number} follows the total")
            if kind == "total":
                total = record
                continue
            if kind == "link":
                record["buffers"] = int(record["buffers"])
                records[kind].append(record)
                continue
            record["chain"] = int(record["chain"])
            if kind == "path":
                for name in TIMES:
                    record[name] = float(record[name])
                record["delays"] = [(item.split("=")[0], float(item.split("=")[1]))
                                    for item in record["delays"].split(",") if item]
            records[kind].append(record)
    if total is None:
        fail(f"{path} ends without its total, the session stopped early")
    if (int(total["chains"]), int(total["paths"]), int(total["links"])) != (
            len(records["chain"]), len(records["path"]), len(records["link"])):
        fail(f"{path} holds other counts than its total states")
    return total, records


def split_by_gates(path):
    if path["launch_leaf"] == path["capture_leaf"]:
        return "same leaf"
    launch, capture = path["launch_gate"], path["capture_gate"]
    if launch == "-" and capture == "-":
        return "free, other leaves"
    if launch == capture:
        return "same gate, other leaf"
    if launch == "-" or capture == "-":
        return "gated and free"
    return "two gates"


def classify(paths):
    shift = [path for path in paths if path["end_kind"] == "flop SI"]
    func = [path for path in paths if path["end_kind"] != "flop SI"]
    worst = min(paths, key=lambda path: path["slack"])
    if shift and func:
        return ("both", "SI and functional ends")
    if shift:
        if worst["start_kind"] == "input port":
            return ("shift", "from scan_in")
        return ("shift", split_by_gates(worst))
    if worst["start_kind"].startswith("SRAM"):
        return ("func", "SRAM rd_out")
    if worst["start_kind"] == "input port":
        return ("func", "input port")
    if worst["end_kind"] == "SRAM input":
        return ("func", "into SRAM input")
    if worst["start_kind"] == "flop" and worst["end_kind"] == "flop D":
        return ("func", f"registers, {split_by_gates(worst)}")
    return ("func", "other")


# layout and its hold buffers
layout_def = args.layout / f"{args.design}.def"
in_layout = hold_names(layout_def)
if not in_layout:
    fail(f"{layout_def} holds no instance named hold*")
inputs = [(path, sha256(path)) for path in
          [layout_def, args.layout / f"{args.design}.odb", args.layout / f"{args.design}.spef"] + args.constraints]

# stage that added each buffer, by the first stage database that holds its name
stage_of = {}
stage_names = []
for item in args.stages:
    name, _, def_path = item.partition("=")
    def_path = Path(def_path)
    inputs.append((def_path, sha256(def_path)))
    stage_names.append(name)
    for buffer in hold_names(def_path):
        stage_of.setdefault(buffer, name)
removed = set(stage_of) - set(in_layout)
if stage_names:
    stage_names.append("later")
    for buffer in in_layout:
        stage_of.setdefault(buffer, "later")

# timing sessions
sessions = {}
chains = None
for path in args.paths:
    total, records = read_paths(path)
    key = (total["mode"], total["corner"])
    if key in sessions:
        fail(f"two path files for {key[0]} at {key[1]}")
    found = {record["chain"]: record["buffers"].split() for record in records["chain"]}
    if chains is None:
        chains = found
        loads = {record["chain"]: record for record in records["chain"]}
    elif found != chains:
        fail(f"{path} groups the hold buffers into other chains than {args.paths[0]}")
    sessions[key] = records
corners = list(dict.fromkeys(corner for mode, corner in sessions))
for corner in corners:
    for mode in MODES:
        if (mode, corner) not in sessions:
            fail(f"no path file for {mode} at {corner}")
in_chains = {buffer for buffers in chains.values() for buffer in buffers}
if in_chains != set(in_layout):
    fail(f"the database holds {len(in_chains)} hold buffers and {layout_def} {len(in_layout)}, or other names")

# The scan paths are judged in shift and every other path in func, each at its own corner.
judged = {}
for corner in corners:
    judged[corner] = collections.defaultdict(list)
    for mode in MODES:
        for path in sessions[(mode, corner)]["path"]:
            if (path["end_kind"] == "flop SI") == (mode == "shift"):
                judged[corner][path["chain"]].append(path)

# class of each chain, at the first corner
primary = corners[0]
class_of = {}
for chain in chains:
    paths = judged[primary][chain]
    class_of[chain] = classify(paths) if paths else ("none", "no timed path")


def figures(chain, corner):
    paths = judged[corner][chain]
    if not paths:
        return None
    # At the other corners the chain is timed on the start and end of its class's path, because the
    # worst path there can start elsewhere (out of rd_out at SS where a register starts it at FF).
    if corner != primary and judged[primary][chain]:
        first = min(judged[primary][chain], key=lambda path: path["slack"])
        same = [path for path in paths if path["start"] == first["start"] and path["endpoint"] == first["endpoint"]]
        if not same:
            return None
        paths = same
    worst = min(paths, key=lambda path: path["slack"])
    delay = sum(value for name, value in worst["delays"])
    by_stage = collections.Counter()
    for name, value in worst["delays"]:
        by_stage[stage_of.get(name, "")] += value
    return {
        "path": worst,
        "skew": worst["capture_late"] - worst["launch_early"],
        "nominal": (worst["capture_early"] + worst["capture_late"] - worst["launch_early"] - worst["launch_late"]) / 2,
        "crpr": worst["crpr"],
        "slack": worst["slack"],
        "delay": delay,
        "without": worst["slack"] - delay,
        "without_stage": {stage: worst["slack"] - value for stage, value in by_stage.items()},
    }


def aligned(table, left=1):
    widths = [max(len(line[index]) for line in table) for index in range(len(table[0]))]
    return ["  ".join(text.ljust(width) if index < left else text.rjust(width)
                      for index, (text, width) in enumerate(zip(line, widths))).rstrip() for line in table] + [""]


def summary(values, how):
    if not values:
        return ""
    return f"{(statistics.mean(values) if how == 'mean' else how(values)):.1f}"


rows = []
for corner in corners:
    for group, label in CLASSES + [("none", "no timed path")]:
        members = [chain for chain in chains if class_of[chain] == (group, label)]
        if group == "none" and not members:
            continue
        timed = [found for found in (figures(chain, corner) for chain in members) if found]
        buffers = [buffer for chain in members for buffer in chains[chain]]
        stages = collections.Counter(stage_of.get(buffer, "") for buffer in buffers)
        row = {
            "corner": corner, "group": group, "class": label, "chains": len(members), "buffers": len(buffers),
            "skew_mean": summary([found["skew"] for found in timed], "mean"),
            "skew_max": summary([found["skew"] for found in timed], max),
            "nominal_mean": summary([found["nominal"] for found in timed], "mean"),
            "crpr_mean": summary([found["crpr"] for found in timed], "mean"),
            "derate_mean": summary([found["skew"] - found["nominal"] - found["crpr"] for found in timed], "mean"),
            "slack_mean": summary([found["slack"] for found in timed], "mean"),
            "slack_min": summary([found["slack"] for found in timed], min),
            "without_mean": summary([found["without"] for found in timed], "mean"),
            "without_min": summary([found["without"] for found in timed], min),
            "fail_without": sum(found["without"] < 0 for found in timed),
        }
        for stage in stage_names:
            row[f"buffers_{stage}"] = stages[stage]
        rows.append(row)

# by stage: what the chains would give without that stage's buffers alone
stage_rows = []
for corner in corners:
    for stage in stage_names:
        touched = [chain for chain in chains if any(stage_of[buffer] == stage for buffer in chains[chain])]
        timed = [found for found in (figures(chain, corner) for chain in touched) if found]
        without = [found["without_stage"].get(stage, found["slack"]) for found in timed]
        stage_rows.append({
            "corner": corner, "stage": stage, "buffers": sum(stage_of[buffer] == stage for buffer in in_layout),
            "chains": len(touched), "without_min": summary(without, min), "without_mean": summary(without, "mean"),
            "fail_without": sum(value < 0 for value in without),
        })

# report
masters = collections.Counter(in_layout.values())
lines = [f"Hold buffers of {args.layout}", "", "Inputs:"]
lines += [f"  {path}  sha256 {digest}" for path, digest in inputs]
lines += ["", f"{len(in_layout)} hold buffers ("
          + ", ".join(f"{count} {master}" for master, count in masters.most_common())
          + f") in {len(chains)} chains, timed at {', '.join(corners)}."]
for side, key in (("Endpoints", "end_kind"), ("Startpoints", "start_kind")):
    kinds = collections.Counter(path[key] for paths in judged[primary].values() for path in paths)
    counts = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    lines.append(f"{side} by kind at {primary}: {counts}")
if stage_names:
    for stage in stage_names:
        numbers = sorted(int(re.sub(r"\D", "", name) or 0) for name in in_layout if stage_of[name] == stage)
        if numbers:
            lines.append(f"  added by {stage}: {len(numbers)} buffers, hold{numbers[0]} to hold{numbers[-1]}")
        elif stage != "later":
            lines.append(f"  added by {stage}: none")
    if removed:
        lines.append(f"  {len(removed)} hold buffers of the stage databases are not in this layout")
else:
    lines.append("  The stage of origin was not asked for.")
lines += ["",
          "Each chain is judged by its worst hold path, in shift where it ends on SI and in func otherwise.",
          f"Its class comes from that path at {primary}, and at another corner it is timed from the same start",
          "to the same end, or left out of the means where that corner's worst paths start elsewhere.",
          "Skew is the late capture clock arrival less the early launch clock arrival. It is made up of the",
          "nominal skew (midway between early and late arrivals), the CRPR credit, and the derate that the",
          "clocks' unshared branches add beyond that credit. Slack without is the slack less the delay of the",
          "chain's buffers on that path (cells and the wires between them), which leaves out the lighter load",
          "on the driver. Times are in ps.", ""]
stage_columns = [f"buffers_{stage}" for stage in stage_names
                 if stage != "later" or any(row.get("buffers_later") for row in rows)]
figure_columns = ["skew_mean", "skew_max", "nominal_mean", "crpr_mean", "derate_mean", "slack_mean", "slack_min",
                  "without_mean", "without_min", "fail_without"]
columns = ["class", "chains", "buffers"] + stage_columns + figure_columns
titles = {"class": "class", "chains": "chains", "buffers": "buffers", "skew_mean": "skew", "skew_max": "skew max",
          "nominal_mean": "nominal", "crpr_mean": "CRPR", "derate_mean": "derate", "slack_mean": "slack",
          "slack_min": "slack min", "without_mean": "without", "without_min": "without min",
          "fail_without": "fail without"}
titles.update({f"buffers_{stage}": stage for stage in stage_names})
for corner in corners:
    table = [[titles[column] for column in columns]]
    for row in rows:
        if row["corner"] == corner:
            values = dict(row, **{"class": f"{row['group']}: {row['class']}"})
            table.append([str(values[column]) for column in columns])
    table.append(["all", str(len(chains)), str(len(in_layout))] + [""] * (len(columns) - 3))
    lines += [f"By class at {corner}, means unless marked", ""] + aligned(table)

# every scan link, with hold buffers or without
links = sessions[("shift", primary)]["link"]
if not links:
    fail("the shift session traced no scan link")
by_split = collections.defaultdict(list)
for link in links:
    split = split_by_gates(link) if link["source_kind"] == "flop" else (
        "from scan_in" if link["source_kind"] == "port" else "other")
    by_split[split].append(link)
table = [["branches", "links", "with buffers", "share", "buffers"]]
for split in REGISTER_SPLITS + ["from scan_in", "other"]:
    members = by_split.get(split, [])
    padded = sum(link["buffers"] > 0 for link in members)
    table.append([split, str(len(members)), str(padded), f"{100 * padded / len(members):.1f}%" if members else "",
                  str(sum(link["buffers"] for link in members))])
table.append(["all", str(len(links)), str(sum(link["buffers"] > 0 for link in links)), "",
              str(sum(link["buffers"] for link in links))])
lines += ["Scan links by the clock branches of their two flops", ""] + aligned(table)

if stage_names:
    table = [["corner", "stage", "buffers", "chains", "without", "without min", "fail without"]]
    for row in stage_rows:
        if row["buffers"]:
            table.append([row["corner"], row["stage"], str(row["buffers"]), str(row["chains"]), row["without_mean"],
                          row["without_min"], str(row["fail_without"])])
    lines += ["Without one stage's buffers, taken off each chain's worst path", ""] + aligned(table, left=2)
args.report.write_text("\n".join(lines))

with open(args.csv, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=["corner", "group", "class", "chains", "buffers"]
                            + [f"buffers_{stage}" for stage in stage_names] + figure_columns)
    writer.writeheader()
    writer.writerows(rows)

with open(args.chains, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["chain", "group", "class", "corner", "buffers", "stages", "driver", "loads", "endpoint",
                     "startpoint", "ends", "launch_leaf", "launch_gate", "capture_leaf", "capture_gate", "skew",
                     "crpr", "slack", "without"])
    for chain, buffers in chains.items():
        for corner in corners:
            found = figures(chain, corner)
            path = found["path"] if found else collections.defaultdict(str)
            writer.writerow([chain, *class_of[chain], corner, " ".join(buffers),
                             " ".join(stage_of.get(buffer, "") for buffer in buffers),
                             loads[chain]["driver"], loads[chain]["loads"], path["endpoint"], path["start"],
                             " ".join(f"{end['end_kind']}:{end['endpoint']}" for end in judged[corner][chain]),
                             path["launch_leaf"], path["launch_gate"], path["capture_leaf"], path["capture_gate"],
                             *(f"{found[name]:.3f}" if found else "" for name in ("skew", "crpr", "slack", "without"))])

print(args.report.read_text())
