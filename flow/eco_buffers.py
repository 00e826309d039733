#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_spares import SPARE_NAME, lef_sizes, read_def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="slew and capacitance report of the trial layout")
    parser.add_argument("--trial", required=True, help="trial layout")
    parser.add_argument("--start", required=True, help="start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rewire", required=True)
    parser.add_argument("--assign", required=True)
    parser.add_argument("--out-rewire", required=True)
    parser.add_argument("--out-assign", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # pins over a limit, by net of the trial layout
    places, nets = read_def(arguments.trial)
    start_places, start_nets = read_def(arguments.start)
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    over = defaultdict(list)
    text = open(arguments.violations).read()
    for instance, pin, limit, value in re.findall(r"^(\S+)/(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+-?[\d.]+ \(VIOLATED\)",
                                                  text, re.M):
        instance = instance.replace("[", "\\[").replace("]", "\\]")
        net = net_of.get((instance, pin))
        if net is None:
            sys.exit(f"eco_buffers: FAIL, {instance}/{pin} is on no net of the trial layout")
        over[net].append((f"{instance}/{pin}", float(value), float(limit)))
    if "VIOLATED" in text and not over:
        sys.exit("eco_buffers: FAIL, violations in the report that were not read")

    sizes = lef_sizes(arguments.lef)

    def centre(instance):
        master, x, y, _ = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / 1000 + width / 2, y / 1000 + height / 2

    rewire = [line.rstrip("\n").split("\t") for line in open(arguments.rewire) if line.strip()]
    assign = [line.rstrip("\n").split("\t") for line in open(arguments.assign) if line.strip()]
    used = {fields[1] for fields in assign if fields[0] == "use"}
    free = sorted(name for name in places if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == "buf"
                  and name not in used)

    # The patch's own loads on a net over a limit move behind a spare buffer. On a start net the buffer
    # stands by the net's start pin nearest to those loads, so that the start wire gains only a short
    # branch; on a net of the patch it stands by the driver, so that the buffer drives the long wire.
    repairs = []
    for net, pins in sorted(over.items()):
        loads = [(fields[1], fields[2]) for fields in rewire if fields[0] == "connect" and fields[3] == net
                 and not fields[2] in ("Y", "QN")]
        if not loads:
            sys.exit(f"eco_buffers: FAIL, {net} is over a limit but takes no load of the patch")
        points = [centre(instance) for instance, _ in loads]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        if net in start_nets:
            anchors = [centre(instance) for instance, _ in start_nets[net] if instance in places]
            anchor = min(anchors, key=lambda point: abs(point[0] - middle[0]) + abs(point[1] - middle[1]))
        else:
            driver = next(fields[1] for fields in rewire if fields[0] == "connect" and fields[3] == net
                          and fields[2] in ("Y", "QN"))
            anchor = centre(driver)
        buffer = min(free, key=lambda name: (abs(centre(name)[0] - anchor[0]) + abs(centre(name)[1] - anchor[1]), name))
        free.remove(buffer)
        output = f"eco_buffer_net_{len(repairs) + 1}"
        repairs.append((net, buffer, output, loads, pins, anchor))

    moved = {}
    for net, buffer, output, loads, _, _ in repairs:
        for instance, pin in loads:
            moved[(instance, pin)] = output
    out_rewire = []
    for fields in rewire:
        if fields[0] == "connect" and (fields[1], fields[2]) in moved:
            fields = fields[:3] + [moved[(fields[1], fields[2])]]
        out_rewire.append(fields)
    out_assign = []
    for fields in assign:
        if fields[0] == "pin" and (fields[1], fields[2]) in moved:
            fields = fields[:3] + [moved[(fields[1], fields[2])]]
        out_assign.append(fields)
    for net, buffer, output, _, _, _ in repairs:
        out_rewire.insert(0, ["net", output])
        out_rewire += [["connect", buffer, "A", net], ["connect", buffer, "Y", output]]
        out_assign += [["use", buffer, f"BUF repeater of {net}"], ["pin", buffer, "A", net], ["pin", buffer, "Y", output]]
    Path(arguments.out_rewire).write_text("".join("\t".join(fields) + "\n" for fields in out_rewire))
    Path(arguments.out_assign).write_text("".join("\t".join(fields) + "\n" for fields in out_assign))

    with open(arguments.report, "w") as out:
        out.write(f"nets over a limit in the trial layout: {len(over)}, spare buffers added: {len(repairs)}\n")
        for net, buffer, output, loads, pins, anchor in repairs:
            worst = max(pins, key=lambda item: item[1] - item[2])
            out.write(f"{net}: {len(pins)} pins over, worst {worst[0]} {worst[1]:.1f} against {worst[2]:.1f}; "
                      f"{len(loads)} patch loads behind {buffer} at ({centre(buffer)[0]:.2f}, {centre(buffer)[1]:.2f}) "
                      f"on {output}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
