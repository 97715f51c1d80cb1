import filecmp
import functools
import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import gen_cases
from ecf_model import band, stimulus
from ecf_model.band import (LineSum, band_flow, band_run, effective_lines, effective_rank, effective_shift,
                            flow_word, line_block, line_sums, pack_beat, pixel_products, project, round_shift,
                            saturate, split_beat, window_block)

MODEL = Path(__file__).resolve().parent.parent
REPOSITORY = MODEL.parent
LOW = -32768
HIGH = 32767


def lane_of(lines, pixel):
    """Beats of a lane whose pixel p of line n is pixel(n, p), four (I, Q) pairs."""
    return [pack_beat(i, q) for n in range(lines) for p in range(band.PIXELS) for i, q in pixel(n, p)]


def zero_solve(cov):
    return ((0, 0),) * 4, ((0, 0),) * 4


class RecordingSolve:
    def __init__(self):
        self.windows = []

    def __call__(self, cov):
        self.windows.append(list(cov))
        return zero_solve(cov)


def hermitian(cov):
    a = np.zeros((4, 4), complex)
    for p in range(4):
        a[p, p] = cov[p]
    for k, (p, q) in enumerate(band.PAIRS):
        a[p, q] = cov[4 + 2 * k] + 1j * cov[5 + 2 * k]
        a[q, p] = np.conj(a[p, q])
    return a


def q15(value):
    return min(max(math.floor(value * 32768 + 0.5), LOW), HIGH)


@functools.lru_cache(maxsize=None)
def cases():
    return {name: (lines, rank, flow_shift, lanes) for name, lines, rank, flow_shift, lanes in gen_cases.cases()}


# BEATS AND FIELDS

def test_beat_fields():
    assert split_beat(0x8000_7FFF) == (LOW, HIGH)
    assert split_beat(0xFFFF_0001) == (-1, 1)
    assert pack_beat(-2, 3) == 0xFFFE_0003
    assert all(split_beat(pack_beat(i, q)) == (i, q) for i in (LOW, -1, 0, HIGH) for q in (LOW, 5, HIGH))


def test_configuration_fields():
    assert [effective_lines(n) for n in (0, 1, 4, 5, 6, 4095, 0x1006)] == [5, 5, 5, 5, 6, 4095, 6]
    assert [effective_rank(r) for r in (0, 1, 2, 3, 5)] == [2, 1, 2, 2, 1]
    assert [effective_shift(s) for s in (0, 12, 31, 32, 44)] == [0, 12, 31, 0, 12]


def test_rounding_and_saturation():
    assert [round_shift(v, 15) for v in (16383, 16384, -16384, -16385, 49151, -49152)] == [0, 1, 0, -1, 1, -1]
    assert round_shift(-3, 1) == -1
    assert saturate(1 << 19, 20) == (1 << 19) - 1
    assert saturate(-(1 << 19) - 1, 20) == -(1 << 19)
    assert saturate(-(1 << 17), 18) == -(1 << 17)
    assert saturate(1 << 17, 18) == (1 << 17) - 1


# COVARIANCE

def test_pixel_products_by_hand():
    x = ((3, -2), (1, 4), (-5, 0), (0, 7))
    assert pixel_products(x) == [13, 17, 25, 49,
                                 -5, -14, -15, 10, -14, -21,
                                 -5, -20, 28, -7,
                                 0, 35]


def test_pixel_products_are_x_xh():
    source = stimulus.Source(7)
    for _ in range(50):
        x = tuple((source.index(65536) - 32768, source.index(65536) - 32768) for _ in range(4))
        z = np.array([complex(i, q) for i, q in x])
        outer = np.outer(z, z.conj())
        products = pixel_products(x)
        assert products[:4] == [int(outer[p, p].real) for p in range(4)]
        for k, (p, q) in enumerate(band.PAIRS):
            assert products[4 + 2 * k] == int(outer[p, q].real)
            assert products[5 + 2 * k] == int(outer[p, q].imag)


