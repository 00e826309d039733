#!/usr/bin/env python3
import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(paths):
    """cell -> {pin: (direction, function or None)}"""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                block_start = pin.end()
                depth = 1
                position = block_start
                while depth:
                    brace = body.find("{", position)
                    close = body.find("}", position)
                    if brace != -1 and brace < close:
                        depth += 1
                        position = brace + 1
                    else:
                        depth -= 1
                        position = close + 1
                block = body[block_start:position]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", block)
                pins[bus.group(1)] = ("bus_" + (direction.group(1) if direction else "input"), None)
            cells[name] = pins
    return cells


def compile_function(expression):
    text = expression.strip().replace("!", "~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    code = compile(text, "<liberty>", "eval")
    return names, code


def db_name(token):
    """Netlist identifier to the layout database's spelling."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"


def parse_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, flags=re.S).group(1)
    ports = {}
    for kind, rng, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", module):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = []
    for left, right in re.findall(r"\bassign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r"|1'b[01])\s*;", module):
        assigns.append((db_name(left), db_name(right)))
    instances = {}
    statement = re.compile(r"([A-Za-z_]\w*)\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.S)
    for master, name, body in statement.findall(module):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + IDENT + r"|1'b[01])?\s*\)", body):
            if net:
                pins[pin] = db_name(net)
        instances[db_name(name)] = (master, pins)
    return ports, assigns, instances


class Netlist:
    def __init__(self, path, library):
        self.ports, self.assigns, self.instances = parse_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("=", right)
            self.loads[right].append(("=", left))

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return "input"
        base = re.sub(r"\[\d+\]$", "", pin)
        entry = cell.get(pin) or cell.get(base)
        if entry is None:
            return "input"
        return entry[0].replace("bus_", "")

    def kind(self, name):
        master = self.instances[name][0]
        if master.startswith(("DFFHQN", "SDFH")):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("TIEHI", "TIELO")):
            return "tie"
        cell = self.library.get(master)
        if cell is None:
            return "physical"
        if any(function is None and direction == "output" for direction, function in cell.values()):
            return "macro"
        if any(direction.startswith("bus") for direction, _ in cell.values()):
            return "macro"
        return "logic"


def source_word(key, cache={}):
    """A word of which a quarter of the bits is uniform, and the rest are 1 or 0 with a probability of
    1/16 or 15/16, so that rare values such as a saturated counter's occur too."""
    if key not in cache:
        draw = random.Random(key)
        quarter = WIDTH // 4
        uniform = draw.getrandbits(quarter)
        rare_one = draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter) & \
            draw.getrandbits(quarter)
        rare_zero = draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter) | \
            draw.getrandbits(quarter)
        rare_mixed = rare_one if draw.getrandbits(1) else rare_zero
        cache[key] = uniform | rare_one << quarter | rare_zero << 2 * quarter | rare_mixed << 3 * quarter
    return cache[key]


def source_support(key, cache={}):
    """One bit for each source, the same in both netlists."""
    if key not in cache:
        cache[key] = 1 << len(cache)
    return cache[key]


