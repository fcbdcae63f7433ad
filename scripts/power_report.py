#!/usr/bin/env python3
# Power by class of cell

import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

LANE = "ct_lane"
TOP = "perlis_ct"
CLOCK_PORTS = ("clk", "ring_clk")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM = re.compile(r"^fakeram_")
CLASSES = ["SRAMs", "flops", "clock-tree buffers and inverters", "clock gates", "fill and decap", "other logic"]

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(\[[^\]]*\])?\s*(.*)", re.S)
MODULE = re.compile(r"module\s+([A-Za-z_][\w$]*)")


class ReportError(Exception):
    pass


def plain(name):
    """Name without the backslash of a Verilog escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def project_name(path, project):
    """Path of an input relative to the project's root, as the report names it."""
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(project))
    if relative == ".." or relative.startswith(".." + os.sep):
        raise ReportError(f"{path} lies outside the project {project}, so the report cannot name it by a project path")
    return relative


def project_commit(project):
    """Short hash of the project's checked-out commit, marked when tracked files differ from it."""
    try:
        commit = subprocess.run(["git", "-C", str(project), "rev-parse", "--short=7", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(project), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except OSError as error:
        raise ReportError(f"cannot run git in {project}: {error}")
    except subprocess.CalledProcessError as error:
        raise ReportError(f"{project} is not a git checkout, so the report cannot name its commit ({error.stderr.strip()})")
    return f"{commit} with uncommitted changes" if changes else commit


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"cannot read the {what}: {error}")


def read_netlist(path, level):
    """Cell and pin connections of every instance of a flat netlist, and its input ports."""
    text = read_text(path, f"{level} netlist")
    modules = MODULE.findall(text)
    if modules != [level]:
        raise ReportError(f"{path}: holds modules {modules}, not the one module {level}")
    instances = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\b\s*", "", statement)
        if not statement or statement.startswith("module"):
            continue

        # Keep the input ports
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            if declaration[1] == "input":
                inputs.update(plain(name.strip()) for name in declaration[3].split(","))
            continue

        # Read an instance, every character of whose connections must belong to a pin
        found = INSTANCE.fullmatch(statement)
        if not found or PIN.sub("", found[3]).replace(",", "").strip():
            raise ReportError(f"{path}: cannot parse the statement '{statement[:80]}'")
        pins = {pin: plain(net) for pin, net in PIN.findall(found[3])}
        instances[plain(found[2])] = (found[1], pins)
    if not instances:
        raise ReportError(f"{path}: no cell instances")
    return instances, inputs


def trace_clocks(instances, inputs, path):
    """Buffers and inverters on the clock nets, and the flops whose clock comes through a clock gate."""
    missing = [port for port in CLOCK_PORTS if port not in inputs]
    if missing:
        raise ReportError(f"{path}: no clock input {', '.join(missing)}")

    # Index the clock cells by the net that they read
    readers = {}
    driver = {}
    for name, (cell, pins) in instances.items():
        if BUFFER.match(cell):
            input_pin, output_pin = "A", "Y"
        elif GATE.match(cell):
            input_pin, output_pin = "CLK", "GCLK"
        else:
            continue
        # A spare cell is tied off with its output open, and stands on no clock net
        if name.startswith("spare_"):
            continue
        if input_pin not in pins or output_pin not in pins:
            raise ReportError(f"{path}: {cell} {name} has no {input_pin} or {output_pin} connection")
        readers.setdefault(pins[input_pin], []).append(name)
        driver[pins[output_pin]] = (cell, pins[input_pin])

    # Follow the clock ports forward through buffers, inverters and gates
    clock_buffers = set()
    clock_nets = set(CLOCK_PORTS)
    waiting = list(CLOCK_PORTS)
    while waiting:
        net = waiting.pop()
        for name in readers.get(net, []):
            cell, pins = instances[name]
            output = pins["GCLK"] if GATE.match(cell) else pins["Y"]
            if BUFFER.match(cell):
                clock_buffers.add(name)
            if output not in clock_nets:
                clock_nets.add(output)
                waiting.append(output)

    # Follow each flop's clock back through buffers and inverters to a gate or a port
    gated = set()
    unclocked = 0
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        if net not in clock_nets:
            unclocked += 1
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            source_cell, net = driver[net]
            if GATE.match(source_cell):
                gated.add(name)
                break
    return clock_buffers, gated, unclocked


def read_power(path):
    """Cell and power in watts of every instance of a sign-off power run."""
    lines = read_text(path, "instance power").splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ReportError(f"{path}: the header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError(f"{len(fields)} fields")
            power = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in power):
                raise ValueError("a value is not finite")
        except ValueError as error:
            raise ReportError(f"{path}, line {number}: cannot parse '{line[:80]}' ({error})")
        if fields[0] in rows:
            raise ReportError(f"{path}, line {number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], power)
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def read_power_mw(path, period_ps):
    """The level's power as its sign-off report gives it, in mW, from a run at the grade's period."""
    try:
        figures = json.loads(read_text(path, "sign-off report"))["figures"]
        value = figures["power_mw"]
        period_ns = figures["period_ns"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: gives no figures.power_mw or figures.period_ns ({error!r})")
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path}: power_mw is not a number")
    if not isinstance(period_ns, (int, float)) or abs(period_ns * 1000 - period_ps) > 0.5:
        raise ReportError(f"{path}: a run at period_ns {period_ns}, not the grade's {period_ps / 1000:.3f}")
    return float(value)


def classify(name, cell, clock_buffers, path):
    if SRAM.match(cell):
        return "SRAMs"
    if not STANDARD_CELL.search(cell):
        raise ReportError(f"{path}: cannot place cell {cell} of {name} in a class")
    if FLOP.match(cell):
        return "flops"
    if GATE.match(cell):
        return "clock gates"
    if PHYSICAL_ONLY.match(cell):
        return "fill and decap"
    if name in clock_buffers:
        return "clock-tree buffers and inverters"
    return "other logic"


def report_level(level, folder, netlist, options, lane_power_mw, write):
    """Table of one level by class; returns the level's power_mw as sign-off gives it."""
    power_path = folder / "power" / "instances.tsv"
    report_path = folder / "report.json"
    names = {path: project_name(path, options.project) for path in (power_path, report_path, netlist)}
    print(f"power report: reading {names[netlist]}", flush=True)
    instances, inputs = read_netlist(netlist, level)
    clock_buffers, gated, unclocked = trace_clocks(instances, inputs, names[netlist])
    print(f"power report: reading {names[power_path]}", flush=True)
    rows = read_power(power_path)
    power_mw = read_power_mw(report_path, options.period_ps)

    # Hold the power run to the netlist, instance by instance
    differ = [name for name, (cell, _) in rows.items() if instances.get(name, (None,))[0] != cell]
    differ += [name for name in instances if name not in rows]
    if differ:
        raise ReportError(f"{names[power_path]} and {names[netlist]} disagree on {len(differ)} of their instances, "
                          f"such as {differ[0]}")

    # Sum each class in mW, the lanes apart
    sums = {label: [0, 0.0, 0.0, 0.0, 0.0] for label in CLASSES}
    flops = {True: [0, 0.0], False: [0, 0.0]}
    lanes = 0
    for name, (cell, power) in rows.items():
        if level == TOP and cell == LANE:
            if any(power):
                raise ReportError(f"{power_path}: lane {name} has power of its own in the top's run")
            lanes += 1
            continue
        label = classify(name, cell, clock_buffers, power_path)
        row = sums[label]
        row[0] += 1
        for column, value in enumerate(power, start=1):
            row[column] += 1e3 * value
        if label == "flops":
            flops[name in gated][0] += 1
            flops[name in gated][1] += 1e3 * power[3]
    cells = [sum(sums[label][column] for label in CLASSES) for column in range(5)]
    allowance = options.macro_allowance * sums["SRAMs"][0]
    total = cells[4] + allowance + lanes * (lane_power_mw or 0.0)
    if total <= 0.0:
        raise ReportError(f"{power_path}: the level draws no power")

    # Write the table
    def line(label, count, columns, value):
        numbers = "".join(f"{number:11.3f}" if number is not None else f"{'':11}" for number in columns)
        write(f"{label:36}{count:>8}{numbers}{value:11.3f}{100.0 * value / total:8.1f}%")

    write(f"{level}: {names[power_path]}, {names[report_path]} and {names[netlist]}")
    write(f"{'class':36}{'count':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total mW':>11}{'share':>9}")
    for label in CLASSES:
        row = sums[label]
        line(label, f"{row[0]:,}", row[1:4], row[4])
    own = "sum of the top's own cells" if level == TOP else "sum of the cells"
    line(own, f"{cells[0]:,}", cells[1:4], cells[4])
    line(f"macro allowance, {options.macro_allowance:g} mW a macro", f"{sums['SRAMs'][0]:,}", [None] * 3, allowance)
    if level == TOP:
        line(f"lanes, {lane_power_mw:.3f} mW each", f"{lanes:,}", [None] * 3, lanes * lane_power_mw)
    line("sum", "", [None] * 3, total)
    write(f"{'power_mw as sign-off reports it':44}{'':33}{power_mw:11.3f}")
    if level == TOP:
        write(f"The top's own cells are summed from the top's run, in which each lane is a row of 0 W. "
              f"Each lane counts at the lane run's power_mw, macro allowance included, as sign-off counts it.")

    # Share the flops by their clock
    all_flops = flops[True][0] + flops[False][0]
    if all_flops:
        write(f"flops behind a clock gate: {flops[True][0]:,} of {all_flops:,} ({100.0 * flops[True][0] / all_flops:.1f}%), "
              f"{flops[True][1]:.3f} mW; ungated {flops[False][0]:,}, {flops[False][1]:.3f} mW")
    if unclocked:
        write(f"flops whose clock no port reaches through buffers, inverters and gates: {unclocked:,}")

    # Judge the sum against sign-off's figure
    difference = round(total - power_mw, 4) + 0.0
    summary = f"sum {total:.3f} mW, power_mw {power_mw:.3f} mW, difference {difference:+.4f} mW"
    if abs(total - power_mw) > options.tolerance:
        raise ReportError(f"{level}: {summary}, over the tolerance of {options.tolerance:g} mW")
    write(f"PASS power report {options.grade} {level}: {summary}, tolerance {options.tolerance:g} mW")
    write("")
    return power_mw


def main():
    parser = argparse.ArgumentParser(description="Power of the lane and the top by class of cell, from their sign-off runs.")
    parser.add_argument("--project", default=".", help="checkout whose build holds the runs, whose commit the report names")
    parser.add_argument("--grade", required=True, help="the speed grade of the runs, as the Makefile names it")
    parser.add_argument("--period-ps", type=int, required=True, help="the grade's core period in ps")
    parser.add_argument("--lane-run", required=True, help="the name of the lane's sign-off run at the grade")
    parser.add_argument("--top-run", required=True, help="the name of the top's sign-off run at the grade")
    parser.add_argument("--signoff", help="folder of the levels' sign-off runs (default: build/signoff of the project)")
    parser.add_argument("--lane-netlist", help=f"the lane's final netlist (default: build/{LANE}/final.v of the project)")
    parser.add_argument("--top-netlist", help=f"the top's final netlist (default: build/{TOP}/final.v of the project)")
    parser.add_argument("--out", required=True, help="the report to write")
    parser.add_argument("--source", default="the sign-off runs", help="what the sign-off runs are, for the first line")
    parser.add_argument("--macro-allowance", type=float, default=3.0, help="power added for each SRAM in mW")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference from power_mw in mW")
    options = parser.parse_args()

    # Take the inputs from the project's build unless they are named
    project = Path(options.project)
    signoff = Path(options.signoff or project / "build" / "signoff")
    lane_netlist = Path(options.lane_netlist or project / "build" / LANE / "final.v")
    top_netlist = Path(options.top_netlist or project / "build" / TOP / "final.v")

    def write(text):
        lines.append(text)
        print(text, flush=True)

    # Name the generator, the commit and the inputs first, by their paths in the project
    lines = []
    status = 0
    try:
        commit = project_commit(project)
        lane_folder = signoff / options.lane_run
        top_folder = signoff / options.top_run
        write(f"Power by class of cell at the {options.grade} grade (core period {options.period_ps} ps), generated by make "
              f"power-report (scripts/power_report.py) from {options.source} of commit {commit} in "
              f"{project_name(lane_folder, project)} and {project_name(top_folder, project)}, with the netlists "
              f"{project_name(lane_netlist, project)} and {project_name(top_netlist, project)}. Not edited by hand.")
        write("")
        lane_power_mw = report_level(LANE, lane_folder, lane_netlist, options, None, write)
        report_level(TOP, top_folder, top_netlist, options, lane_power_mw, write)
    except ReportError as error:
        write(f"FAIL power report {options.grade}: {error}")
        status = 1

    # Write the file even on a failure, so that it shows how far the report got
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"power report: wrote {out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
