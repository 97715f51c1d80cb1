#!/usr/bin/env python3

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SCAN_FLOP = "sg13g2_sdfrbp_1"
LOCKUP = "sg13g2_dllrq_1"
CHAIN_SPREAD = 0.10
SHIFT_HALF_PERIOD_NS = 20
CHECKED_BITS = 1024
EMERGE_BITS = 64
THREADS = 4

# Each level is driven in shift mode: test_mode selects ref_clk for the core domain and bypasses the reset
# synchronizers, and pll_bypass stays low as in the shift constraints.
LEVELS = {
    "ecf_band": {
        "netlist": "build/ecf_band/3_place.v",
        "clocks": ["core_clk", "ref_clk"],
        "resets": ["core_rst_n", "cfg_rst_n", "ref_rst_n"],
        "held": {"test_mode": 1, "scan_en": 1},
    },
    "ecf_top": {
        "netlist": "build/ecf_top/3_place.v",
        "band_netlist": "build/ecf_band/3_place.v",
        "clocks": ["ref_clk"],
        "resets": ["core_rst_n", "ref_rst_n"],
        "held": {"test_mode": 1, "scan_en": 1, "pll_bypass": 0},
    },
}


class CannotRun(Exception):
    pass


# NETLIST READING
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\(", re.M)


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise CannotRun(f"no netlist {path}")
        self.path = path
        self.text = text = path.read_text()
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise CannotRun(f"{path} defines {len(modules)} modules, expected one")
        self.module = modules[0]
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.ports[name] = (direction, width)
        self.instances = INSTANCE.findall(text)
        self.masters = {}
        for master, _ in self.instances:
            self.masters[master] = self.masters.get(master, 0) + 1

    # Nets on an instance's bus pin, bit 0 first. An escaped name ends at white space.
    def pin_nets(self, instance, pin, width):
        start = self.text.find(f" {instance} (")
        if start < 0:
            raise CannotRun(f"no instance {instance} in {self.path}")
        connection = re.compile(rf"\.{pin}\(\{{?((?:\\\S+\s|[^)])*?)\}}?\)")
        match = connection.search(self.text, start, self.text.find(");\n", start) + 2)
        if not match:
            raise CannotRun(f"{instance} has no {pin} connection in {self.path}")
        nets = [net.strip() for net in re.findall(r"\\\S+\s|[^,\s]+", match.group(1))]
        if len(nets) != width:
            raise CannotRun(f"{instance} {pin} has {len(nets)} nets, expected {width}")
        return [net + " " if net.startswith("\\") else net for net in reversed(nets)]

    def count(self, master):
        return self.masters.get(master, 0)

    def instances_of(self, master):
        return [name for cell, name in self.instances if cell == master]


# CELL MODELS
# The clock gates have a state table and no function in the Liberty, so read_liberty leaves them out. They
# and the lockup latch are written here as plain latches.
HAND_MODELS = """\
module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D;
  input GATE_N;
  input RESET_B;
  output reg Q;
  always_latch
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
endmodule
"""
HAND_MODELLED = ["sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_dllrq_1"]


# Generated sources are rewritten only when they change, so that Verilator can skip an unchanged model.
def write_if_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
    return path


def pdk_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", *parts)
    if not path.exists():
        raise CannotRun(f"no kit file {path}")
    return path


def macro_liberty(master):
    if master.startswith("RM_IHPSG13_"):
        return pdk_path("libs.ref", "sg13g2_sram", "lib", f"{master}_typ_1p20V_25C.lib")
    path = ROOT / "views" / master / f"{master}_typ.lib"
    if not path.is_file():
        raise CannotRun(f"no Liberty view for the macro {master}")
    return path


# A tool runs in a session of its own, so that a time-out also ends the compilers and make that it started.
def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as stream:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CannotRun(f"{command[0]} timed out after {timeout} s (log {log})")
    if code != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-15:])
        raise CannotRun(f"{command[0]} failed with exit code {code} (log {log}):\n{tail}")


def write_cell_models(work, timeout):
    liberty = pdk_path("libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    # opt merges the two state variables that the Liberty gives every flop.
    models = work / "liberty_cells.v"
    script = (f"read_liberty -ignore_miss_func {liberty}; delete {' '.join(HAND_MODELLED)}; "
              f"opt; opt_clean -purge; write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", script], work / "cells.log", timeout)
    return [write_if_changed(work / "cells.v", models.read_text()),
            write_if_changed(work / "hand_cells.v", HAND_MODELS)]


# Macros keep their pins and drive every output low: shift never reads them.
def write_macro_stubs(work, masters, timeout):
    if not masters:
        return []
    blackboxes = work / "macro_pins.v"
    reads = "; ".join(f"read_liberty -lib {macro_liberty(master)}" for master in sorted(masters))
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {blackboxes}"],
        work / "macros.log", timeout)
    stubs = []
    for module in re.findall(r"^module .*?^endmodule", blackboxes.read_text(), re.M | re.S):
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s+)?(\w+);", module, re.M)
        ties = "".join(f"  assign {name} = '0;\n" for name in outputs)
        stubs.append(module.replace("endmodule", ties + "endmodule"))
    return [write_if_changed(work / "macros.v", "\n".join(stubs) + "\n")]


