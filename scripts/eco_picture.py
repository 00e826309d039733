#!/usr/bin/env python3
import argparse
import re
import subprocess

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("assignment")
    parser.add_argument("wire_changes")
    parser.add_argument("sram_lef")
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = open(arguments.patched).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    macro_size = {}
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(arguments.sram_lef).read(),
                                          re.S | re.M):
        macro_size[name] = (float(width), float(height))

    scale = 1400.0 / (x1 - x0)
    width = 1400
    height = int((y1 - y0) * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def box(x, y, w, h, colour, fill=True):
        left = int((x - x0) * scale)
        right = max(left + 1, int((x + w - x0) * scale))
        top = height - 1 - int((y + h - y0) * scale)
        bottom = max(top + 1, height - 1 - int((y - y0) * scale))
        left, right = max(left, 0), min(right, width)
        top, bottom = max(top, 0), min(bottom, height)
        if fill:
            image[top:bottom, left:right] = colour
        else:
            image[top:bottom, [left, right - 1]] = colour
            image[[top, bottom - 1], left:right] = colour

    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    places = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components):
        places[name] = (master, int(x), int(y))
    cell_height = int(0.27 * units)
    for name, (master, x, y) in places.items():
        if master in macro_size:
            w, h = macro_size[master]
            box(x, y, int(w * units), int(h * units), (200, 200, 200), fill=False)
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            box(x, y, cell_height, cell_height, (55, 55, 55))

    # wires of the new and rerouted nets, by metal
    changed = set()
    for line in open(arguments.wire_changes):
        words = line.split()
        if words[:1] in (["added"], ["rerouted"]):
            changed.add(words[1])
    colours = {"M1": (120, 120, 255), "M2": (0, 200, 255), "M3": (0, 255, 120), "M4": (255, 160, 0)}
    segment = r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"

    def wiring(layout):
        nets = layout.split("\nNETS", 1)[1].split("END NETS", 1)[0]
        result = {}
        for entry in re.split(r"\n\s*- ", nets):
            name = entry.split(None, 1)[0] if entry.strip() else ""
            if name in changed:
                result[name] = re.findall(segment, entry)
        return result

    before = wiring(open(arguments.start).read())
    for name, segments in wiring(text).items():
        kept = set(before.get(name, []))
        for layer, x, y, x2, y2 in (piece for piece in segments if piece not in kept):
            x, y = int(x), int(y)
            x2 = x if x2 == "*" else int(x2)
            y2 = y if y2 == "*" else int(y2)
            thickness = units // 4
            box(min(x, x2), min(y, y2), abs(x2 - x) + thickness, abs(y2 - y) + thickness,
                colours.get(layer, (255, 255, 255)))

    # used spares over the wires
    used = [line.split("\t")[1] for line in open(arguments.assignment) if line.startswith("use\t")]
    for name in used:
        master, x, y = places[name]
        colour = (255, 230, 0) if master.startswith("SDFH") else (255, 40, 40)
        box(x - units, y - units, 2 * units + cell_height, 2 * units + cell_height, colour)
    box(x0, y0, x1 - x0, y1 - y0, (200, 200, 200), fill=False)

    header = f"P6 {width} {height} 255\n".encode()
    subprocess.run(["convert", "ppm:-", "-colors", "48", f"PNG8:{arguments.out}"], input=header + image.tobytes(),
                   check=True)
    print(f"picture: {len(used)} used spares (flops yellow, gates red), new wires of {len(changed)} nets "
          f"(M1 blue, M2 cyan, M3 green, M4 orange), {arguments.out}")


if __name__ == "__main__":
    main()