def test_pixel_products_extremes():
    assert pixel_products(((LOW, LOW),) * 4) == [1 << 31] * 4 + [1 << 31, 0] * 6
    products = pixel_products(((LOW, LOW), (LOW, HIGH), (HIGH, LOW), (HIGH, HIGH)))
    assert products[5] == (1 << 31) - (1 << 15)          # Im r01, largest
    assert products[15] == -HIGH * (HIGH - LOW)           # Im r23
    assert min(pixel_products(((LOW, LOW), (HIGH, HIGH), (0, 0), (0, 0)))) == -(1 << 31) + (1 << 16)


def test_line_sums_are_exact():
    pixels = [((LOW, LOW),) * 4] * 256
    assert line_sums(pixels) == [1 << 39] * 4 + [1 << 39, 0] * 6
    pixels = [((p - 128, 3 * p), (p, -p), (1, 0), (0, 1)) for p in range(256)]
    expected = [sum(column) for column in zip(*(pixel_products(x) for x in pixels))]
    assert line_sums(pixels) == expected


# BLOCK FLOATING POINT

def test_line_block_exponent_zero():
    sums = [(1 << 31) - 1, -(1 << 31)] + [0] * 14
    assert line_block(sums) == LineSum(tuple(sums), 0)


def test_line_block_first_shift():
    assert line_block([1 << 31] + [0] * 15) == LineSum((1 << 30,) + (0,) * 15, 1)
    block = line_block([-(1 << 31) - 1, -3, 3] + [0] * 13)
    assert block.exponent == 1
    assert block.mantissas[:3] == (-(1 << 30) - 1, -2, 1)


def test_line_block_maximum_exponent():
    block = line_block([(1 << 41) - 1, -(1 << 41), -1, 1023] + [0] * 12)
    assert block.exponent == 10
    assert block.mantissas[:4] == ((1 << 31) - 1, -(1 << 31), -1, 0)
    assert line_block([(1 << 40)] + [0] * 15).exponent == 10
    assert line_block([(1 << 40) - 1] + [0] * 15).exponent == 9


def test_line_block_largest_from_samples():
    block = line_block(line_sums([((LOW, LOW),) * 4] * 256))
    assert block.exponent == 9
    assert block.mantissas == (1 << 30,) * 4 + (1 << 30, 0) * 6
    block = line_block(line_sums([((LOW, LOW), (HIGH, HIGH), (0, 0), (0, 0))] * 256))
    assert block.exponent == 9
    assert block.mantissas[:2] == (1 << 30, (256 * 2 * HIGH * HIGH) >> 9)
    assert block.mantissas[4] == -(1 << 30) + (1 << 15)
    block = line_block(line_sums([((-HIGH, -HIGH), (HIGH, HIGH), (0, 0), (0, 0))] * 256))
    assert block.exponent == 8
    assert block.mantissas[4] == -(1 << 31) + (1 << 17) - 2


def line(first, exponent):
    return LineSum((first,) + (0,) * 15, exponent)


def test_window_alignment_by_hand():
    lines = [line(5, 0), line(7, 2), line(-3, 1), line(1, 2), line(-1, 0)]
    window = window_block(lines)
    assert window.exponent == 2
    assert window.shift == 0
    assert window.mantissas[0] == 1 + 7 - 2 + 1 - 1


def test_window_shift_edges():
    largest = (1 << 31) - 1
    assert window_block([line(largest, 0)] + [line(0, 0)] * 4).shift == 0
    assert window_block([line(largest, 0), line(1, 0)] + [line(0, 0)] * 3).shift == 1
    assert window_block([line(-(1 << 31), 0)] + [line(0, 0)] * 4).shift == 0
    assert window_block([line(-(1 << 31), 0), line(-1, 0)] + [line(0, 0)] * 3).shift == 1
    window = window_block([line(largest, 3)] * 5)
    assert (window.exponent, window.shift, window.mantissas[0]) == (3, 3, (5 * largest) >> 3)
    window = window_block([line(-(1 << 31), 0)] * 5)
    assert (window.shift, window.mantissas[0]) == (3, -(5 << 28))