# TESTBENCH
def write_bench(work, netlist, settings, probes, cycles):
    chains = netlist.ports["scan_in"][1]
    connections = []
    for name, (direction, _) in netlist.ports.items():
        if name in settings["clocks"]:
            value = "clock"
        elif name in settings["resets"]:
            value = "resets_n"
        elif name in settings["held"]:
            value = f"1'b{settings['held'][name]}"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    observed = ", ".join(list(reversed(probes)) + ["scan_out"])
    connections = ",\n".join(connections)
    bench = f"""\
`timescale 1ns / 1ps
module scan_bench;
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic resets_n = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [CYCLES];
  int trace;

  {netlist.module} dut (
{connections}
  );

  always #{SHIFT_HALF_PERIOD_NS} clock = ~clock;

  // Each line is sampled just before the next pattern bit is applied, one per rising edge.
  initial begin
    $readmemb("pattern.txt", pattern);
    trace = $fopen("trace.txt", "w");
    repeat (4) @(negedge clock);
    resets_n = 1'b1;
    repeat (4) @(negedge clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fwrite(trace, "%b\\n", {{{observed}}});
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""
    return write_if_changed(work / "scan_bench.sv", bench)


# Every warning stops the build but PINMISSING, which every unused Q_N gives. Verilator's data-flow pass is
# left out and the C++ is compiled at -O1 in more files, which with the cleaned cell models took the band's
# build from 90 s to about a minute. The simulation itself takes seconds.
def build_model(work, sources, timeout):
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_bench", "--Mdir", str(work / "obj"),
               "-j", str(THREADS), "--build-jobs", str(THREADS), "-Wno-PINMISSING", "--x-assign", "0",
               "--x-initial", "0", "-fno-dfg", "--output-split", "3000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"]
    command += [str(source) for source in sources]
    run(command, work / "verilator.log", timeout)
    return work / "obj" / "Vscan_bench"


# ANALYSIS
def streams(trace, width):
    lines = trace.read_text().split()
    if any(len(line) != width for line in lines):
        raise CannotRun(f"{trace} has lines of the wrong width")
    return ["".join(line[width - 1 - bit] for line in lines) for bit in range(width)]


# A chain's length is the cycle at which the head of its pattern first appears. Every bit that can have come
# out by the end of the run must then match.
def follow(stream, pattern):
    offset = stream.find(pattern[:EMERGE_BITS])
    if offset < 0:
        return None, None
    tail = stream[offset:]
    errors = [index for index, (seen, sent) in enumerate(zip(tail, pattern)) if seen != sent]
    return offset, errors


def spread(lengths):
    return (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) > 0 else float("inf")


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def verdict(passed):
    return "PASS" if passed else "FAIL"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed netlist, run from the "
                                                 "project's root.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", type=Path, help="default: the level's placed netlist")
    parser.add_argument("--band-netlist", type=Path, help="ecf_top only, default: the band's placed netlist")
    parser.add_argument("--out", type=Path, help="default: build/scan/LEVEL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        failed = check(args)
    except CannotRun as error:
        print(f"scan: {error}")
        print("SCAN FAIL")
        return 2
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


def check(args):
    start = time.monotonic()
    level = args.level
    settings = LEVELS[level]
    work = (args.out or ROOT / "build" / "scan" / level).absolute()
    work.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    netlist = Netlist((args.netlist or ROOT / settings["netlist"]).absolute())
    if netlist.module != level:
        raise CannotRun(f"{netlist.path} defines {netlist.module}, not {level}")
    for name in settings["clocks"] + settings["resets"] + list(settings["held"]) + ["scan_in", "scan_out"]:
        if name not in netlist.ports:
            raise CannotRun(f"{netlist.module} has no port {name}")
    netlists = [netlist]
    band = None
    band_instances = []
    if "band_netlist" in settings:
        band = Netlist((args.band_netlist or ROOT / settings["band_netlist"]).absolute())
        band_instances = netlist.instances_of(band.module)
        if not band_instances:
            raise CannotRun(f"{netlist.path} instantiates no {band.module}, the module that {band.path} defines")
        netlists.append(band)

    chains = netlist.ports["scan_in"][1]
    flops = netlist.count(SCAN_FLOP)
    lockups = netlist.count(LOCKUP)
    if band:
        flops += len(band_instances) * band.count(SCAN_FLOP)
        lockups += len(band_instances) * band.count(LOCKUP)
    print(f"scan: {level} from {shown(netlist.path)}"
          + (f", {len(band_instances)} instances of {band.module} from {shown(band.path)}" if band else ""))
    print(f"scan: chains {chains}, scan flops {flops}, lockup latches {lockups}")

    # MODELS
    macros = set()
    for source in netlists:
        macros |= {master for master in source.masters if not master.startswith("sg13g2_")}
    if band:
        macros.discard(band.module)
    sources = write_cell_models(work, args.timeout) + write_macro_stubs(work, macros, args.timeout)
    sources += [source.path for source in netlists]

    # PATTERN
    # A chain holds at most every scan flop of the level, so the run is long enough for the longest one.
    cycles = flops + CHECKED_BITS
    generator = random.Random(args.seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(chains)]
    with open(work / "pattern.txt", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(patterns[chain][cycle] for chain in reversed(range(chains))) + "\n")

    # At the top the nets on each band's scan pins are traced too.
    band_chains = band.ports["scan_in"][1] if band else 0
    probes = {}
    for instance in band_instances:
        for pin in ["scan_in", "scan_out"]:
            for j, net in enumerate(netlist.pin_nets(instance, pin, band_chains)):
                probes[(instance, pin, j)] = f"dut.{net}"
    bench = write_bench(work, netlist, settings, list(probes.values()), cycles)

    # BUILD AND RUN
    built = time.monotonic()
    binary = build_model(work, [bench] + sources, args.timeout)
    simulated = time.monotonic()
    (work / "trace.txt").unlink(missing_ok=True)
    run([str(binary)], work / "simulation.log", args.timeout, cwd=work)
    finished = time.monotonic()
    print(f"scan: model built in {simulated - built:.0f} s, {cycles} cycles simulated in "
          f"{finished - simulated:.0f} s")

    observed = streams(work / "trace.txt", chains + len(probes))
    if len(observed[0]) != cycles:
        raise CannotRun(f"the trace holds {len(observed[0])} of {cycles} cycles")
    outputs = observed[:chains]
    pins = dict(zip(probes, observed[chains:]))

    # CHAINS
    failed = False
    lengths = []
    used = {}
    for chain in range(chains):
        length, errors = follow(outputs[chain], patterns[chain])
        passed = length is not None and not errors
        if length is None:
            elsewhere = [(other, follow(outputs[other], patterns[chain])[0]) for other in range(chains)]
            elsewhere = [f"scan_out[{other}] after {cycle}" for other, cycle in elsewhere if cycle is not None]
            print(f"scan: chain {chain}: the pattern never reaches scan_out[{chain}]"
                  + (f", it leaves at {', '.join(elsewhere)}" if elsewhere else ""))
        elif errors:
            print(f"scan: chain {chain}: {len(errors)} of {cycles - length} bits differ, the first at pattern "
                  f"bit {errors[0]}")
        if band and length is not None:
            passed &= check_segment(level, chain, length, patterns[chain], pins, used)
        print(f"CHAIN {level} {chain} length {length if length is not None else 'none'} {verdict(passed)}")
        failed |= not passed
        if length is not None:
            lengths.append(length)

    # LENGTHS
    within = len(lengths) == chains and spread(lengths) <= CHAIN_SPREAD
    if len(lengths) == chains:
        print(f"LENGTHS {level} {min(lengths)} to {max(lengths)}, spread {100 * spread(lengths):.1f}% of at most "
              f"{100 * CHAIN_SPREAD:.0f}% {verdict(within)}")
    else:
        print(f"LENGTHS {level} {len(lengths)} of {chains} chains measured {verdict(within)}")
    counted = sum(lengths) == flops
    print(f"FLOPS {level} {sum(lengths)} on chains of {flops} {verdict(counted)}")
    failed |= not within or not counted
    if band:
        expected = {(instance, j) for instance in band_instances for j in range(band_chains)}
        once = set(used) == expected and all(count == 1 for count in used.values())
        print(f"BANDS {level} {len(used)} of {len(expected)} band chains, each behind one top segment "
              f"{verdict(once)}")
        failed |= not once

    print(f"scan: {time.monotonic() - start:.0f} s in all")
    return failed


# A chip chain is a top segment into one band's scan_in, then that band's chain out of its scan_out.
def check_segment(level, chain, length, pattern, pins, used):
    for (instance, pin, j), stream in pins.items():
        if pin != "scan_in":
            continue
        segment, errors = follow(stream, pattern)
        if segment is None:
            continue
        through, _ = follow(pins[(instance, "scan_out", j)], pattern)
        band_length = None if through is None else through - segment
        used[(instance, j)] = used.get((instance, j), 0) + 1
        adds_up = not errors and band_length is not None and segment + band_length == length
        print(f"SEGMENT {level} {chain} length {segment} into {instance} scan_in[{j}], band chain "
              f"{band_length if band_length is not None else 'none'} {verdict(adds_up)}")
        return adds_up
    print(f"scan: chain {chain}: the pattern reaches no band's scan_in")
    return False


if __name__ == "__main__":
    sys.exit(main())
