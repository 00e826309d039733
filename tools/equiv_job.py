#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLOCKS = ["clk", "ring_clk"]
RESETS = {"rst_n": 0, "ring_rst_n": 0}
GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
FLAVORS = ["LVT", "RVT", "SLVT"]
MACRO = "fakeram7_256x256"


def fail(message):
    print(f"equiv: FAIL, {message}")
    sys.exit(1)


def libraries(platform):
    folder = platform / "lib" / "NLDM"
    found = []
    for flavor in FLAVORS:
        for group in GROUPS:
            matches = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if not matches:
                fail(f"no {group} {flavor} library in {folder}")
            found.append(matches[0])
    macro = folder / f"{MACRO}.lib"
    if not macro.is_file():
        fail(f"{macro} is missing")
    return found + [macro]


# The scan outputs are stitched after synthesis, so they leave both sides: the reference by
# --remove-port and the netlist by turning the port into a wire.
def strip_scan_out(source, target):
    text = source.read_text()
    header = text.index(");")
    ports = text[:header]
    if "scan_out" not in ports:
        fail(f"{source} has no scan_out port")
    ports = ports.replace(",\n    scan_out", "").replace(", scan_out", "")
    body = text[header:]
    declaration = re.search(r"^ output (\[\d+:0\]) scan_out;$", body, re.M)
    if not declaration:
        fail(f"{source} declares scan_out in an unexpected form")
    wire = f" wire {declaration.group(1)} scan_out;"
    target.write_text(ports + body[:declaration.start()] + wire + body[declaration.end():])


# A metal-only ECO holds new registers in spare flops, whose names the checker cannot pair with the
# RTL's. The copy of the netlist takes the register names that the ECO's assignment gives them.
def rename_instances(path, names):
    text = path.read_text()
    for line in names.read_text().splitlines():
        spare, register = line.split("\t")
        register = register.replace("\\[", "[").replace("\\]", "]")
        pattern = re.compile(rf"(\s){re.escape(spare)}(\s*\()")
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            fail(f"{spare} stands {count} times in {path}")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="the level's design description")
    parser.add_argument("--lanes", default="3", help="lane count, a parameter of bfc alone")
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rename", type=Path, help="spare flops and the registers that they hold")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    for path in (args.netlist, args.stages, args.design):
        if not path.exists():
            fail(f"{path} is missing")
    design = json.loads(args.design.read_text())
    top = design["top"]
    sources = design["files"]
    libs = libraries(platform)

    # The checker refuses paths through a link and inputs in its own folder.
    folder = args.folder.resolve()
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    shutil.copytree(args.stages, inputs / "stages")
    netlist = inputs / f"{top}.v"
    strip_scan_out(args.netlist, netlist)
    if args.rename:
        rename_instances(netlist, args.rename)

    # As in synthesis, a derivative's top module sets its own lane count.
    parameters = ["-G", f"NUM_LANES={args.lanes}"] if top == "bfc" else []
    reference = [
        "gatesyn", "ref", "--top", top, *parameters,
        "--lib", str(platform / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
        "--lib", str(libs[-1]),
        "--remove-port", "scan_out",
        "--findings", str(inputs / "ref.findings"),
        "-o", str(inputs / "ref.v"),
    ] + [str(Path(source).resolve()) for source in sources]
    result = subprocess.run(reference, capture_output=True, text=True)
    (folder / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the reference was not written (exit {result.returncode}, see {folder / 'ref.log'})")

    # Unknowns of the reference are the default arms of unique cases, which synthesis may fill as
    # it likes, so they are taken as don't-care. A finding of any other kind stops the job.
    kinds = {}
    for line in (inputs / "ref.findings").read_text().splitlines():
        kind = line.split(" ", 1)[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    print("equiv: reference findings " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    blocking = {"stop", "z", "undriven", "latch", "async", "init", "full_case", "parallel_case"} & kinds.keys()
    if blocking:
        fail(f"the reference has findings of kind {sorted(blocking)}")

    quoted = ", ".join(f"'{lib}'" for lib in libs)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{top}.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in RESETS.items()) + "}",
        "reset_cycles: 6",
        f"golden_x: {'dont_care' if 'x' in kinds else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in CLOCKS)}]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"equiv: {args.netlist} against the RTL of {args.design}, job in {folder / 'job.yaml'}")
    print("equiv: scan_en held at 0 and the scan outputs removed, so the scan path itself is not compared")
    print("equiv: two clocks with control_rule off, so glitches and crossings are not judged here")


if __name__ == "__main__":
    main()
