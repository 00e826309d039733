#!/usr/bin/env python3
import argparse
import re
import sys


def layer_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def net_entries(lines, start, end):
    """(name, first line, last line) of each net between the section's header and END."""
    entries = []
    index = start + 1
    while index < end:
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries.append((lines[first].split()[1], first, index))
        index += 1
    return entries


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def parse_statement(statement, widths):
    """Rectangles and vias of one routing statement; a segment's rectangle has the half-width extension
    that regular wiring has at both ends."""
    match = re.match(r"(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \)(.*?);?$", statement.strip())
    if not match:
        sys.exit(f"eco_hold: unparsed routing: {statement.strip()}")
    layer, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4).strip(" ;")
    half = widths[layer] // 2
    rectangles = []
    vias = []
    segment = None
    if rest.startswith("("):
        end = re.match(r"\( (\S+) (\S+) \)(.*)$", rest)
        x2 = x if end.group(1) == "*" else int(end.group(1))
        y2 = y if end.group(2) == "*" else int(end.group(2))
        rectangles.append((layer, min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half))
        segment = (layer, x, y, x2, y2)
        rest = end.group(3).strip()
        x, y = x2, y2
    if rest.startswith("RECT"):
        dx1, dy1, dx2, dy2 = map(int, re.findall(r"-?\d+", rest))
        rectangles.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    elif rest:
        vias.append((layer, x, y, rest.split()[0]))
    return rectangles, vias, segment


def special_wiring(statements, widths):
    """A regular net's routing as special shapes: each segment and patch a rectangle, each via a via."""
    rectangles = []
    vias = []
    for statement in statements:
        shapes, points, _ = parse_statement(statement, widths)
        rectangles += shapes
        vias += points
    text = [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n" for layer, x1, y1, x2, y2 in rectangles]
    for index, (layer, x, y, via) in enumerate(vias):
        text.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}\n")
    return text


def via_layers(lines):
    """Metal layers of each via that the layout defines, by its LAYERS or its name (VIA23 is M2 and M3)."""
    start, end = section(lines, "VIAS")
    layers = {}
    for line in lines[start:end]:
        match = re.match(r"\s*- (\S+).*\+ LAYERS (\S+) \S+ (\S+)", line)
        if match:
            layers[match.group(1)] = (match.group(2), match.group(3))
    return layers


