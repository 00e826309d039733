#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"make_faults: {message}")
    sys.exit(1)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{where}: expected '{old[:60]}' once, found it {count} times")
    return text.replace(old, new, 1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# The read path's output gate loses its reset term, so fft_rd_data is never cleared.
def xprop(folder, _source, args):
    rtl = folder / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    listed = []
    for name in json.loads(read(args.design))["files"]:
        text = read(Path(name))
        if name.endswith("bfc_read_path.sv"):
            text = replace_once(text, ".enable    (east_ok | rst),", ".enable    (east_ok),", name)
        (rtl / Path(name).name).write_text(text)
        listed.append(str(rtl / Path(name).name))
    (folder / "rtl.txt").write_text(" ".join(listed) + "\n")
    return "output gate of bfc_read_path enabled without rst"


# One scan flop loses its shift enable.
def scan(folder, source, _args):
    text = read(source)
    flops = list(re.finditer(r"^ SDFHx\d_ASAP7_75t_\w+ (\S+)\s*\((.*?)\);", text, re.S | re.M))
    if len(flops) < 1000:
        fail(f"{source}: only {len(flops)} scan flops")
    flop = flops[len(flops) // 2]
    statement = flop.group(0)
    damaged = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", statement, count=1)
    if damaged == statement:
        fail(f"{source}: {flop.group(1)} has no SE pin")
    (folder / source.name).write_text(text[:flop.start()] + damaged + text[flop.end():])
    return f"SE of {flop.group(1)} tied low"


# Two neighbouring antenna pins trade places.
def layout(folder, source, _args):
    text = read(source)
    places = {}
    for bit in (0, 1):
        match = re.search(rf"^    - ant_data\[{bit}\] .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S | re.M)
        if not match:
            fail(f"{source}: no placed pin ant_data[{bit}]")
        places[bit] = match
    first, second = places[0], places[1]
    text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
            + first.group(2) + text[second.end(2):])
    (folder / source.name).write_text(text)
    return "ant_data[0] and ant_data[1] swapped on the west edge"


# One SRAM clock pin moves onto the leaf net of a late input register.
def clock(folder, source, args):
    text = read(source)
    sram = rf"( {args.prefix}g_lane\[2\].u_lane.g_sram\[0\].u_sram.u_ram clk )"
    register = rf"( {args.prefix}u_input.ant_vec\[255\]$_DFFE_PP_ CLK )"
    text = replace_once(text, " " + sram, "", source)
    text = replace_once(text, register, register + " " + sram, source)
    (folder / source.name).write_text(text)
    parasitics = source.with_suffix(".spef")
    if parasitics.is_file():
        shutil.copyfile(parasitics, folder / parasitics.name)
    return "lane 2 SRAM 0 clock on the leaf net of ant_vec[255]"


# The output buffer of fft_rd_valid becomes an inverter.
def equiv(folder, source, _args):
    text = read(source)
    match = re.search(r"^ BUFx\w+ (\S+) \(\.A\((\S+)\),\s*\.Y\(fft_rd_valid\)\);", text, re.M)
    if not match:
        fail(f"{source}: no buffer drives fft_rd_valid")
    damaged = f" INVx2_ASAP7_75t_R {match.group(1)} (.A({match.group(2)}),\n    .Y(fft_rd_valid));"
    (folder / source.name).write_text(text[:match.start()] + damaged + text[match.end():])
    return f"{match.group(1)} on fft_rd_valid made an inverter"


FAULTS = {"xprop": xprop, "scan": scan, "layout": layout, "clock": clock, "equiv": equiv}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(FAULTS))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--source", type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="the level's design description")
    parser.add_argument("--prefix", default="", help="instance path of bfc's own cells")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    note = FAULTS[args.check](args.folder, args.source, args)
    print(f"make_faults: {args.check}: {note}, in {args.folder}")


if __name__ == "__main__":
    main()
