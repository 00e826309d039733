#!/usr/bin/env python3
import argparse
import glob
import gzip
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import compile_function, liberty_cells, parse_netlist

# spare kinds by master, and the pins that a used spare rewires
SPARE_KINDS = {
    "SDFHx1_ASAP7_75t_L": "flop",
    "AND2x2_ASAP7_75t_R": "and2",
    "OR2x2_ASAP7_75t_R": "or2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "INVx1_ASAP7_75t_R": "inv",
    "BUFx2_ASAP7_75t_R": "buf",
    "AOI21x1_ASAP7_75t_R": "aoi21",
    "OAI21x1_ASAP7_75t_R": "oai21",
    "XOR2x2_ASAP7_75t_R": "xor2",
    "XNOR2x2_ASAP7_75t_R": "xnor2",
}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")


def read_def(path):
    """Places of the components, with the pins of every net."""
    places = {}
    nets = {}
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    current = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    pins_text = stripped[len(current) + 2:]
                elif stripped.startswith(("+", "NEW")) or current is None:
                    continue
                else:
                    pins_text = stripped
                if current is not None:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", pins_text.split("+")[0]):
                        nets[current].append((instance, pin))
    return places, nets


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def verilog_expression(function, pins):
    text = function.strip().replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)], text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map-command", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--assign", required=True)
    parser.add_argument("--rewire", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=40.0, help="spare distance target, um")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    library = liberty_cells([path for pattern in arguments.liberty for path in sorted(glob.glob(pattern))])

    # the patch of the changed RTL against the start netlist
    gates = {}
    flops = {}
    moves = []
    unused = []
    for line in open(arguments.patch):
        words = line.rstrip("\n").split("\t")
        if words[0] == "cell":
            gates[words[1]] = (words[2], {})
        elif words[0] == "flop":
            flops[words[1]] = {}
        elif words[0] == "connect":
            target = gates[words[1]][1] if words[1] in gates else flops[words[1]]
            target[words[2]] = words[3]
        elif words[0] == "move":
            moves.append((words[1], words[2], words[3]))
        elif words[0] == "remove":
            unused.append(words[1])
        elif words[0] != "clock":
            sys.exit(f"eco_spares: unparsed patch line: {line.strip()}")

    # the patch's gates as one module of logic between start nets, flop outputs and sinks
    driven = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if library[master][pin][0] == "output":
                driven[net] = (name, pin)
    flop_outputs = {pins["QN"]: name for name, pins in flops.items()}
    sinks = [pins["D"] for pins in flops.values()] + [target for _, _, target in moves]
    inputs = set()
    for master, pins in gates.values():
        for pin, net in pins.items():
            if library[master][pin][0] != "output" and net not in driven:
                inputs.add(net)
    outputs = sorted({net for net in sinks if net in driven})
    inputs = sorted(inputs)
    alias = {}
    for net in inputs + outputs + sorted(driven):
        alias.setdefault(net, f"n{len(alias)}")
    lines = [f"module eco_logic ({', '.join(alias[net] for net in inputs + outputs)});"]
    lines += [f"  input {alias[net]};" for net in inputs]
    lines += [f"  output {alias[net]};" for net in outputs]
    lines += [f"  wire {alias[net]};" for net in sorted(driven) if net not in outputs]
    for name, (master, pins) in sorted(gates.items()):
        for pin, net in pins.items():
            direction, function = library[master][pin]
            if direction == "output":
                names, _ = compile_function(function)
                lines.append(f"  assign {alias[net]} = {verilog_expression(function, {n: alias[pins[n]] for n in names})};")
    lines.append("endmodule")
    (work / "eco_logic.v").write_text("\n".join(lines) + "\n")

    # layout of the start
    places, nets = read_def(arguments.def_path)
    sizes = lef_sizes(arguments.lef)

    def centre(instance):
        master, x, y, orient = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / 1000 + width / 2, y / 1000 + height / 2

    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = net
    all_free = defaultdict(list)
    for instance, (master, x, y, orient) in places.items():
        match = SPARE_NAME.match(instance)
        if match and match.group(2) in SPARE_KINDS.values():
            all_free[match.group(2)].append(instance)

    net_of = {value: key for key, value in alias.items()}

    def start_point(net):
        """Where a patch cell meets a start net: its driver, else its first pin."""
        pins = nets.get(net)
        if pins is None:
            sys.exit(f"eco_spares: start net {net} is not in the layout")
        for instance, pin in pins:
            if instance in places and library.get(places[instance][0], {}).get(pin, ("input",))[0] == "output":
                return centre(instance)
        instance = next((instance for instance, _ in pins if instance in places), None)
        if instance is None:
            return None
        return centre(instance)

    def attempt(kinds, tag):
        # mapped onto the given spare kinds alone
        barred = sorted(cell for cell in library if SPARE_KINDS.get(cell) not in kinds)
        (work / f"barred_{tag}.txt").write_text("\n".join(barred) + "\n")
        command = shlex.split(arguments.map_command) + [str(work / "eco_logic.v"), str(work / f"barred_{tag}.txt"),
                                                         str(work / f"mapped_{tag}.v")]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"map_{tag}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            sys.exit(f"eco_spares: mapping failed, see {work / f'map_{tag}.log'}")
        _, assigns, mapped = parse_netlist(str(work / f"mapped_{tag}.v"))
        for name, (master, pins) in mapped.items():
            if master not in SPARE_KINDS:
                sys.exit(f"eco_spares: {name} is mapped to {master}, which no spare has")
        # an output that the mapping joins straight to an input keeps that input's net
        joined = {}
        for left, right in assigns:
            if right.startswith("1'b"):
                sys.exit(f"eco_spares: {left} is tied to a constant")
            joined[left] = right

        # An output that the mapping joins straight to an input is that input's net. Nets inside the
        # mapped logic are new.
        same = {net_of[left]: net_of[right] for left, right in joined.items()}

        def patch_net(net):
            return same.get(net_of[net], net_of[net]) if net in net_of else "mapped " + net

        cells = {}
        for name, (master, pins) in mapped.items():
            cells[name] = {"kind": SPARE_KINDS[master], "master": master,
                           "pins": {pin: patch_net(net) for pin, net in pins.items()}}
        for name, pins in flops.items():
            cells[name] = {"kind": "flop", "master": "SDFHx1_ASAP7_75t_L",
                           "pins": {"D": same.get(pins["D"], pins["D"]), "QN": pins["QN"]}}
        moved = [(instance, pin, same.get(target, target)) for instance, pin, target in moves]
        patch_nets = defaultdict(list)
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                patch_nets[net].append((name, pin))
        fixed = {}
        for net in patch_nets:
            if net in nets:
                fixed[net] = [start_point(net)]
        for instance, pin, target in moved:
            fixed.setdefault(target, []).append(centre(instance))

        # The rule: each patch cell is pulled to the mean place of the pins that it shares nets with, flops
        # first, then gates, and takes the free spare of its kind nearest to that place.
        anchors = [point for points in fixed.values() for point in points if point]
        middle = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
        place = {name: middle for name in cells}
        chosen = {}
        free = {kind: list(spares) for kind, spares in all_free.items()}

        def settle(rounds=50):
            for _ in range(rounds):
                for name, cell in cells.items():
                    if name in chosen:
                        continue
                    points = []
                    for pin, net in cell["pins"].items():
                        points += [point for point in fixed.get(net, []) if point]
                        points += [place[other] for other, _ in patch_nets[net] if other != name]
                    if points:
                        place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        def take(name):
            kind = cells[name]["kind"]
            x, y = place[name]
            spare = min(free[kind], key=lambda other: (abs(centre(other)[0] - x) + abs(centre(other)[1] - y), other))
            free[kind].remove(spare)
            chosen[name] = spare
            place[name] = centre(spare)
            return spare

        settle()
        for name in sorted((name for name in cells if cells[name]["kind"] == "flop"), key=lambda name: place[name]):
            take(name)
        settle()
        while len(chosen) < len(cells):
            def distance(name):
                kind = cells[name]["kind"]
                x, y = place[name]
                return min(abs(centre(other)[0] - x) + abs(centre(other)[1] - y) for other in free[kind])
            name = min((name for name in cells if name not in chosen), key=lambda name: (distance(name), name))
            take(name)
            settle()


        # estimated wiring: the half perimeter of each patch net's pins, spares and start pins
        length = 0.0
        for net, members in patch_nets.items():
            points = [place[name] for name, _ in members] + [point for point in fixed.get(net, []) if point]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            length += max(xs) - min(xs) + max(ys) - min(ys)
        return {"tag": tag, "cells": cells, "chosen": chosen, "moves": moved, "patch_nets": patch_nets,
                "length": length, "mapped": mapped}

    # The patch is mapped twice, onto every spare kind and onto the kinds that each cluster holds at
    # least three of, and the mapping whose assignment gives the shorter estimated wiring is kept: a
    # kind with one cell a cluster saves gates but can send them to clusters far apart.
    attempts = [attempt(set(SPARE_KINDS.values()), "all"),
                attempt({"flop", "and2", "or2", "nor2", "inv", "buf"}, "common")]
    best = min(attempts, key=lambda result: (result["length"], result["tag"]))
    cells, chosen, moves, patch_nets = best["cells"], best["chosen"], best["moves"], best["patch_nets"]

    # spares within reach of the start cells that the patch joins, at the spare distance target
    joined_cells = set()
    for net in patch_nets:
        for instance, pin in nets.get(net, []):
            if instance in places and not SPARE_NAME.match(instance) and \
                    library.get(places[instance][0], {}).get(pin, ("input",))[0] == "output":
                joined_cells.add(instance)
    joined_cells |= {instance for instance, _, _ in moves}
    reach = defaultdict(set)
    for kind, spares in all_free.items():
        for spare in spares:
            x, y = centre(spare)
            if any(abs(centre(cell)[0] - x) + abs(centre(cell)[1] - y) <= arguments.reach for cell in joined_cells):
                reach[kind].add(spare)

    # names in the layout: a patch flop's output is its spare's own net on the scan chain
    final_net = {}
    for name, pins in flops.items():
        spare = chosen[name]
        final_net[pins["QN"]] = pins_of[spare].get("QN")
        if final_net[pins["QN"]] is None:
            sys.exit(f"eco_spares: spare flop {spare} has no output net")
    counter = 0
    for net in sorted(patch_nets):
        if net in nets or net in final_net:
            final_net.setdefault(net, net)
            continue
        counter += 1
        final_net[net] = f"eco_spare_net_{counter}"
    for _, _, target in moves:
        final_net.setdefault(target, target if target in nets else final_net.get(target))

    # rewiring of the used spares and the moved sinks
    rewire = []
    assign = []
    created = sorted({net for net in final_net.values() if net.startswith("eco_spare_net_")},
                     key=lambda net: int(net.rsplit("_", 1)[1]))
    rewire += [f"net\t{net}" for net in created]
    for name, cell in sorted(cells.items(), key=lambda item: chosen[item[0]]):
        spare = chosen[name]
        role = f"register {name}" if name in flops else f"{cell['kind'].upper()} of the patch"
        assign.append(f"use\t{spare}\t{role}")
        for pin, net in sorted(cell["pins"].items()):
            target = final_net[net]
            if cell["kind"] == "flop" and pin == "QN":
                assign.append(f"pin\t{spare}\t{pin}\t{target}")
                continue
            rewire.append(f"connect\t{spare}\t{pin}\t{target}")
            assign.append(f"pin\t{spare}\t{pin}\t{target}")
    for instance, pin, target in moves:
        rewire.append(f"connect\t{instance}\t{pin}\t{final_net[target]}")
    Path(arguments.rewire).write_text("\n".join(rewire) + "\n")
    Path(arguments.assign).write_text("\n".join(assign) + "\n")

    # report
    before = defaultdict(int)
    for master, _ in gates.values():
        before[re.sub(r"x\w+$", "", master)] += 1
    before["DFFHQN"] = len(flops)
    after = defaultdict(int)
    for cell in cells.values():
        after[cell["kind"]] += 1
    with open(arguments.report, "w") as out:
        out.write("patch before mapping: " + ", ".join(f"{kind} {count}" for kind, count in sorted(before.items())) +
                  f" ({sum(before.values())} cells)\n")
        out.write("patch on spare kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(after.items())) +
                  f" ({sum(after.values())} cells)\n")
        for result in attempts:
            kinds = defaultdict(int)
            for cell in result["cells"].values():
                kinds[cell["kind"]] += 1
            out.write(f"mapping onto {result['tag']} kinds: {sum(kinds.values())} cells, estimated wiring "
                      f"{result['length']:.1f} um ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})"
                      f"{', kept' if result is best else ''}\n")
        out.write(f"spares within {arguments.reach:g} um of the {len(joined_cells)} start cells that drive its inputs "
                  "or take its outputs: " + ", ".join(f"{kind} {len(reach[kind])}" for kind in sorted(reach)) + "\n")
        out.write(f"start cells left without loads: {len(unused)} ({' '.join(unused)})\n")
        out.write(f"new nets {len(created)}, start nets that gain or lose pins "
                  f"{len({net for net in final_net.values() if net in nets})}, moved sinks {len(moves)}\n")
        for name, cell in sorted(cells.items(), key=lambda item: chosen[item[0]]):
            x, y = centre(chosen[name])
            out.write(f"{chosen[name]:22s} {cell['kind']:6s} ({x:7.2f}, {y:7.2f})  {name}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
