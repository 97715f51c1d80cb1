#!/bin/bash
# Unit bench of the eigen solver: RTL against the reference model, bit for bit.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/solver/unit
mkdir -p $out/models
cases=${CASES:-400}

cat > $out/models/sg13g2_slgcp_1.v <<'MODEL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# CASES
PYTHONPATH=model python3 - $out/cases.hex $cases <<'PY'
import sys
import numpy as np
from ecf_model.solver import solve, pack_beats, OFF_DIAGONAL

path, count = sys.argv[1], int(sys.argv[2])
rng = np.random.default_rng(11)


def link(matrix):
    words = [int(np.floor(matrix[i, i].real)) for i in range(4)]
    for p, q in OFF_DIAGONAL:
        words += [int(np.floor(matrix[p, q].real)), int(np.floor(matrix[p, q].imag))]
    return [max(-2**31, min(2**31 - 1, word)) for word in words]


def scaled(matrix, top):
    return matrix / np.max(np.abs(np.diag(matrix))) * top


full = 2**31 - 1
corner = []
corner.append([0] * 16)
for phase in (0.0, 30.0):
    u = np.array([1, 1, 0.8, 0.8]) * np.exp(1j * np.radians(phase) * np.arange(4))
    corner.append(link(scaled(np.outer(u, u.conj()), full)))
corner.append(link(np.eye(4) * full))
corner.append(link(np.eye(4) * 1000))
corner.append(link(np.diag([3.0, 7.0, 7.0, 1.0]) * 1e8))
corner.append(link(np.diag([5.0, 5.0, 2.0, 2.0]) * 1e6))
corner.append([1, 0, 0, 0] + [0] * 12)
corner.append([3, 2, 1, 1] + [1, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1])
u = rng.normal(size=4) + 1j * rng.normal(size=4)
corner.append(link(scaled(np.outer(u, u.conj()), 100)))
corner.append([-5, -7, -1, -2] + [3] * 12)
corner.append([full] * 4 + [full, -full] * 6)
corner.append([int(value) for value in rng.integers(-2**31, 2**31, 16)])

lines = []
for words in corner:
    lines.append(words)
while len(lines) < count:
    rank = int(rng.integers(1, 5))
    x = rng.normal(size=(4, rank)) + 1j * rng.normal(size=(4, rank))
    x = x * rng.uniform(0.001, 1.0, size=rank)
    top = full * 10.0 ** rng.uniform(-9, 0)
    lines.append(link(scaled(x @ x.conj().T, top)))

with open(path, "w") as handle:
    for words in lines:
        beats = pack_beats(solve(words))
        handle.write(" ".join(f"{word & 0xFFFFFFFF:08x}" for word in words + beats) + "\n")
print(f"{len(lines)} cases written to {path}")
PY

# BUILD
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"
verilator $flags --Mdir $out/obj --top-module ecf_solver_tb tests/unit/ecf_solver_tb.sv \
  rtl/ecf_solver.sv rtl/ecf_solver_intake.sv rtl/ecf_solver_pipeline.sv rtl/ecf_solver_stage.sv \
  rtl/ecf_solver_shift.sv rtl/ecf_solver_adder.sv rtl/ecf_clock_gate.sv $out/models/sg13g2_slgcp_1.v > $out/build.log 2>&1

# RUNS
status=0
$out/obj/Vecf_solver_tb +cases=$out/cases.hex +seed=1 > $out/run_plain.log 2>&1 || true
grep -q "UNIT PASS" $out/run_plain.log && echo "pass plain: $(grep '^- ' $out/run_plain.log | head -1)" \
  || { echo "FAIL plain (see $out/run_plain.log)"; status=1; }
$out/obj/Vecf_solver_tb +cases=$out/cases.hex +seed=2 +pause=30 > $out/run_pause.log 2>&1 || true
grep -q "UNIT PASS" $out/run_pause.log && echo "pass pauses: $(grep '^- ' $out/run_pause.log | head -1)" \
  || { echo "FAIL pauses (see $out/run_pause.log)"; status=1; }

# The bench must reject a wrong expectation.
$out/obj/Vecf_solver_tb +cases=$out/cases.hex +seed=3 +corrupt=5 > $out/run_corrupt.log 2>&1 || true
if grep -q "UNIT FAIL" $out/run_corrupt.log && grep -q "mismatch band" $out/run_corrupt.log; then
  echo "pass corrupt: the bench reports the corrupted case"
else
  echo "FAIL corrupt: a corrupted expectation went unnoticed"
  status=1
fi
exit $status