# PROJECTION

def test_projection_rank1_by_hand():
    v1 = ((0, 16384), (16384, 0), (0, 0), (0, 0))
    x = ((10, 20), (30, -40), (5, 6), (-7, 8))
    result = project(x, (v1,))
    assert result.coefficients == ((25, -25),)
    assert result.residual == ((-3, 7), (17, -28), (5, 6), (-7, 8))
    assert result.power == 1305
    assert [flow_word(result.power, s) for s in (0, 3, 11)] == [1305, 163, 0]


def test_projection_rank2_by_hand():
    v1 = ((0, 16384), (16384, 0), (0, 0), (0, 0))
    v2 = ((0, 0), (0, 0), (16384, 0), (16384, 0))
    x = ((10, 20), (30, -40), (5, 6), (-7, 8))
    result = project(x, (v1, v2))
    assert result.coefficients == ((25, -25), (-1, 7))
    assert result.residual == ((-3, 7), (17, -28), (5, 2), (-7, 4))
    assert result.power == 1225


def test_projection_rounds_half_up():
    v1 = ((HIGH, 0), (0, 0), (0, 0), (0, 0))
    result = project(((1, -1), (0, 0), (0, 0), (0, 0)), (v1,))
    assert result.coefficients == ((1, -1),)
    assert result.residual[0] == (0, 0)
    half = ((16384, 0), (0, 0), (0, 0), (0, 0))
    result = project(((1, -1), (0, 0), (0, 0), (0, 0)), (half,))
    assert result.coefficients == ((1, 0),)
    assert result.residual[0] == (0, -1)


def test_coefficient_bound_without_saturation():
    v = ((LOW, LOW),) * 4
    result = project(((LOW, LOW),) * 4, (v,))
    assert result.coefficient_peak == 1 << 18
    assert result.coefficients == ((1 << 18, 0),)


def test_residual_saturates():
    v = ((LOW, 0),) * 4
    result = project(((LOW, 0),) * 4, (v, v))
    assert result.coefficients == ((1 << 17, 0), (1 << 17, 0))
    assert result.residual_peak == -LOW * 7
    assert result.residual == (((1 << 17) - 1, 0),) * 4
    assert result.power == 4 * ((1 << 17) - 1) ** 2
    result = project(((HIGH, 0),) * 4, (v, v))
    assert result.residual == ((-(1 << 17), 0),) * 4


def test_flow_word_limit():
    assert flow_word(65535 << 3, 3) == 65535
    assert flow_word((65536 << 3) - 1, 3) == 65535
    assert flow_word(65536 << 3, 3) == 65535
    assert flow_word(65536, 0) == 65535
    assert flow_word(1 << 37, 0) == 65535
    assert flow_word(1 << 37, 31) == 64
    assert flow_word(0, 0) == 0


# FRAMES AND WINDOWS

def signature_lane(lines):
    """B-scan 0 of every pixel of line n is n + 1, so that a line's d_0 sum is 256 (n + 1)^2."""
    return lane_of(lines, lambda n, p: ((n + 1, 0), (0, 0), (0, 0), (0, 0)))


def test_window_alignment():
    solve = RecordingSolve()
    run = band_run(signature_lane(12), 6, 2, 0, solve)
    assert [window.center for window in run.windows] == [2, 3, 8, 9]
    for window, cov in zip(run.windows, solve.windows):
        lines = range(window.center - 2, window.center + 3)
        assert cov == [256 * sum((n + 1) ** 2 for n in lines)] + [0] * 15
        assert (window.window.exponent, window.window.shift) == (0, 0)
    assert run.flow == [9] * 256 + [16] * 256 + [81] * 256 + [100] * 256


def test_window_alignment_across_exponents():
    def pixel(n, p):
        first = (LOW if n == 3 else n + 1, 0)
        second = (0, 1) if p == 0 else (0, 0)
        return (first, second, (0, 0), (0, 0))

    solve = RecordingSolve()
    run = band_run(lane_of(5, pixel), 5, 2, 0, solve)
    assert run.line_exponents == [0, 0, 0, 8, 0]
    cov = solve.windows[0]
    assert cov[0] == (1 << 30) + 1 + 4 + 9 + 25
    assert cov[1] == 0
    assert cov[5] == 128 - 4  # negative mantissas round toward minus infinity


