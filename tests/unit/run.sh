#!/bin/bash
# Unit benches of the covariance accumulator, the window unit and the ring node.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/units
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out/models
cat > $out/models/sg13g2_slgcp_1.v <<'MODEL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL"
models="$out/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
passed=0
failed=0

run() {
  local name=$1
  shift
  if "$@" > $out/$name.log 2>&1 && tail -n 5 $out/$name.log | grep -q "UNIT PASS"; then
    passed=$((passed + 1))
    echo "pass $name: $(grep -v UNIT $out/$name.log | grep -v '^- ' | tail -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log)"
  fi
}

# WINDOW UNIT
python3 tests/unit/window_cases.py sums $out/cases_sums --lines 160 --seed 7
verilator $flags --Mdir $out/tb_window --top-module tb_window tests/unit/tb_window.sv rtl/ecf_window.sv \
  rtl/ecf_sram_64x64.sv rtl/ecf_clock_gate.sv $models > $out/tb_window.build.log 2>&1
for seed in 1 2 3; do
  run window_seed$seed $out/tb_window/Vtb_window +cases=$out/cases_sums +seed=$seed
done

# COVARIANCE ACCUMULATOR AND WINDOW UNIT
python3 tests/unit/window_cases.py pixels $out/cases_pixels --lines 24 --seed 5
for cpp in 8 9 10; do
  verilator $flags --Mdir $out/tb_cov_window_$cpp --top-module tb_cov_window -GCYCLES_PER_PIXEL=$cpp \
    tests/unit/tb_cov_window.sv rtl/ecf_cov_accum.sv rtl/ecf_window.sv rtl/ecf_sram_64x64.sv rtl/ecf_clock_gate.sv \
    $models > $out/tb_cov_window_$cpp.build.log 2>&1
  run cov_window_cpp$cpp $out/tb_cov_window_$cpp/Vtb_cov_window +cases=$out/cases_pixels +seed=$cpp
done

# RING NODE
# Func runs the core clock at 115 MHz on its own phase, bypass at the ring clock with a small skew. The
# jitter build takes each synchronizer's input one cycle late at random.
for sync in rtl tests/unit; do
  sync_file=rtl/ecf_sync.sv
  name=ring_node
  if [ $sync = tests/unit ]; then
    sync_file=tests/unit/ecf_sync_jitter.sv
    name=ring_node_jitter
  fi
  verilator $flags --x-assign unique --x-initial unique --Mdir $out/tb_$name --top-module tb_ring_node \
    tests/unit/tb_ring_node.sv rtl/ecf_ring_node.sv rtl/ecf_reset_sync.sv $sync_file > $out/tb_$name.build.log 2>&1
  for seed in 1 2; do
    run ${name}_func_seed$seed $out/tb_$name/Vtb_ring_node +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      +core_period=8.695 +core_offset=$seed.37
    run ${name}_bypass_seed$seed $out/tb_$name/Vtb_ring_node +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      +core_period=40 +core_offset=0.$seed
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