def simulate(netlist, functions):
    """Word and support (the sources that reach it) of every net, in functional mode (scan_en at 0)."""
    words = {}
    support = {}
    for port, kind in netlist.ports.items():
        if kind == "input":
            words[port] = 0 if port == "scan_en" else source_word("port " + port)
            support[port] = 0 if port == "scan_en" else source_support("port " + port)
    for net in ("1'b0", "1'b1"):
        words[net] = 0 if net == "1'b0" else MASK
        support[net] = 0

    def word(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in words:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                words[current] = 0
                support[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "=":
                if pin in words:
                    words[current] = words[pin]
                    support[current] = support[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = netlist.instances[name]
            kind = netlist.kind(name)
            if kind == "flop":
                words[current] = source_word("state " + name) ^ MASK
                support[current] = source_support("state " + name)
                stack.pop()
                continue
            if kind in ("gate", "macro"):
                words[current] = source_word(f"out {name} {pin}")
                support[current] = source_support(f"out {name} {pin}")
                stack.pop()
                continue
            if kind == "tie":
                words[current] = MASK if master.startswith("TIEHI") else 0
                support[current] = 0
                stack.pop()
                continue
            names, code = functions[(master, pin)]
            missing = [pins[input_pin] for input_pin in names if pins.get(input_pin) not in words]
            missing = [net for net in missing if net is not None]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: words.get(pins.get(input_pin), 0) for input_pin in names}
            words[current] = eval(code, {}, values) & MASK
            reach = 0
            for input_pin in names:
                reach |= support.get(pins.get(input_pin), 0)
            support[current] = reach
            stack.pop()
        return words[net]

    for net in list(netlist.driver) + list(netlist.loads):
        word(net)
    return words, support


def sinks(netlist):
    """(instance, pin) -> net for every input that a patch must keep: flop D, gate enable, macro input, output port."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "flop":
            result[(name, "D")] = pins.get("D")
        elif kind == "gate":
            result[(name, "ENA")] = pins.get("ENA")
        elif kind == "macro":
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input" and pin != "clk":
                    result[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            result[("port", port)] = port
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--spares", default=None, help="prefix of spare cells, which the patch never removes")
    parser.add_argument("--def", dest="def_path", default=None, help="routed start layout")
    parser.add_argument("--top-layer", default=None,
                        help="a start net routed above this metal is taken only where no other carries its value")
    arguments = parser.parse_args()

    paths = [path for pattern in arguments.liberty for path in sorted(glob.glob(pattern))]
    library = liberty_cells(paths)
    functions = {}
    for master, pins in library.items():
        for pin, (direction, function) in pins.items():
            if direction == "output" and function:
                functions[(master, pin)] = compile_function(function)

    start = Netlist(arguments.start, library)
    new = Netlist(arguments.new, library)
    for netlist in (start, new):
        unknown = {master for master, _ in netlist.instances.values() if master not in library}
        unknown = {master for master in unknown if not re.match(r"(TAPCELL|FILLER|DECAP)", master)}
        if unknown:
            sys.exit(f"eco_patch: no Liberty for {sorted(unknown)}")
    start_words, start_support = simulate(start, functions)
    new_words, new_support = simulate(new, functions)

    # Start nets routed above the top layer come last, because a new pin on such a net reroutes it and
    # so changes the masks of its upper layers too.
    high = set()
    if arguments.def_path and arguments.top_layer:
        top = int(arguments.top_layer.lstrip("M"))
        current = None
        with open(arguments.def_path) as handle:
            in_nets = False
            for line in handle:
                if line.startswith("NETS"):
                    in_nets = True
                elif line.startswith("END NETS"):
                    break
                elif in_nets:
                    stripped = line.strip()
                    if stripped.startswith("- "):
                        current = stripped.split()[1]
                    match = re.match(r"(?:\+ ROUTED|NEW) M(\d+)", stripped)
                    if match and int(match.group(1)) > top:
                        high.add(current)

    # start nets by word, logic outputs first, since a buffer or hold chain adds delay
    by_word = {}
    ranked = sorted(start.driver, key=lambda net: (net in high, start.driver[net][0] == "=" or
                                                   start.instances[start.driver[net][0]][0].startswith(("BUF", "HB", "INV")),
                                                   len(start.loads.get(net, []))))
    for net in ranked:
        name = start.driver[net][0]
        if name != "=" and start.kind(name) in ("gate",):
            continue
        if net.startswith("clknet") or net in ("clk", "ring_clk"):
            continue
        by_word.setdefault((start_words[net], start_support[net]), net)
    for port, kind in start.ports.items():
        if kind == "input" and port != "scan_en":
            by_word.setdefault((start_words[port], start_support[port]), port)

    start_sinks = sinks(start)
    new_sinks = sinks(new)
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key not in start_sinks:
            if key[0] != "port" and key[0] in start.instances:
                sys.exit(f"eco_patch: {key} has no counterpart in the routed netlist")
            changed.append((key, net, "new"))
        elif new_words[net] != start_words[start_sinks[key]]:
            changed.append((key, net, "changed"))
    removed_registers = sorted(name for name in start.instances if start.kind(name) in ("flop", "gate", "macro")
                               and name not in new.instances
                               and not (arguments.spares and name.startswith(arguments.spares)))

    # cones of the changed sinks, back to nets that the routed netlist has
    copied = {}
    reused = {}
    inverted = {}
    new_nets = {}
    counter = [0]

    def patch_net(net):
        if net in reused:
            return reused[net]
        if net in new_nets:
            return new_nets[net]
        # A start net stands in only if it has the same word and the same support: the words alone
        # once took a saturating counter's enable for the plain event.
        word = new_words[net]
        reach = new_support[net]
        if word not in (0, MASK) and (word, reach) in by_word:
            reused[net] = by_word[(word, reach)]
            return reused[net]
        driver = new.driver.get(net)
        if word not in (0, MASK) and (word ^ MASK, reach) in by_word and driver and driver[0] != "=" and \
                new.kind(driver[0]) == "logic":
            counter[0] += 1
            inverter = f"{arguments.prefix}_inv_{counter[0]}"
            out = f"{arguments.prefix}_net_{len(new_nets) + 1}"
            new_nets[net] = out
            inverted[inverter] = (by_word[(word ^ MASK, reach)], out)
            return out
        out = f"{arguments.prefix}_net_{len(new_nets) + 1}"
        new_nets[net] = out
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "=":
            sys.exit(f"eco_patch: assignment {net} = {pin} is not supported")
        if name not in copied:
            copied[name] = None
            master, pins = new.instances[name]
            connections = {}
            for cell_pin, cell_net in pins.items():
                direction = new.direction(master, cell_pin)
                if new.kind(name) == "flop" and cell_pin == "CLK":
                    connections[cell_pin] = ("clock", cell_net)
                elif direction == "output":
                    connections[cell_pin] = ("out", cell_net)
                else:
                    connections[cell_pin] = ("in", cell_net)
            copied[name] = (master, connections)
            for cell_pin, (role, cell_net) in connections.items():
                if role == "in":
                    patch_net(cell_net)
        return out

    for key, net, why in changed:
        patch_net(net)
        if key[0] != "port" and why == "new":
            master, pins = new.instances[key[0]]
            if key[0] not in copied:
                copied[key[0]] = (master, {pin: ("clock" if pin == "CLK" else
                                                 ("out" if new.direction(master, pin) == "output" else "in"), cell_net)
                                           for pin, cell_net in pins.items()})
                for pin, (role, cell_net) in copied[key[0]][1].items():
                    if role == "in":
                        patch_net(cell_net)
                    elif role == "out":
                        patch_net(cell_net)
    # outputs of copied cells whose nets were not needed still get a net
    for name, (master, connections) in list(copied.items()):
        for pin, (role, cell_net) in connections.items():
            if role == "out" and cell_net not in new_nets and cell_net not in reused:
                new_nets[cell_net] = f"{arguments.prefix}_net_{len(new_nets) + 1}"

    # routed pins that move to patch nets, and the gates left without loads
    moved = []
    for key, net, why in changed:
        if why != "changed":
            continue
        target = reused.get(net) or new_nets[net]
        moved.append((key, start_sinks[key], target))
    loads = {net: set(pins) for net, pins in start.loads.items()}
    for key, old, target in moved:
        loads.get(old, set()).discard(key if key[0] != "port" else ("port", key[1]))
    for name in removed_registers:
        for pin, net in start.instances[name][1].items():
            loads.get(net, set()).discard((name, pin))
    used_by_patch = set(reused.values()) | {source for source, _ in inverted.values()}
    swept = []
    queue = [net for _, old, _ in moved for net in [old]]
    for name in removed_registers:
        queue += [net for pin, net in start.instances[name][1].items()]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net in used_by_patch or net in start.ports:
            continue
        if loads.get(net):
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] == "=" or start.kind(driver[0]) not in ("logic", "tie"):
            continue
        name = driver[0]
        master, pins = start.instances[name]
        outputs = [pin_net for pin, pin_net in pins.items() if start.direction(master, pin) == "output"]
        if any(loads.get(output) for output in outputs) or any(output in used_by_patch for output in outputs):
            continue
        seen.add(net)
        swept.append(name)
        for pin, pin_net in pins.items():
            if start.direction(master, pin) != "output":
                loads.get(pin_net, set()).discard((name, pin))
                queue.append(pin_net)

    # flops keep their register names, gates take new ones
    instance = {}
    for name, (master, connections) in copied.items():
        instance[name] = name if master.startswith("DFFHQN") else f"{arguments.prefix}_cell_{len(instance) + 1}"
    with open(arguments.patch, "w") as out:
        for name in removed_registers + swept:
            out.write(f"remove\t{name}\n")
        for name, (master, connections) in copied.items():
            if master.startswith("DFFHQN"):
                out.write(f"flop\t{name}\t{re.sub(r'^DFFHQN', 'SDFH', master)}\n")
            else:
                out.write(f"cell\t{instance[name]}\t{master}\n")
        for inverter, (source, net) in inverted.items():
            out.write(f"cell\t{inverter}\tINVx1_ASAP7_75t_L\n")
        for name, (master, connections) in copied.items():
            for pin, (role, net) in connections.items():
                if role == "clock":
                    out.write(f"clock\t{name}\t{pin}\n")
                else:
                    target = reused.get(net) or new_nets.get(net)
                    out.write(f"connect\t{instance[name]}\t{pin}\t{target}\n")
        for inverter, (source, net) in inverted.items():
            out.write(f"connect\t{inverter}\tA\t{source}\n")
            out.write(f"connect\t{inverter}\tY\t{net}\n")
        for key, old, target in moved:
            out.write(f"move\t{key[0]}\t{key[1]}\t{target}\n")

    flops = [name for name, (master, _) in copied.items() if master.startswith("DFFHQN")]
    with open(arguments.report, "w") as out:
        out.write(f"changed sinks {sum(1 for _, _, why in changed if why == 'changed')}\n")
        out.write(f"new sinks {sum(1 for _, _, why in changed if why == 'new')}\n")
        out.write(f"removed registers {len(removed_registers)}\n")
        out.write(f"copied cells {len(copied)} ({len(flops)} flops)\n")
        out.write(f"inverters {len(inverted)}\n")
        out.write(f"reused routed nets {len(set(reused.values()))}\n")
        out.write(f"swept cells {len(swept)}\n")
        by_master = defaultdict(int)
        for master, _ in copied.values():
            by_master[re.sub(r"x\w+$", "", master)] += 1
        for master, count in sorted(by_master.items(), key=lambda item: -item[1]):
            out.write(f"  added {master} {count}\n")
        for key, net, why in changed:
            out.write(f"sink {why} {key[0]} {key[1]}\n")
        for name in swept:
            out.write(f"swept {name} {start.instances[name][0]}\n")
    print(open(arguments.report).read().split("sink ")[0])


if __name__ == "__main__":
    main()
