from dataclasses import dataclass, field

PIXELS = 256
SCANS = 4
BEATS_PER_LINE = PIXELS * SCANS
TERMS = 16
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

ACCUMULATOR_BITS = 42
MANTISSA_BITS = 32
LINE_EXPONENT_MAX = 10
WINDOW_SHIFT_MAX = 3
VECTOR_BITS = 16
VECTOR_FRACTION = 15
COEFFICIENT_BITS = 20
RESIDUAL_BITS = 18
FLOW_MAX = 65535

# Limits that no input reaches. A line sum is at most 256 x 2^31 = 2^39 in magnitude, so the line exponent
# never exceeds 9 (10 would need 2^40). Every part of c_k is a sum of eight products of two 16-bit values, at
# most 8 x 2^30 = 2^33, so round15 gives at most 2^18 and sat20 (2^19 - 1) never acts, whatever the
# eigenvectors. sat18 on y (2^17 - 1 = 131,071) can act only if the eigenvectors are far from orthonormal.
# With unit-length, orthogonal v_k the residual is a projection of x, so every part of y_i stays within
# |x| <= sqrt(8) x 32,768 = 92,682 plus a few LSB of rounding. The window shift of 3 and the flow limit are
# both reached by samples.


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def split_beat(beat):
    return signed16(beat >> 16), signed16(beat)


def pack_beat(in_phase, quadrature):
    return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)


def effective_lines(lines):
    return max(lines & 0xFFF, 5)


def effective_rank(rank):
    return 1 if rank & 0x3 == 1 else 2


def effective_shift(flow_shift):
    return flow_shift & 0x1F


# COVARIANCE

def pixel_products(x):
    products = [i * i + q * q for i, q in x]
    for p, q in PAIRS:
        ip, qp = x[p]
        iq, qq = x[q]
        products.append(ip * iq + qp * qq)
        products.append(qp * iq - ip * qq)
    return products


def line_sums(pixels):
    sums = [0] * TERMS
    for x in pixels:
        for k, product in enumerate(pixel_products(x)):
            sums[k] += product
    for value in sums:
        if not fits(value, ACCUMULATOR_BITS):
            raise ValueError(f"line sum {value} exceeds {ACCUMULATOR_BITS} bits")
    return sums


# BLOCK FLOATING POINT

@dataclass(frozen=True)
class LineSum:
    mantissas: tuple
    exponent: int


@dataclass(frozen=True)
class WindowSum:
    mantissas: tuple  # link order
    exponent: int     # E, the largest line exponent
    shift: int        # f


def line_block(sums):
    for exponent in range(LINE_EXPONENT_MAX + 1):
        mantissas = tuple(value >> exponent for value in sums)
        if all(fits(m, MANTISSA_BITS) for m in mantissas):
            return LineSum(mantissas, exponent)
    raise ValueError("line sum needs more than the largest exponent")


def window_block(lines):
    exponent = max(line.exponent for line in lines)
    aligned = [0] * TERMS
    for line in lines:
        for k, m in enumerate(line.mantissas):
            aligned[k] += m >> (exponent - line.exponent)
    for shift in range(WINDOW_SHIFT_MAX + 1):
        mantissas = tuple(value >> shift for value in aligned)
        if all(fits(m, MANTISSA_BITS) for m in mantissas):
            return WindowSum(mantissas, exponent, shift)
    raise ValueError("window sum needs more than the largest shift")


# PROJECTION

@dataclass(frozen=True)
class Projection:
    coefficients: tuple   # c_k as (re, im), after sat20
    residual: tuple       # y_i as (re, im), after sat18
    power: int
    coefficient_peak: int  # largest part of c_k before sat20
    residual_peak: int     # largest part of y_i before sat18


def project(x, vectors):
    coefficients = []
    coefficient_peak = 0
    for v in vectors:
        real = 0
        imaginary = 0
        for (vr, vi), (xr, xi) in zip(v, x):
            real += vr * xr + vi * xi
            imaginary += vr * xi - vi * xr
        real = round_shift(real, VECTOR_FRACTION)
        imaginary = round_shift(imaginary, VECTOR_FRACTION)
        coefficient_peak = max(coefficient_peak, abs(real), abs(imaginary))
        coefficients.append((saturate(real, COEFFICIENT_BITS), saturate(imaginary, COEFFICIENT_BITS)))

    residual = []
    residual_peak = 0
    for i in range(SCANS):
        real = 0
        imaginary = 0
        for v, (cr, ci) in zip(vectors, coefficients):
            vr, vi = v[i]
            real += vr * cr - vi * ci
            imaginary += vr * ci + vi * cr
        real = x[i][0] - round_shift(real, VECTOR_FRACTION)
        imaginary = x[i][1] - round_shift(imaginary, VECTOR_FRACTION)
        residual_peak = max(residual_peak, abs(real), abs(imaginary))
        residual.append((saturate(real, RESIDUAL_BITS), saturate(imaginary, RESIDUAL_BITS)))

    power = sum(yr * yr + yi * yi for yr, yi in residual)
    return Projection(tuple(coefficients), tuple(residual), power, coefficient_peak, residual_peak)


def flow_word(power, flow_shift):
    return min(power >> flow_shift, FLOW_MAX)


# FRAMES AND WINDOWS

@dataclass
class Window:
    center: int          # line number counted from reset
    window: WindowSum
    vectors: tuple       # (v1, v2) as returned by the solver


@dataclass
class BandRun:
    flow: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    line_exponents: list = field(default_factory=list)
    coefficient_peak: int = 0
    residual_peak: int = 0


def line_pixels(beats, number):
    base = number * BEATS_PER_LINE
    return [tuple(split_beat(beats[base + SCANS * p + b]) for b in range(SCANS)) for p in range(PIXELS)]


def check_vector(vector):
    vector = tuple((int(re), int(im)) for re, im in vector)
    if len(vector) != SCANS or not all(fits(part, VECTOR_BITS) for element in vector for part in element):
        raise ValueError(f"solver returned {vector!r}, not four Q1.15 pairs")
    return vector


def band_run(beats, lines, rank, flow_shift, solve=None):
    if solve is None:
        from .solver import solve
    frame_lines = effective_lines(lines)
    removed = effective_rank(rank)
    shift = effective_shift(flow_shift)
    if len(beats) % BEATS_PER_LINE:
        raise ValueError(f"{len(beats)} beats are not whole lines")

    run = BandRun()
    frame = []
    for number in range(len(beats) // BEATS_PER_LINE):
        position = number % frame_lines
        if position == 0:
            frame = []
        pixels = line_pixels(beats, number)
        line = line_block(line_sums(pixels))
        frame.append((pixels, line))
        run.line_exponents.append(line.exponent)

        # window of center position - 2 closes with this line
        if position < 4:
            continue
        center = position - 2
        window = window_block([line for _, line in frame[center - 2:center + 3]])
        v1, v2 = solve(list(window.mantissas))
        vectors = (check_vector(v1), check_vector(v2))
        run.windows.append(Window(number - 2, window, vectors))
        used = vectors[:removed]
        for x in frame[center][0]:
            projection = project(x, used)
            run.coefficient_peak = max(run.coefficient_peak, projection.coefficient_peak)
            run.residual_peak = max(run.residual_peak, projection.residual_peak)
            run.flow.append(flow_word(projection.power, shift))
    return run


def band_flow(beats, lines, rank, flow_shift, solve=None):
    return band_run(beats, lines, rank, flow_shift, solve).flow