def test_frames_lines5():
    solve = RecordingSolve()
    run = band_run(signature_lane(15), 5, 2, 0, solve)
    assert [window.center for window in run.windows] == [2, 7, 12]
    assert run.flow == [9] * 256 + [64] * 256 + [169] * 256


def test_frames_lines6():
    run = band_run(signature_lane(18), 6, 2, 0, zero_solve)
    assert [window.center for window in run.windows] == [2, 3, 8, 9, 14, 15]
    assert len(run.flow) == 3 * 2 * 256


def test_lines_below_five_act_as_five():
    beats = signature_lane(10)
    assert band_flow(beats, 3, 2, 0, zero_solve) == band_flow(beats, 5, 2, 0, zero_solve)
    assert band_flow(beats, 0, 2, 0, zero_solve) == band_flow(beats, 5, 2, 0, zero_solve)


def test_partial_frame():
    # a window closes when line 4 of the frame completes, whether or not the frame does
    assert [w.center for w in band_run(signature_lane(11), 6, 2, 0, zero_solve).windows] == [2, 3, 8]
    assert [w.center for w in band_run(signature_lane(10), 6, 2, 0, zero_solve).windows] == [2, 3]
    with pytest.raises(ValueError):
        band_run(signature_lane(5)[:-1], 5, 2, 0, zero_solve)


def test_rank_selects_vectors():
    v1 = ((HIGH, 0), (0, 0), (0, 0), (0, 0))
    v2 = ((0, 0), (HIGH, 0), (0, 0), (0, 0))
    beats = lane_of(5, lambda n, p: ((200, 0), (100, 0), (10, 0), (0, 0)))
    solve = lambda cov: (v1, v2)
    assert set(band_flow(beats, 5, 1, 0, solve)) == {100 * 100 + 10 * 10}
    assert set(band_flow(beats, 5, 2, 0, solve)) == {10 * 10}
    assert set(band_flow(beats, 5, 0, 0, solve)) == {10 * 10}


# R1 TISSUE

def unguarded_jacobi(cov):
    """Three cyclic sweeps in double precision, with every part clipped to full scale after each step."""
    a = hermitian(cov)
    a = a / a.diagonal().real.max()
    v = np.eye(4, dtype=complex)
    clip = lambda m: np.clip(m.real, -1.0, 1.0) + 1j * np.clip(m.imag, -1.0, 1.0)
    for _ in range(3):
        for step in (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))):
            rotation = np.eye(4, dtype=complex)
            for p, q in step:
                theta = 0.5 * math.atan2(2.0 * abs(a[p, q]), (a[p, p] - a[q, q]).real)
                phase = np.exp(-1j * np.angle(a[p, q]))
                rotation[p, p] = math.cos(theta)
                rotation[p, q] = -math.sin(theta)
                rotation[q, p] = math.sin(theta) * phase
                rotation[q, q] = math.cos(theta) * phase
            a = clip(rotation.conj().T @ a @ rotation)
            v = clip(v @ rotation)
    column = v[:, int(np.argmax(a.diagonal().real))]
    return tuple((q15(z.real), q15(z.imag)) for z in column)


def residual_db(beats, vector):
    pixels = band.line_pixels(beats, 2)
    tissue = sum(i * i + q * q for x in pixels for i, q in x)
    residual = sum(project(x, (vector,)).power for x in pixels)
    return 10.0 * math.log10(residual / tissue), residual / len(pixels)


