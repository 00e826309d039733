#!/usr/bin/env python3

import re
import sys
from pathlib import Path


SITE_WIDTH_UM = 0.054


def fail(message):
    print(f"damage: FAIL, {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# The copy's files may be links into the real views, so each is replaced rather than written over.
def write(path, text):
    path.unlink()
    path.write_text(text)


def substitute(path, pattern, replacement, flags=re.M):
    text, count = re.subn(pattern, replacement, read(path), count=1, flags=flags)
    if count != 1:
        fail(f"{path.name}: no match for {pattern[:60]}")
    write(path, text)


def liberty_pin(text, name):
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        fail(f"no pin {name}")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    fail(f"pin {name} is not closed")


def missing_file(views, design):
    (views / "slices.rpt").unlink()
    return ("slices.rpt removed",
            f"FAIL: {views} lacks slices.rpt")


def lef_pin(views, design):
    substitute(views / f"{design}.lef", r"^  PIN fft_rd_valid\n.*?^  END fft_rd_valid\n", "", re.S | re.M)
    return (f"PIN fft_rd_valid dropped from {design}.lef",
            f"FAIL: {design}.lef ports differ from the layout's: 1 missing (fft_rd_valid)")


def lef_outline(views, design):
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", read(views / f"{design}.lef"), re.M)
    if not size:
        fail(f"{design}.lef has no SIZE")
    return size.group(1), size.group(2)


def lef_size(views, design):
    width, height = lef_outline(views, design)
    wider = f"{float(width) + SITE_WIDTH_UM:.4f}".rstrip("0").rstrip(".")
    substitute(views / f"{design}.lef", rf"^  SIZE {re.escape(width)} BY", f"  SIZE {wider} BY")
    return (f"{design}.lef one site wider",
            f"FAIL: {design}.lef SIZE {float(wider):.3f} x {float(height):.3f} um against the die "
            f"{float(width):.3f} x {float(height):.3f} um")


def lef_pin_shape(views, design):
    substitute(views / f"{design}.lef", r"(^  PIN ant_valid\n.*?LAYER )M4( ;)", r"\1M5\2", re.S | re.M)
    return (f"ant_valid moved to M5 in {design}.lef",
            f"FAIL: {design}.lef pin shapes differ from the layout's on 1 pin (ant_valid)")


def lef_obstruction(views, design):
    width, height = lef_outline(views, design)
    substitute(views / f"{design}.lef", r"^(  OBS\n)", rf"\1    LAYER M9 ;\n     RECT  0 0 {width} {height} ;\n")
    return (f"die-wide M9 obstruction put back into {design}.lef",
            f"FAIL: {design}.lef obstructions cover the die on M1 to M8, but M9 holds 1 obstruction over the supply pins")


def netlist_port(views, design):
    substitute(views / f"{design}.v", r"^ output fft_rd_valid;", " input fft_rd_valid;")
    return (f"fft_rd_valid declared as an input in {design}.v",
            f"FAIL: {design}.v ports differ from the layout's: 1 other direction (fft_rd_valid)")


def model_port(views, design):
    path = views / f"{design}_ss.lib"
    text = read(path)
    start, end = liberty_pin(text, "slot_strobe")
    pin = text[start:end].replace("direction : input;", "direction : inout;", 1)
    write(path, text[:start] + pin + text[end:])
    return (f"slot_strobe made an inout in {design}_ss.lib",
            f"FAIL: {design}_ss.lib ports differ from the layout's: 1 other direction (slot_strobe)")


def model_arc(views, design):
    path = views / f"{design}_ff.lib"
    text = read(path)
    start, end = liberty_pin(text, "fft_rd_valid")
    pin = text[start:end]
    first = pin.find("      timing() {")
    if first < 0:
        fail("fft_rd_valid has no timing group")
    write(path, text[:start] + pin[:first] + "    }" + text[end:])
    return (f"timing arcs of fft_rd_valid removed from {design}_ff.lib",
            f"FAIL: {design}_ff.lib has no timing arc or check on 1 port timed in func (fft_rd_valid)")


def model_period(views, design):
    path = views / f"{design}_ss.lib"
    text = read(path)
    start, end = liberty_pin(text, "clk")
    pin, count = re.subn(r'(timing_type : minimum_period;.*?values\(")[\d.]+', r"\g<1>1250", text[start:end], flags=re.S)
    if count != 1:
        fail("clk has no minimum_period")
    write(path, text[:start] + pin + text[end:])
    return (f"clk minimum period set to 1250 ps in {design}_ss.lib",
            f"FAIL: {design}_ss.lib clk minimum period 1.250 ns exceeds the func period 1.000 ns")


def sdc_source(views, design):
    substitute(views / f"{design}_shift.sdc", rf"^(current_design {design}\n)", r"\1source /opt/signoff/sdc.tcl\n")
    return (f"{design}_shift.sdc sources the sign-off helper",
            f"FAIL: {design}_shift.sdc reads or names a file: source /opt/signoff/sdc.tcl")


def pin_order(views, design):
    substitute(views / f"{design}_pins.csv", r"^(ant_data\[0\],west,)1,", r"\g<1>2,")
    return ("ant_data[0] given the second place on the west edge",
            f"FAIL: {design}_pins.csv edge, order, layer or centre differ from the layout's on 1 pin (ant_data[0])")


DAMAGES = {function.__name__: function for function in (
    missing_file, lef_pin, lef_size, lef_pin_shape, lef_obstruction, netlist_port,
    model_port, model_arc, model_period, sdc_source, pin_order)}


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in DAMAGES:
        fail(f"usage: damage.py {{{'|'.join(DAMAGES)}}} VIEWS [DESIGN]")
    design = sys.argv[3] if len(sys.argv) == 4 else "bfc"
    description, expected = DAMAGES[sys.argv[1]](Path(sys.argv[2]), design)
    print(f"damage: {description}")
    print(f"expect: {expected}")


if __name__ == "__main__":
    main()