def via_metal(name, layers):
    if name in layers:
        return layers[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        sys.exit(f"eco_hold: via {name} has no known layers")
    return (f"M{match.group(1)}", f"M{match.group(2)}")


def branch_target(statements, widths, layers, vias, centre):
    """The straight wire of a kept net on the branch layers nearest to its new pins, trimmed clear of
    the net's other shapes, as the pin that the branch is routed to; None if the net has none."""
    shapes = []
    for index, statement in enumerate(statements):
        rectangles, points, segment = parse_statement(statement, widths)
        shapes += [(index, rectangle) for rectangle in rectangles]
        for layer, x, y, name in points:
            for metal in via_metal(name, vias):
                shapes.append((index, (metal, x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH)))
    best = None
    for index, statement in enumerate(statements):
        rectangles, points, segment = parse_statement(statement, widths)
        if segment is None or points or len(rectangles) != 1 or segment[0] not in layers:
            continue
        layer, x1, y1, x2, y2 = segment
        half = widths[layer] // 2
        if x1 == x2:
            low, high = sorted((y1, y2))
            pin = (layer, x1 - half, low + TRIM, x1 + half, high - TRIM)
        else:
            low, high = sorted((x1, x2))
            pin = (layer, low + TRIM, y1 - half, high - TRIM, y1 + half)
        if high - low < MIN_TARGET:
            continue
        clear = all(other[0] != layer or other[1] >= pin[3] + SPACING or other[3] <= pin[1] - SPACING or
                    other[2] >= pin[4] + SPACING or other[4] <= pin[2] - SPACING
                    for owner, other in shapes if owner != index)
        if not clear:
            continue
        distance = abs((pin[1] + pin[3]) / 2 - centre[0]) + abs((pin[2] + pin[4]) / 2 - centre[1])
        if best is None or distance < best[0]:
            best = (distance, index, pin, segment)
    return best


# The wire that a branch lands on is cut back at both ends by more than a via's reach and the spacing,
# so that in the scratch layout it touches none of its own net's held shapes.
VIA_REACH = 60
SPACING = 20
TRIM = VIA_REACH + SPACING
MIN_TARGET = 2 * TRIM + 200


def hold(arguments):
    lines = open(arguments.rewired).readlines()
    touched = set(open(arguments.touched).read().split())
    widths = layer_widths(arguments.lef)
    vias = via_layers(lines)
    branch_layers = set(arguments.branch_layers)
    gained = {}
    for line in open(arguments.branches):
        net, instance, pin = line.rstrip("\n").split("\t")
        gained.setdefault(net, []).append((instance, pin))
    start, end = section(lines, "COMPONENTS")
    places = {}
    for line in lines[start:end]:
        match = re.match(r"\s*- (\S+) \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    net_start, net_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    pin_start, pin_end = section(lines, "PINS")
    kept = []
    held = []
    pins = []
    branched = []
    for name, first, last in net_entries(lines, net_start, net_end):
        entry = lines[first:last + 1]
        routing = [index for index, line in enumerate(entry) if re.match(r"\s*(\+ ROUTED|NEW) ", line)]
        if name in touched and name in gained and routing:
            new_pins = gained[name]
            points = [places[instance] for instance, _ in new_pins]
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            statements = [entry[index] for index in routing]
            target = branch_target(statements, widths, branch_layers, vias, centre)
            if target is not None:
                _, cut, (layer, x1, y1, x2, y2), wire = target
                head = [re.sub(r" \+ NONDEFAULTRULE \S+", "", line) for line in entry[:routing[0]]]
                for instance, pin in new_pins:
                    head = [line.replace(f"( {instance} {pin} )", "") for line in head]
                head[-1] = head[-1].rstrip().rstrip(";") + "\n"
                held.append(head + special_wiring([line for index, line in enumerate(statements) if index != cut],
                                                  widths) + ["      ;\n"])
                branch = f"eco_branch_{len(branched) + 1}"
                branched.append((name, branch, wire))
                cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
                pins.append([f"    - {branch} + NET {branch} + DIRECTION INPUT + USE SIGNAL\n",
                             "      + PORT\n",
                             f"        + LAYER {layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )\n",
                             f"        + FIXED ( {cx} {cy} ) N ;\n"])
                kept.append([f"    - {branch} " + " ".join(f"( {instance} {pin} )" for instance, pin in new_pins) +
                             f" ( PIN {branch} ) + USE SIGNAL ;\n"])
                continue
            # no wire to land on: the whole net is routed again
            entry = entry[:routing[0]]
            entry[-1] = entry[-1].rstrip().rstrip(";") + " ;\n"
            routing = []
        if name in touched:
            kept.append(entry)
            continue
        routing = [index for index, line in enumerate(entry) if re.match(r"\s*(\+ ROUTED|NEW) ", line)]
        if not routing:
            kept.append(entry)
            continue
        head = [re.sub(r" \+ NONDEFAULTRULE \S+", "", line) for line in entry[:routing[0]]]
        head[-1] = head[-1].rstrip().rstrip(";") + "\n"
        wiring = special_wiring([entry[index] for index in routing], widths)
        held.append(head + wiring + ["      ;\n"])
    pin_count = int(lines[pin_start].split()[1]) + len(pins)
    out = lines[:pin_start] + [f"PINS {pin_count} ;\n"] + lines[pin_start + 1:pin_end]
    for entry in pins:
        out += entry
    count = int(lines[special_start].split()[1]) + len(held)
    out += lines[pin_end:special_start] + [f"SPECIALNETS {count} ;\n"] + lines[special_start + 1:special_end]
    for entry in held:
        out += entry
    out += lines[special_end:net_start] + [f"NETS {len(kept)} ;\n"]
    for entry in kept:
        out += entry
    out += lines[net_end:]
    open(arguments.out, "w").writelines(out)
    with open(arguments.branched, "w") as handle:
        handle.writelines(f"{name}\t{branch}\t{' '.join(map(str, wire))}\n" for name, branch, wire in branched)
    print(f"eco_hold: {len(held)} nets held as special wiring, {len(branched)} of them with a branch, "
          f"{len(kept)} nets left to the router")


def clip_to_wire(statement, wire):
    """A branch's statement without the part that runs along the kept wire that it lands on, since the
    two would overlap once they are one net."""
    match = re.match(r"(\s*)(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)(.*?)\s*;?\s*$", statement)
    layer, wx1, wy1, wx2, wy2 = wire[0], *map(int, wire[1:])
    if not match or match.group(2) != layer:
        return [statement]
    indent, x1, y1 = match.group(1), int(match.group(3)), int(match.group(4))
    x2 = x1 if match.group(5) == "*" else int(match.group(5))
    y2 = y1 if match.group(6) == "*" else int(match.group(6))
    tail = match.group(7).strip()
    if wx1 == wx2 and x1 == x2 == wx1:
        axis, low, high, fixed = 1, min(wy1, wy2), max(wy1, wy2), x1
    elif wy1 == wy2 and y1 == y2 == wy1:
        axis, low, high, fixed = 0, min(wx1, wx2), max(wx1, wx2), y1
    else:
        return [statement]
    start, end = (y1, y2) if axis else (x1, x2)
    pieces = []
    for a, b in ((min(start, end), min(max(start, end), low)), (max(min(start, end), high), max(start, end))):
        if b > a:
            pieces.append((a, b))

    def point(value):
        return f"( {fixed} {value} )" if axis else f"( {value} {fixed} )"

    result = [f"{indent}NEW {layer} {point(a)} {point(b)}\n" for a, b in pieces]
    if tail:
        result.append(f"{indent}NEW {layer} ( {x2} {y2} ) {tail}\n")
    return result


def splice(arguments):
    lines = open(arguments.rewired).readlines()
    routed = open(arguments.routed).readlines()
    touched = set(open(arguments.touched).read().split())
    branches = {}
    wires = {}
    for line in open(arguments.branched):
        name, branch, wire = line.rstrip("\n").split("\t")
        branches[name] = branch
        wires[name] = wire.split()
    start, end = section(routed, "NETS")
    wanted = (touched - set(branches)) | set(branches.values())
    wiring = {name: routed[first:last + 1] for name, first, last in net_entries(routed, start, end) if name in wanted}
    missing = wanted - set(wiring)
    if missing:
        sys.exit(f"eco_hold: FAIL, no routing for {sorted(missing)}")
    start, end = section(lines, "NETS")
    out = lines[:start + 1]
    position = start + 1
    for name, first, last in net_entries(lines, start, end):
        out += lines[position:first]
        if name in branches:
            # the kept wire with the branch's routing added
            entry = lines[first:last + 1]
            added = [line for line in wiring[branches[name]] if re.match(r"\s*(\+ ROUTED|NEW) ", line)]
            if not added:
                sys.exit(f"eco_hold: FAIL, branch {branches[name]} of {name} is not routed")
            added = [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line).rstrip().rstrip(";").rstrip() + "\n" for line in added]
            added = [piece for line in added for piece in clip_to_wire(line, wires[name])]
            if not added:
                sys.exit(f"eco_hold: FAIL, branch {branches[name]} of {name} lies along its wire alone")
            entry[-1] = entry[-1].rstrip().rstrip(";").rstrip() + "\n"
            out += entry + added[:-1] + [added[-1].rstrip() + " ;\n"]
        else:
            out += wiring[name] if name in touched else lines[first:last + 1]
        position = last + 1
    out += lines[position:]

    # The layout reads the block's pins in this section's order and its abstract view lists them so,
    # while the start's flow created the supply pins last. They go last here as well.
    start, end = section(out, "PINS")
    entries = []
    index = start + 1
    while index < end:
        first = index
        while not out[index].rstrip().endswith(";"):
            index += 1
        entries.append(out[first:index + 1])
        index += 1
    supply = [entry for entry in entries if "+ SPECIAL" in entry[0]]
    signal = [entry for entry in entries if "+ SPECIAL" not in entry[0]]
    out = out[:start + 1] + [line for entry in signal + supply for line in entry] + out[end:]
    open(arguments.out, "w").writelines(out)
    print(f"eco_hold: routing of {len(wiring)} nets spliced into the layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--rewired", required=True, help="the rewired layout, touched nets without wires")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lef", help="technology LEF, for the wire widths")
    parser.add_argument("--routed", help="the routed scratch layout")
    parser.add_argument("--branches", help="pins that nets with kept wires gain")
    parser.add_argument("--branch-layers", nargs="+", default=["M2", "M3", "M4"])
    parser.add_argument("--branched", required=True, help="each kept net and its branch")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    hold(arguments) if arguments.mode == "hold" else splice(arguments)


if __name__ == "__main__":
    main()