@pytest.mark.parametrize("lane", [0, 1])
def test_r1_tissue_floor(lane):
    # The floor of a rank-1 projection is about (8 + 2) / 12 from rounding y and c, 6 / 12 from the 16-bit
    # samples and |x|^2 / 2^31 from the Q1.15 eigenvector, 1.6 per pixel here. The solver's length error adds
    # (1 - |v|^2)^2 |x|^2, below 1 here. We allow a mean of 4 and require 80 dB below the tissue. Without guard
    # bits the saturated solve leaves about -19 dB.
    # lane 0 is tissue proportional to (1, 1, 0.8, 0.8), lane 1 adds a bulk phase step of 30 degrees per B-scan
    lines, rank, flow_shift, lanes = cases()["r1_tissue"]
    beats = lanes[lane]
    run = band_run(beats, lines, rank, flow_shift)
    window = run.windows[0]
    v1 = window.vectors[0]

    level, mean_power = residual_db(beats, v1)
    assert mean_power <= 4.0
    assert level <= -80.0
    assert run.flow == [project(x, (v1,)).power for x in band.line_pixels(beats, 2)]

    # dominant eigenvector against double precision
    values, vectors = np.linalg.eigh(hermitian(window.window.mantissas))
    reference = vectors[:, -1]
    model = np.array([complex(re, im) for re, im in v1]) / 32768.0
    alignment = abs(np.vdot(reference, model)) ** 2 / np.vdot(model, model).real
    assert 1.0 - alignment <= 2.0 ** -28

    unguarded, _ = residual_db(beats, unguarded_jacobi(window.window.mantissas))
    if lane == 0:
        assert -20.0 <= unguarded <= -18.0
    assert unguarded >= level + 55.0


# CASES

def test_unreachable_saturations():
    # |x| <= sqrt(8) x 32,768 = 92,682, and c and y of unit-length eigenvectors stay within that plus rounding
    bound = 92682 + 8
    for name, (lines, rank, flow_shift, lanes) in cases().items():
        for beats in lanes:
            run = band_run(beats, lines, rank, flow_shift)
            assert run.coefficient_peak <= bound, name
            assert run.residual_peak <= bound, name


def test_extremes_reach_limits():
    lines, rank, flow_shift, lanes = cases()["extremes"]
    full, zero, equal, saturating = (band_run(beats, lines, rank, flow_shift) for beats in lanes)

    assert max(full.line_exponents) == 9
    assert set(full.flow) == {65535}

    assert zero.windows[0].window.mantissas == (0,) * 16
    assert set(zero.flow) == {0}

    diagonal = equal.windows[0].window.mantissas
    assert len(set(diagonal[:4])) == 1 and diagonal[0] > 0 and set(diagonal[4:]) == {0}
    assert equal.line_exponents == [0] * 5

    assert saturating.windows[0].window.shift == 3
    assert set(saturating.windows[0].window.mantissas[4:]) == {0}
    assert 0 < saturating.flow.count(65535) < 256


def run_generator(directory):
    subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--out", str(directory), "--quiet"], check=True)
    return sorted(path.name for path in directory.iterdir())


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    return directory, run_generator(directory)


def test_cases_reproducible(generated, tmp_path):
    first, names = generated
    assert run_generator(tmp_path) == names
    assert len(names) == 10 * 9
    match, mismatch, errors = filecmp.cmpfiles(first, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []


def test_cases_committed(generated):
    first, names = generated
    committed = REPOSITORY / "tests" / "cases"
    match, mismatch, errors = filecmp.cmpfiles(first, committed, names, shallow=False)
    assert mismatch == [] and errors == [], "tests/cases differs from the generator"


def test_case_files_format(generated):
    directory, names = generated
    meta = [int(text, 16) for text in (directory / "workload.meta.hex").read_text().splitlines()[1:]]
    assert meta == [6, 2, 12, 24576, 2048, 4]
    for name in names:
        lines = (directory / name).read_text().splitlines()
        assert lines[0] == "// generated by model/gen_cases.py, do not edit"
        digits = 4 if ".flow" in name else 8
        assert all(len(text) == digits and int(text, 16) >= 0 for text in lines[1:])
    samples = [(directory / f"workload.samp{lane}.hex").read_text() for lane in range(4)]
    assert len(set(samples)) == 4
