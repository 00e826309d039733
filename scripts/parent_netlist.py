#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SHARED = ["clk", "ring_clk", "scan_en", "rst_n", "ring_rst_n"]
INSTANCES = ["u_carrier0", "u_carrier1"]
# The parent has no layout, so its driver is joined to each block pin by this resistance alone.
JOIN_OHM = 0.01
# the neighbours' driver of the limits file's port tables
NEIGHBOUR_DRIVER = "BUFx4_ASAP7_75t_R"


def block_ports(netlist, module):
    header = re.compile(r"^module\s+" + re.escape(module) + r"\b")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = bool(header.match(line))
                continue
            found = declaration.match(line)
            if found:
                direction, high, low, name = found.groups()
                ports.append((name, direction, None if high is None else (int(high), int(low))))
            elif re.match(r"^\s*(wire|reg|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", line):
                break
    return ports


def prefix(index, name):
    return f"carrier{index}_{name}"


def write_netlist(path, top, module, ports, driver):
    names = [name for name, _, _ in ports]
    top_ports = list(SHARED)
    for index, _ in enumerate(INSTANCES):
        top_ports += [prefix(index, name) for name in names if name not in SHARED]

    lines = [f"module {top} ("]
    lines.append(",\n".join(f"    {name}" for name in top_ports) + ");")
    for name in SHARED:
        lines.append(f" input {name};")
    for index, _ in enumerate(INSTANCES):
        for name, direction, bits in ports:
            if name not in SHARED:
                width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
                lines.append(f" {direction} {width}{prefix(index, name)};")
    for name in SHARED:
        lines.append(f" wire {name}_driven;")
    lines.append("")

    for name in SHARED:
        lines.append(f" {driver} u_{name}_driver (.A({name}), .Y({name}_driven));")
    for index, instance in enumerate(INSTANCES):
        connections = []
        for name in names:
            net = f"{name}_driven" if name in SHARED else prefix(index, name)
            connections.append(f"    .{name}({net})")
        lines.append(f" {module} {instance} (")
        lines.append(",\n".join(connections) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(top_ports)


# the SPEF header, and the parasitics of each net that reaches a port, by port name
def port_nets(spef):
    header = []
    names = {}
    ports = set()
    nets = {}
    section = "header"
    current = None
    with open(spef) as text:
        for line in text:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                _, code, total = line.split()
                name = names.get(code, code)
                current = name if name in ports else None
                if current:
                    nets[current] = {"total": float(total), "conn": [], "cap": [], "res": []}
                continue
            if section == "header":
                header.append(line)
            elif section == "map" and line.startswith("*"):
                code, name = line.split(None, 1)
                names[code] = name.strip()
            elif section == "ports" and line.strip():
                ports.add(line.split()[0])
            elif section == "nets" and current:
                if line.startswith("*END"):
                    current = None
                elif line.startswith(("*CONN", "*CAP", "*RES")):
                    part = line.strip()[1:].lower()
                elif line.strip():
                    nets[current][part].append(line.split())
    missing = sorted(ports - set(nets))
    return header, names, ports, nets, missing


def owned(token, port, names):
    found = re.match(r"^\*(\d+):\d+$", token)
    return token == port or bool(found and names["*" + found.group(1)] == port)


def spef_node(token, port, names, instance, net, offset):
    found = re.match(r"^\*(\d+):(\S+)$", token)
    if found:
        owner = names["*" + found.group(1)]
        if owner == port:
            return f"{net}:{offset + int(found.group(2))}"
        return f"{instance}/{owner}:{found.group(2)}"
    if token == port:
        return None
    raise ValueError(f"unexpected node {token} on {port}")


def write_boundary_spef(path, spef, top, driver):
    header, names, ports, nets, missing = port_nets(spef)
    if missing:
        sys.exit(f"FAIL: {spef} has no parasitics for the ports {' '.join(missing[:5])}")
    out = []
    for line in header:
        if line.startswith("*DESIGN "):
            line = f'*DESIGN "{top}"\n'
        out.append(line)

    for name in SHARED:
        out += [f"*D_NET {name} 0\n", "*CONN\n", f"*P {name} I\n", f"*I u_{name}_driver:A I *D {driver}\n",
                "*RES\n", f"1 {name} u_{name}_driver:A {JOIN_OHM}\n", "*END\n\n"]

    for port in sorted(ports):
        parasitics = nets[port]
        shared = port in SHARED
        fragments = list(enumerate(INSTANCES))
        groups = [fragments] if shared else [[fragment] for fragment in fragments]
        for group in groups:
            net = f"{port}_driven" if shared else prefix(group[0][0], port)
            total = parasitics["total"] * len(group)
            conn, cap, res = [], [], []
            if shared:
                conn.append(f"*I u_{port}_driver:Y O *D {driver}")
            for index, instance in group:
                offset = 100000 * index if shared else 0
                join = f"{net}:{offset}" if shared else net
                for fields in parasitics["conn"]:
                    if fields[0] == "*P":
                        if not shared:
                            conn.append(f"*P {net} {fields[2]}")
                    else:
                        node = spef_node(fields[1], port, names, instance, net, offset)
                        conn.append(" ".join(["*I", node] + fields[2:]))
                # Couplings to the block's own nets are kept as ground, as the timer counts them.
                pins = {fields[1] for fields in parasitics["conn"]}
                for fields in parasitics["cap"]:
                    own = [token for token in fields[1:-1] if token in pins or owned(token, port, names)]
                    node = spef_node(own[0], port, names, instance, net, offset) or join
                    cap.append(f"{node} {fields[-1]}")
                for fields in parasitics["res"]:
                    first = spef_node(fields[1], port, names, instance, net, offset) or join
                    second = spef_node(fields[2], port, names, instance, net, offset) or join
                    res.append(f"{first} {second} {fields[3]}")
                if shared:
                    res.append(f"u_{port}_driver:Y {join} {JOIN_OHM}")
            out.append(f"*D_NET {net} {total:.6g}\n*CONN\n")
            out += [line + "\n" for line in conn]
            out.append("*CAP\n")
            out += [f"{number} {line}\n" for number, line in enumerate(cap, 1)]
            out.append("*RES\n")
            out += [f"{number} {line}\n" for number, line in enumerate(res, 1)]
            out.append("*END\n\n")
    Path(path).write_text("".join(out))
    return len(ports)


def reference_pins(sdc):
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    with open(sdc) as text:
        for line in text:
            match = pattern.search(line)
            if match:
                found.setdefault(match.group(1), match.group(2))
    return found


# The chain count follows the lane count, and the last chain is the ring domain's.
def ring_chain(ports):
    widths = [bits for name, _, bits in ports if name == "scan_in"]
    if not widths or widths[0] is None:
        sys.exit("FAIL: the block has no scan_in bus")
    return abs(widths[0][0] - widths[0][1])


# group, clock, ports of one instance, external delay in ps and direction, as the block's own constraints
def port_budgets(mode, ring):
    core_scan = " ".join(f"scan_in[{chain}]" for chain in range(ring))
    core_scan_out = " ".join(f"scan_out[{chain}]" for chain in range(ring))
    if mode == "func":
        return [
            ("ant", "clk", "ant_*", 400, "in"),
            ("slot", "clk", "slot_*", 400, "in"),
            ("fft_in", "clk", "fft_rd_en fft_rd_lane* fft_rd_addr*", 450, "in"),
            ("fft_out", "clk", "fft_rd_valid fft_rd_data* fft_sym_ready*", 450, "out"),
            ("ring_in", "ring_clk", "ring_in_*", 5000, "in"),
            ("ring_out", "ring_clk", "ring_out_*", 5000, "out"),
            ("scan_in", "clk", core_scan, 500, "in"),
            ("scan_in", "ring_clk", f"scan_in[{ring}]", 500, "in"),
            ("scan_out", "clk", core_scan_out, 500, "out"),
            ("scan_out", "ring_clk", f"scan_out[{ring}]", 500, "out"),
        ]
    return [
        ("ant", "clk", "ant_*", 5000, "in"),
        ("slot", "clk", "slot_*", 5000, "in"),
        ("fft_in", "clk", "fft_rd_en fft_rd_lane* fft_rd_addr*", 5000, "in"),
        ("fft_out", "clk", "fft_rd_valid fft_rd_data* fft_sym_ready*", 5000, "out"),
        ("ring_in", "ring_clk", "ring_in_*", 5000, "in"),
        ("ring_out", "ring_clk", "ring_out_*", 5000, "out"),
        ("scan_in", "clk", core_scan, 5000, "in"),
        ("scan_in", "ring_clk", f"scan_in[{ring}]", 5000, "in"),
        ("scan_out", "clk", core_scan_out, 5000, "out"),
        ("scan_out", "ring_clk", f"scan_out[{ring}]", 5000, "out"),
    ]


def write_sdc(path, mode, ring):
    period = {"clk": 1000, "ring_clk": 10000} if mode == "func" else {"clk": 10000, "ring_clk": 10000}
    resets = [("rst_n", "clk", 500 if mode == "func" else 5000), ("ring_rst_n", "ring_clk", 5000)]
    lines = [
        "# The port budgets count from the clock at each block's own reference register when the blocks are",
        "# timed flat, and from its clock pin plus its insertion delay when they are timed on their views.",
        "# The timing session sets boundary(instance,clock,pin|late|early) before it reads this file. An input",
        "# is launched at the reference's late time for setup and early time for hold, and an output is",
        "# captured the other way round, so the insertion is added to input delays and taken off output delays.",
        "",
        "# core clock",
        f"create_clock -name clk -period {period['clk']} [get_ports clk]",
        "",
        "# ring clock",
        f"create_clock -name ring_clk -period {period['ring_clk']} [get_ports ring_clk]",
        "",
        "set_clock_uncertainty -setup 30 [all_clocks]",
        "set_clock_uncertainty -hold 10 [all_clocks]",
        "set_propagated_clock [all_clocks]",
        "",
        "# on-chip variation",
        "set_timing_derate -early -cell_delay 0.95",
        "set_timing_derate -late -cell_delay 1.05",
        "set_timing_derate -early -net_delay 0.95",
        "set_timing_derate -late -net_delay 1.05",
        "",
        "# The SRAM view is typical only, so its arcs carry 10%. The block's views hold this already.",
        "if {[llength [get_lib_cells -quiet */fakeram7_256x256]]} {",
        "  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]",
        "  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]",
        "}",
        "",
        "# shift enable, held as in the block's own modes",
        f"set_case_analysis {0 if mode == 'func' else 1} [get_ports scan_en]",
        "",
        "# parent drivers of the shared pins",
        "set_input_transition $::parent_transition [get_ports {clk ring_clk scan_en rst_n ring_rst_n}]",
        "",
    ]
    for index, instance in enumerate(INSTANCES):
        carrier = prefix(index, "")
        lines += [
            f"# {instance}, neighbours' drivers and loads",
            f"set_driving_cell -lib_cell {NEIGHBOUR_DRIVER} -pin Y [get_ports {carrier}* -filter \"direction == input\"]",
            f"set_load 4 [get_ports {{{carrier}ant_* {carrier}slot_*}}]",
            f"set_load 10 [get_ports {{{carrier}fft_* {carrier}ring_* {carrier}scan_*}}]",
            "",
            f"# {instance}, port budgets",
        ]
        for group, clock, names, budget, direction in port_budgets(mode, ring):
            ports = " ".join(prefix(index, name) for name in names.split())
            reference = f"-clock {clock} -reference_pin [get_pins $::boundary({instance},{clock},pin)]"
            if direction == "in":
                lines.append(f"set_input_delay [expr {{{budget} + $::boundary({instance},{clock},late)}}] -max {reference} [get_ports {{{ports}}}]")
                lines.append(f"set_input_delay $::boundary({instance},{clock},early) -min {reference} [get_ports {{{ports}}}]")
            else:
                lines.append(f"set_output_delay [expr {{{budget} - $::boundary({instance},{clock},early)}}] -max {reference} [get_ports {{{ports}}}]")
                lines.append(f"set_output_delay [expr {{-$::boundary({instance},{clock},late)}}] -min {reference} [get_ports {{{ports}}}]")
        lines.append("")

    lines.append("# Both blocks take the shared resets from one driver, so u_carrier0's clock stands for both.")
    for port, clock, budget in resets:
        reference = f"-clock {clock} -reference_pin [get_pins $::boundary(u_carrier0,{clock},pin)]"
        lines.append(f"set_input_delay [expr {{{budget} + $::boundary(u_carrier0,{clock},late)}}] -max {reference} [get_ports {port}]")
        lines.append(f"set_input_delay $::boundary(u_carrier0,{clock},early) -min {reference} [get_ports {port}]")
    lines.append("")

    bound = period["clk"]
    lines += [
        "# ring node and register block",
        "# Each block's crossings keep their synchronizers, so they stay bounded as in the block's own",
        "# constraints.",
        f"set_max_delay {bound} -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]",
        "set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]",
        f"set_max_delay {bound} -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]",
        "set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_block_sdc(path, sdc):
    # The written SDC names the slow library in its drivers, which a fast session has not read.
    text = Path(sdc).read_text()
    Path(path).write_text(re.sub(r" -library \S+", "", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", default="bfc")
    parser.add_argument("--top", help="parent module, the block's name and _die by default")
    parser.add_argument("--driver", default="BUFx4_ASAP7_75t_R")
    args = parser.parse_args()
    top = args.top or f"{args.module}_die"

    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = build / "final" / f"{args.module}.v"
    spef = build / "final" / f"{args.module}.spef"
    views = build / "views"
    for needed in [netlist, spef] + [views / f"{args.module}_{mode}.sdc" for mode in ("func", "shift")]:
        if not needed.is_file():
            sys.exit(f"FAIL: {needed} is missing")

    ports = block_ports(netlist, args.module)
    names = [name for name, _, _ in ports]
    if not ports:
        sys.exit(f"FAIL: no module {args.module} with ports in {netlist}")
    missing = [name for name in SHARED if name not in names]
    if missing:
        sys.exit(f"FAIL: {args.module} has no port {' '.join(missing)}")

    count = write_netlist(out / f"{top}.v", top, args.module, ports, args.driver)
    nets = write_boundary_spef(out / f"{top}_boundary.spef", spef, top, args.driver)
    ring = ring_chain(ports)
    references = []
    for mode in ("func", "shift"):
        found = reference_pins(views / f"{args.module}_{mode}.sdc")
        if set(found) != {"clk", "ring_clk"}:
            sys.exit(f"FAIL: {views / f'{args.module}_{mode}.sdc'} names no reference register for both clocks")
        references += [f"{mode}\t{clock}\t{pin}" for clock, pin in sorted(found.items())]
        write_sdc(out / f"{top}_{mode}.sdc", mode, ring)
        write_block_sdc(out / f"{args.module}_{mode}.sdc", views / f"{args.module}_{mode}.sdc")
    (out / "references.tsv").write_text("\n".join(references) + "\n")
    print(f"parent: {top}, {len(INSTANCES)} x {args.module} from {netlist}, {count} ports, "
          f"shared pins driven by {args.driver}, {nets} boundary nets a block")


if __name__ == "__main__":
    main()
