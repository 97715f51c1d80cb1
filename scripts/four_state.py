#!/usr/bin/env python3
"""Four-state simulation of ecf_top in Icarus: no control output is unknown after reset.

Run from the project's root: python3 scripts/four_state.py [--design FILE ...] [--out DIR] [--cycles N]
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = ["rtl/*.sv"]
PLL_SHELL = "ecf_pll.sv"
PLL_MODEL = "views/ecf_pll/ecf_pll_model.sv"
KIT = Path(os.environ.get("PDK_ROOT", "$PDK_ROOT")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog" / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
MODES = {"func": 0, "bypass": 1}
COMPILE_SECONDS = 600

# OUTPUTS
# Every control output must be known in every cycle. A data output may be unknown while its valid is low.
CONTROL = ([f"samp{lane}_ready" for lane in range(4)] + [f"flow{lane}_valid" for lane in range(4)]
           + ["ring_out_valid", "core_rst_out_n", "core_clk_out", "scan_out"])
DATA = [(f"flow{lane}_data", f"flow{lane}_valid") for lane in range(4)] + [("ring_out_data", "ring_out_valid")]

# Icarus 13 declares an implicit net for a genvar of a for header when the genvar first appears in a port
# expression (rtl/ecf_solver.sv, rtl/ecf_solver_intake.sv), and then rejects its use as a constant. The
# design is therefore read under default_nettype none, which stops the implicit declaration.
PRELUDE = "`timescale 1ns/1ps\n`default_nettype none\n"
POSTLUDE = "`default_nettype wire\n"

BENCH = """\
`timescale 1ns/1ps
module four_state_tb;

  localparam realtime REF_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_LIMIT = 1000;

  int cycles = 200;
  int bypass = 0;
  bit checking = 1'b0;
  bit failed = 1'b0;
  int samples = 0;
  realtime release_time;

  // INPUTS
  logic ref_clk = 1'b0;
  logic ref_rst_n;
  logic core_rst_n;
  logic pll_bypass;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
@INPUTS@
  // OUTPUTS
  wire core_clk_out;
  wire core_rst_out_n;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;
@OUTPUTS@
  ecf_top dut (
@CONNECTIONS@
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ref_clk        (ref_clk),
    .core_clk_out   (core_clk_out),
    .ref_rst_n      (ref_rst_n),
    .core_rst_n     (core_rst_n),
    .core_rst_out_n (core_rst_out_n),
    .pll_bypass     (pll_bypass),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;

  // CHECKS
  function automatic void expect_known(bit known, string name, string value);
    if (checking && !known && !failed) begin
      failed = 1'b1;
      $display("UNKNOWN %s = %s at %0.3f ns", name, value, $realtime);
    end
  endfunction

  function automatic void check_outputs();
    samples += checking;
@CHECKS@
  endfunction

  always @(negedge ref_clk) check_outputs();
  always @(negedge core_clk_out) check_outputs();
  always @(core_clk_out) expect_known(!$isunknown(core_clk_out), "core_clk_out", $sformatf("%b", core_clk_out));

  // RESET AND RUN
  // The resets start unknown and fall at 1 ns, so that every asynchronous reset sees an edge.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("bypass=%d", bypass));
    #1.0;
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    pll_bypass = bypass[0];
    #(RESET_CYCLES * REF_PERIOD);
    ref_rst_n = 1'b1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("RESET released at %0.3f ns after %0d ref_clk cycles, pll_bypass %b", $realtime, RESET_CYCLES, pll_bypass);

    fork
      wait (core_rst_out_n === 1'b1);
      repeat (RELEASE_LIMIT) @(posedge ref_clk);
    join_any
    disable fork;
    if (core_rst_out_n !== 1'b1) begin
      $display("TIMEOUT core_rst_out_n is %b %0d ref_clk cycles after the reset release", core_rst_out_n, RELEASE_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
    release_time = $realtime;
    $display("CORE released at %0.3f ns", release_time);

    repeat (cycles) @(posedge core_clk_out);
    @(negedge core_clk_out);
    $display("CHECKED %0d core cycles, %0.3f to %0.3f ns, %0d samples since the reset release", cycles, release_time, $realtime, samples);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  always @(posedge failed) begin
    $display("BENCH FAIL");
    $finish;
  end

endmodule
"""


def bench_text():
    inputs, outputs, connections, checks = [], [], [], []
    for lane in range(4):
        inputs += [f"  logic samp{lane}_valid = 1'b0;", f"  logic [31:0] samp{lane}_data = 32'h0;",
                   f"  logic flow{lane}_ready = 1'b1;"]
        outputs += [f"  wire samp{lane}_ready;", f"  wire flow{lane}_valid;", f"  wire [15:0] flow{lane}_data;"]
        connections += [f"    .{port:<14} ({port})," for port in
                        (f"samp{lane}_valid", f"samp{lane}_data", f"samp{lane}_ready",
                         f"flow{lane}_valid", f"flow{lane}_data", f"flow{lane}_ready")]
    for name in CONTROL:
        checks.append(f'    expect_known(!$isunknown({name}), "{name}", $sformatf("%b", {name}));')
    for name, valid in DATA:
        checks.append(f'    expect_known({valid} !== 1\'b1 || !$isunknown({name}), "{name}", $sformatf("%b", {name}));')
    text = BENCH
    for key, lines in (("INPUTS", inputs), ("OUTPUTS", outputs), ("CONNECTIONS", connections), ("CHECKS", checks)):
        text = text.replace(f"@{key}@", "\n".join(lines) + ("\n" if key in ("INPUTS", "OUTPUTS") else ""))
    return text


def design_files(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise RuntimeError(f"no file matches {pattern}")
        # The synthesis shell of the PLL gives way to its behavioural model.
        files += [path for path in found if Path(path).name != PLL_SHELL]
    return files


def compile_bench(design, out):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not installed")
    for path in [PLL_MODEL, *SRAM_MODELS, *CELL_MODELS]:
        if not Path(path).is_file():
            raise RuntimeError(f"{path} does not exist")
    out.mkdir(parents=True, exist_ok=True)
    (out / "prelude.v").write_text(PRELUDE)
    (out / "postlude.v").write_text(POSTLUDE)
    (out / "four_state_tb.sv").write_text(bench_text())

    files = [out / "prelude.v", *design, out / "postlude.v", PLL_MODEL, *SRAM_MODELS, *CELL_MODELS,
             out / "four_state_tb.sv"]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(out / "four_state.vvp")]
    command += [str(path) for path in files]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, stdin=subprocess.DEVNULL, capture_output=True, text=True,
                                timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"iverilog ran past {COMPILE_SECONDS} s")
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise RuntimeError(f"iverilog exit {result.returncode}: " + "; ".join(errors[:5] or ["see " + str(out / "compile.log")]))
    version = subprocess.run(["iverilog", "-V"], stdin=subprocess.DEVNULL, capture_output=True, text=True)
    return (version.stdout + version.stderr).splitlines()[0]


def run_mode(out, mode, cycles, seconds):
    log = out / f"{mode}.log"
    command = ["vvp", "-n", str(out / "four_state.vvp"), f"+bypass={MODES[mode]}", f"+cycles={cycles}"]
    try:
        result = subprocess.run(command, stdin=subprocess.DEVNULL, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return False, f"vvp ran past {seconds} s"
    text = result.stdout + result.stderr
    log.write_text(text)
    unknown = re.search(r"^UNKNOWN (.*)$", text, re.M)
    if unknown:
        return False, unknown[1]
    timeout = re.search(r"^TIMEOUT (.*)$", text, re.M)
    if timeout:
        return False, timeout[1]
    if result.returncode != 0 or "BENCH PASS" not in text:
        return False, f"vvp exit {result.returncode} without BENCH PASS, see {log}"
    release = re.search(r"^CORE released at (\S+) ns", text, re.M)
    samples = re.search(r"(\d+) samples", text)
    return True, (f"{cycles} core cycles from the core release at {release[1]} ns, {samples[1]} samples, "
                  "no unknown control output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs="+", default=DESIGN, help="design files or patterns (default rtl/*.sv)")
    parser.add_argument("--out", default="build/four_state", help="build folder")
    parser.add_argument("--cycles", type=int, default=200, help="core cycles checked after the core release")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    args = parser.parse_args()
    out = Path(args.out)

    try:
        design = design_files(args.design)
        version = compile_bench(design, out)
    except RuntimeError as error:
        print(f"compile   FAIL  {error}")
        print(f"FOUR-STATE FAIL compile: {error}")
        return 1
    print(f"compile   PASS  {len(design)} design files with the PLL, SRAM and cell models, {version}")

    with ThreadPoolExecutor(max_workers=len(MODES)) as pool:
        results = {mode: pool.submit(run_mode, out, mode, args.cycles, args.timeout) for mode in MODES}
    failures = []
    for mode, future in results.items():
        passed, text = future.result()
        print(f"{mode:<9} {'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            failures.append(f"{mode}: {text}")

    print("FOUR-STATE PASS" if not failures else f"FOUR-STATE FAIL {failures[0]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
