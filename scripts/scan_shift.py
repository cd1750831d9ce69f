#!/usr/bin/env python3
"""Shift flush patterns through every scan chain of a gate-level netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan_shift_tb.sv"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
KINDS = {"flop", "lockup"}
DOMAINS = {"clk_core", "clk_cfg"}
TIMINGS = {"early", "late"}


class ShiftError(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if (len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit()
                    or fields[3] not in KINDS or fields[4] not in DOMAINS or fields[5] not in TIMINGS):
                raise ShiftError(f"{path} line {number} not understood: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            elements = chains.setdefault(chain, [])
            if position != len(elements):
                raise ShiftError(f"{path} line {number}: chain {chain} position {position}, expected {len(elements)}")
            elements.append((fields[2], fields[3]))
    if not chains:
        raise ShiftError(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise ShiftError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    lengths = [sum(kind == "flop" for _, kind in chains[index]) for index in range(len(chains))]
    if min(lengths) == 0:
        raise ShiftError(f"{path}: chain {lengths.index(0)} has no register")
    return lengths


def port_width(netlist, name):
    pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?" + name + r"\s*;", re.M)
    with open(netlist) as text:
        match = pattern.search(text.read())
    if not match:
        raise ShiftError(f"{netlist} declares no port {name}")
    return 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1


def write_sram_stub(model, path):
    """Same ports and parameters as the kit's model, outputs at 0."""
    text = re.sub(r"`ifdef USE_POWER_PINS.*?`endif", "", Path(model).read_text(), flags=re.S)
    header = re.search(r"\bmodule\s+" + SRAM + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ShiftError(f"no module {SRAM} in {model}")
    ports = re.findall(r"\w+", re.sub(r"//[^\n]*", "", header.group(1)))
    body = text[header.end():]
    parameters = re.findall(r"^\s*(parameter\s+\w+\s*=[^;]*;)", body, re.M)
    declarations = re.findall(r"^\s*((input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;)", body, re.M)
    declared = {name for _, _, _, name in declarations}
    if not ports or declared != set(ports):
        raise ShiftError(f"ports of {SRAM} in {model} not understood")
    lines = [f"module {SRAM} ({', '.join(ports)});"]
    lines += [f"  {parameter}" for parameter in parameters]
    lines += [f"  {declaration}" for declaration, _, _, _ in declarations]
    lines += [f"  assign {name} = '0;" for _, way, _, name in declarations if way == "output"]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def flush_streams(lengths, seed):
    """Per chain: four periods of 0011, then a random run longer than the longest chain."""
    steady = [0, 0, 1, 1] * 4
    generator = random.Random(seed)
    return [steady + [generator.getrandbits(1) for _ in range(max(lengths) + 16)] for _ in lengths]


def run(command, log, limit):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise ShiftError(f"{command[0]} took longer than {limit} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise ShiftError(f"{command[0]} exited with status {result.returncode}, see {log}:\n" + "\n".join(tail))


def traced_source(observed, streams, cycles):
    """The scan_in stream and delay that an output follows, if any."""
    for delay in range(1, cycles - 32):
        span = range(delay, min(cycles, delay + len(streams[0])))
        for source, stream in enumerate(streams):
            if all(observed[cycle] == str(stream[cycle - delay]) for cycle in span):
                return source, delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level netlist of bpd")
    parser.add_argument("--chains", required=True, help="chain listing from the stitch stage")
    parser.add_argument("--work", required=True, help="folder for the simulation files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="limit for each simulator step, s")
    arguments = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = pdk / "sky130_fd_sc_hd" / "verilog"
    sram_model = pdk / "sky130_sram_macros" / "verilog" / f"{SRAM}.v"
    for path in (arguments.netlist, arguments.chains, TESTBENCH, cells / "primitives.v",
                 cells / "sky130_fd_sc_hd.v", sram_model):
        if not Path(path).is_file():
            raise ShiftError(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise ShiftError(f"{tool} not found")

    lengths = read_chains(arguments.chains)
    width = port_width(arguments.netlist, "scan_in")
    if width != len(lengths) or port_width(arguments.netlist, "scan_out") != width:
        raise ShiftError(f"{len(lengths)} chains listed, the netlist has {width} scan_in ports")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in ("sram_stub.v", "stimulus.mem", "scan_shift.vvp", "build.log", "run.log"):
        (work / name).unlink(missing_ok=True)

    # stimulus, one line per cycle, chain 0 in the last column
    streams = flush_streams(lengths, arguments.seed)
    cycles = len(streams[0]) + max(lengths)
    with open(work / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            bits = [stream[cycle] if cycle < len(stream) else 0 for stream in streams]
            stimulus.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    write_sram_stub(sram_model, work / "sram_stub.v")

    # build and run
    # UNIT_DELAY puts 1 ns on each register and latch, so that a shift
    # never races the clock in a netlist whose buffers have no delay
    start = time.time()
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
         "-o", str(work / "scan_shift.vvp"), str(TESTBENCH), str(arguments.netlist),
         str(work / "sram_stub.v"), str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v")],
        work / "build.log", arguments.timeout)
    built = time.time()
    run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+stimulus={work / 'stimulus.mem'}", f"+cycles={cycles}"],
        work / "run.log", arguments.timeout)
    print(f"scan_shift: build {built - start:.0f} s, simulation {time.time() - built:.0f} s, {cycles} cycles")

    # scan_out per cycle
    observed = [None] * cycles
    done = False
    with open(work / "run.log") as log:
        for line in log:
            fields = line.split()
            if not fields or not fields[0].startswith("SHIFT"):
                continue
            if fields[0] == "SHIFT" and len(fields) == 3 and fields[1] == "DONE":
                done = fields[2] == str(cycles)
            elif fields[0] == "SHIFT" and len(fields) == 3 and fields[1].isdigit() and len(fields[2]) == width:
                observed[int(fields[1])] = fields[2][::-1]
            else:
                raise ShiftError(f"simulator: {line.strip()}")
    if not done or None in observed:
        raise ShiftError(f"simulation ended early, see {work / 'run.log'}")

    # each bit must leave exactly one chain length after it entered
    failures = 0
    for chain, (length, stream) in enumerate(zip(lengths, streams)):
        bits = [observed[cycle][chain] for cycle in range(cycles)]
        compared = 0
        problem = None
        for cycle in range(length, length + len(stream)):
            expected = str(stream[cycle - length])
            if bits[cycle] not in "01":
                problem = f"scan_out[{chain}] is {bits[cycle]} at cycle {cycle}"
                break
            if bits[cycle] != expected:
                problem = f"scan_out[{chain}] is {bits[cycle]} at cycle {cycle}, expected {expected}"
                break
            compared += 1
        if problem is None:
            print(f"chain {chain}: length {length}, {compared} bits compared, pass")
            continue
        failures += 1
        found = traced_source(bits, streams, cycles)
        if found is None:
            hint = "the output follows no scan input"
        elif found[0] == chain:
            hint = f"the output follows a chain of {found[1]} registers"
        else:
            hint = f"the output follows scan_in[{found[0]}] through {found[1]} registers"
        print(f"chain {chain}: length {length} in the listing, FAIL: {problem}; {hint}")
    if failures:
        raise ShiftError(f"{failures} of {len(lengths)} chains failed")
    print(f"scan_shift: {len(lengths)} chains pass, {sum(len(stream) for stream in streams)} bits compared")


if __name__ == "__main__":
    try:
        main()
    except (ShiftError, OSError) as problem:
        print(f"scan_shift: {problem}", file=sys.stderr)
        sys.exit(1)
