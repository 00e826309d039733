#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def lef_vias(path):
    layers = {}
    via = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["VIA"]:
            via = words[1]
            layers[via] = set()
        elif words[:1] == ["LAYER"] and via:
            layers[via].add(words[1])
        elif words[:1] == ["END"] and words[1:2] == [via]:
            via = None
    return layers


def read_wiring(path):
    """Routing of every regular net as shapes by layer, with the via definitions' layers."""
    via_layers = {}
    wiring = {}
    section = None
    current = None
    via = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("VIAS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "VIAS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    via = match.group(1)
                    via_layers[via] = set()
                for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line):
                    via_layers[via].add(layer)
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if match:
                    via_layers[via].update(match.groups())
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    wiring[current] = defaultdict(list)
                    layer = None
                match = re.search(r"(?:\+ ROUTED|NEW) (\S+)(.*)", stripped)
                if match and current:
                    layer = match.group(1)
                    wiring[current][layer].append(match.group(2).strip(" ;"))
    return via_layers, wiring


def shapes_by_layer(via_layers, wiring):
    """Each statement of a net's routing counted on every layer that it draws on."""
    result = defaultdict(set)
    for layer, statements in wiring.items():
        for statement in statements:
            result[layer].add(statement)
            for name in re.findall(r"\)\s+([A-Za-z_]\w*)", statement):
                if name == "RECT":
                    continue
                if name not in via_layers:
                    sys.exit(f"wire_changes: FAIL, via {name} has no definition")
                for via_layer in via_layers[name]:
                    result[via_layer].add(statement)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' layers")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    technology = lef_vias(arguments.lef)
    start_vias, start = read_wiring(arguments.start)
    patched_vias, patched = read_wiring(arguments.patched)
    start_vias.update(technology)
    patched_vias.update(technology)
    if not start or not patched:
        sys.exit("wire_changes: FAIL, no routed nets read")
    added = sorted(set(patched) - set(start))
    removed = sorted(set(start) - set(patched))
    rerouted = sorted(net for net in set(start) & set(patched) if start[net] != patched[net])
    layers = defaultdict(set)
    for net in added + rerouted + removed:
        before = shapes_by_layer(start_vias, start.get(net, {}))
        after = shapes_by_layer(patched_vias, patched.get(net, {}))
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                layers[layer].add(net)
    with open(arguments.report, "w") as out:
        out.write(f"nets added {len(added)}, removed {len(removed)}, rerouted {len(rerouted)}\n")
        for layer in sorted(layers, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
            out.write(f"layer {layer}: {len(layers[layer])} nets\n")
        for net in rerouted:
            out.write(f"rerouted {net}\n")
        for net in added:
            out.write(f"added {net}\n")
        for net in removed:
            out.write(f"removed {net}\n")
    print("".join(open(arguments.report).readlines()[:30]), end="")


if __name__ == "__main__":
    main()
