#!/usr/bin/env python3
import re
import subprocess
import sys

import numpy


def main():
    def_path, lef_path, out_path = sys.argv[1:4]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    macro_size = {}
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read(), re.S | re.M):
        macro_size[name] = (float(width), float(height))

    scale = 1000.0 / (x1 - x0)
    width = 1000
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

    components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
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
            box(x, y, cell_height, cell_height, (70, 70, 70))
    colours = {"flop": (255, 230, 0), "gate": (255, 40, 40), "tie": (40, 220, 255)}
    counts = {kind: 0 for kind in colours}
    for name, (master, x, y) in places.items():
        found = re.match(r"spare_\d+_([a-z0-9]+)", name)
        if not found:
            continue
        kind = {"flop": "flop", "ringflop": "flop", "tiehi": "tie", "tielo": "tie"}.get(found.group(1), "gate")
        box(x - units // 2, y - units // 2, units + cell_height, units + cell_height, colours[kind])
        counts[kind] += 1
    box(x0, y0, x1 - x0, y1 - y0, (200, 200, 200), fill=False)

    header = f"P6 {width} {height} 255\n".encode()
    subprocess.run(["convert", "ppm:-", "-colors", "48", f"PNG8:{out_path}"], input=header + image.tobytes(), check=True)
    print(f"picture: {counts['gate']} spare gates in red, {counts['flop']} spare flops in yellow, "
          f"{counts['tie']} ties in cyan, {out_path}")


if __name__ == "__main__":
    main()
