#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s")


def fail(message):
    print(f"FAIL scan shift: {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    """Chain number and length of each line of a stitching record."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chains: {error}")
    chains = {}
    for line in lines:
        if not line.strip():
            continue
        found = CHAIN_LINE.match(line)
        if not found:
            fail(f"{path}: unreadable line '{line[:60]}'")
        chains[int(found[1])] = int(found[3])
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_netlist(path):
    """Modules that a netlist defines, and the masters of its instances."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    modules = MODULE.findall(text)
    if not modules:
        fail(f"{path}: no module")
    masters = {}
    for master, name in INSTANCE.findall(text):
        if master not in ("module", "input", "output", "wire", "assign"):
            masters.setdefault(master, []).append(name)
    return modules, masters


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="final netlists, the level's first")
    parser.add_argument("--chains", required=True, help="the level's stitching record")
    parser.add_argument("--block-chains", help="the stitching record of the hardened block that the level holds")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    models = Path(__file__).resolve().parent.parent / "tb" / "models"

    # Read the netlists
    defined = set()
    masters = {}
    for path in options.netlist:
        modules, found = read_netlist(path)
        print(f"scan shift: {path}: {len(modules)} module, {sum(len(names) for names in found.values())} instances",
              flush=True)
        defined.update(modules)
        for master, names in found.items():
            masters.setdefault(master, []).extend(names)
    if options.top not in defined:
        fail(f"no module {options.top} in {options.netlist}")

    # Number the level's own chains first, then each lane copy's in the order of its number
    chains = read_chains(options.chains)
    own = len(chains)
    blocks = sorted((master for master in masters if master in defined and master != options.top))
    if blocks:
        if not options.block_chains:
            fail(f"the level holds {blocks} but no --block-chains was given")
        block_chains = read_chains(options.block_chains)
        copies = masters[blocks[0]]
        if len(blocks) > 1 or not all(re.fullmatch(r"u_lane\d+", name) for name in copies):
            fail(f"unexpected blocks {blocks} with copies {copies}")
        for copy in copies:
            number = int(copy[len("u_lane"):])
            for chain, length in block_chains.items():
                chains[own + number * len(block_chains) + chain] = length
        print(f"scan shift: {own} chains of {options.top} and {len(block_chains)} in each of {len(copies)} copies "
              f"of {blocks[0]}", flush=True)
    if sorted(chains) != list(range(len(chains))):
        fail("the chains of the level and its blocks leave gaps in the port numbers")
    chains_file = out / "chains.txt"
    chains_file.write_text("".join(f"{chain} {length}\n" for chain, length in sorted(chains.items())))

    # Build the cells' models from the typical Liberty files, which leave the clock gates out
    releases = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
    libraries = sorted(str(path) for flavor in ("RVT", "LVT", "SLVT") for group, release in releases.items()
                       for path in (platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{release}.lib*"))
    if len(libraries) != 15:
        fail(f"found {len(libraries)} of the 15 typical Liberty files")
    cells = out / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not build the cell models: {result.stderr.strip()[-300:]}")
    described = set(MODULE.findall(cells.read_text()))

    # Give every clock gate the project's model, and cells without function an empty module
    gate_model = (models / "ICGx1_ASAP7_75t_R.sv").read_text()
    extra = []
    missing = []
    for master in sorted(masters):
        if master in defined or master in described or master == "fakeram_256x64" or master == "ICGx1_ASAP7_75t_R":
            continue
        if master.startswith("ICG"):
            extra.append(gate_model.replace("ICGx1_ASAP7_75t_R", master))
        elif PHYSICAL_ONLY.match(master):
            extra.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        fail(f"no model for {missing}")
    extra_file = out / "extra_cells.sv"
    extra_file.write_text("\n".join(extra))
    print(f"scan shift: {len(described)} cell models from Liberty, {len(extra)} more for clock gates and fill", flush=True)

    # Build the simulation
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", f"-DSCAN_DUT={options.top}", f"-GCHAINS={len(chains)}",
               "-Mdir", str(build), "-o", "scan_shift", "-j", str(options.threads), "-O1",
               str(cells), str(extra_file), str(models / "fakeram_256x64.sv"), str(models / "ICGx1_ASAP7_75t_R.sv"),
               *options.netlist, str(Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv")]
    print(f"scan shift: building the simulation of {options.top} with {len(chains)} chains", flush=True)
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in (out / "build.log").read_text().splitlines() if "%Error" in line]
        fail(f"the simulation did not build: {errors[:3]}; see {out / 'build.log'}")

    # Shift, from random register values
    print("scan shift: running", flush=True)
    log_path = out / "run.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(build / "scan_shift"), f"+chains={chains_file}", "+verilator+rand+reset+2",
                                    f"+verilator+seed+{options.seed}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        verdict = None
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan shift:", "PASS", "FAIL")) or (line.startswith("chain") and "wrong" in line):
                print(line, end="", flush=True)
            if line.startswith(("PASS scan shift", "FAIL scan shift")):
                verdict = line.split()[0]
        status = process.wait()
    if status != 0 or verdict != "PASS":
        if verdict is None:
            print(f"FAIL scan shift: the simulation ended with status {status} and no verdict; see {log_path}")
        sys.exit(1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
