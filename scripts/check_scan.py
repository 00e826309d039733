#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICGx")
GATE_MODEL = "ICGx1_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire|inout)\b")


def fail(message):
    print(f"check_scan: FAIL, {message}")
    sys.exit(1)


# The width of a port of the top module, from its declaration.
def port_width(body, name, path):
    found = re.search(rf"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?{name}\s*;", body, re.M)
    if not found:
        fail(f"no port {name} in {path}")
    return int(found.group(1)) + 1 if found.group(1) else 1


def read_netlist(path, top):
    text = path.read_text()
    module = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {path}")
    body = module.group(0)
    widths = {name: port_width(body, name, path) for name in ("scan_in", "fft_rd_lane", "fft_sym_ready")}
    header_end = body.index(");") + 2
    masters = {}
    pins = {}
    loads = defaultdict(list)
    unread = 0
    for statement in body[header_end:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            unread += 1
            if unread <= 3:
                print(f"check_scan: unread statement: {statement[:100]}")
            continue
        master, name, connections = match.groups()
        name = name.strip()
        masters[name] = master
        pins[name] = {}
        for pin, net in PIN.findall(connections):
            net = net.strip()
            if not net:
                continue
            pins[name][pin] = net
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    if unread:
        fail(f"{unread} statements of {path} not read")
    return masters, pins, loads, widths


def follow(net, masters, pins, loads, port):
    """Returns the next scan flop (or the port) reached from a net through buffers and inverters."""
    frontier = [(net, 0)]
    reached = []
    for _depth in range(12):
        further = []
        for current, inversions in frontier:
            if current == port:
                reached.append(("port", inversions))
            for name, pin in loads.get(current, []):
                master = masters[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    reached.append((name, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = pins[name].get("Y")
                    if output:
                        further.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        frontier = further
        if not frontier:
            break
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--top", default="bfc", help="top module of the netlist")
    parser.add_argument("--list", type=Path, help="chain list to write: chain, position from scan_in, flop, "
                        "inversions between scan_in and the flop's SI pin")
    args = parser.parse_args()
    if not args.netlist.is_file():
        fail(f"{args.netlist} is missing")

    masters, pins, loads, widths = read_netlist(args.netlist, args.top)
    chains = widths["scan_in"]
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    plain = [name for name, master in masters.items() if re.match(r"^DFF", master)]
    print(f"check_scan: read {args.netlist}, {len(masters)} instances, {len(flops)} scan flops, {len(plain)} plain flops")

    lengths = []
    inversions = []
    listed = []
    chained = set()
    problems = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        port = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        clocks = set()
        ended = False
        while length <= len(flops):
            reached = follow(net, masters, pins, loads, port)
            if len(reached) != 1:
                problems.append(f"chain {chain} branches or stops after {length} flops ({len(reached)} successors)")
                break
            name, count = reached[0]
            inverted += count
            if name == "port":
                ended = True
                break
            if name in chained:
                problems.append(f"chain {chain} reaches {name} a second time")
                break
            chained.add(name)
            length += 1
            listed.append(f"{chain},{length},{name},{inverted % 2}")
            inverted += 1
            clocks.add(pins[name].get("CLK", "?"))
            net = pins[name].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {name} has no QN")
                break
        lengths.append(length)
        inversions.append(inverted)
        print(f"check_scan: chain {chain}: {length} flops, {inverted} inversions, {len(clocks)} clock nets, "
              f"{'ends on ' + port if ended else 'open'}")
        if not ended:
            problems.append(f"chain {chain} does not reach {port}")
        if length == 0:
            problems.append(f"chain {chain} is empty")

    missing = len(flops - chained)
    print(f"check_scan: {len(chained)} of {len(flops)} scan flops on chains")
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops")
    if problems:
        for problem in problems[:10]:
            print(f"check_scan: {problem}")
        fail(f"{len(problems)} problems in the chain structure")

    args.out.mkdir(parents=True, exist_ok=True)
    # The bench takes the top module and its port widths from here, and the last chain is the ring chain.
    lines = [
        f"`define SCAN_TOP {args.top}",
        f"localparam int CHAINS = {chains};",
        f"localparam int RING_CHAIN = {chains - 1};",
        f"localparam int LANE_BITS = {widths['fft_rd_lane']};",
        f"localparam int READY_BITS = {widths['fft_sym_ready']};",
        f"localparam int CHAIN_LENGTH [{chains}] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"localparam bit CHAIN_INVERT [{chains}] = '{{{', '.join(str(value % 2) for value in inversions)}}};",
        f"localparam int LONGEST_CHAIN = {max(lengths)};",
    ]
    (args.out / "chains.svh").write_text("\n".join(lines) + "\n")
    if args.list:
        args.list.write_text("chain,position,flop,inverted\n" + "\n".join(listed) + "\n")
        print(f"check_scan: wrote {args.list}, {len(listed)} flops")
    # Every clock gate size takes the one model of the bench, and physical-only cells get empty ones.
    physical = sorted({master for master in masters.values() if PHYSICAL_ONLY.match(master)})
    gates = sorted({master for master in masters.values() if CLOCK_GATE.match(master)} - {GATE_MODEL})
    models = [f"module {master};\nendmodule\n" for master in physical]
    models += [f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
               f"  {GATE_MODEL} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n" for master in gates]
    (args.out / "extra_cells.v").write_text("".join(models))
    print(f"check_scan: wrote {args.out / 'chains.svh'}, models of {len(physical)} physical-only cells "
          f"and {len(gates)} more clock gate sizes")

if __name__ == "__main__":
    main()
