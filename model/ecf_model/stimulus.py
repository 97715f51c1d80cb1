import cmath
import math
import random

from .band import PIXELS, SCANS, pack_beat

LANES = 4
DEPTH = LANES * PIXELS
LIMIT = 32767
HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))

# integer points on the circle of radius 25
CIRCLE = tuple(sorted({(sx * a, sy * b) for a, b in ((0, 25), (7, 24), (15, 20), (20, 15), (24, 7), (25, 0))
                       for sx in (1, -1) for sy in (1, -1)}))


class Source:
    # Only random.random() is drawn, because Python keeps its sequence for a given seed across versions.

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low=0.0, high=1.0):
        return low + (high - low) * self.generator.random()

    def index(self, count):
        return min(int(self.generator.random() * count), count - 1)

    def phase(self):
        return 2.0 * math.pi * self.generator.random()

    def complex_normal(self):
        radius = math.sqrt(-math.log(1.0 - self.generator.random()))
        return cmath.rect(radius, self.phase())


def quantize(value):
    return (min(max(math.floor(value.real + 0.5), -LIMIT - 1), LIMIT),
            min(max(math.floor(value.imag + 0.5), -LIMIT - 1), LIMIT))


def beats_of(samples):
    beats = []
    for i, q in samples:
        if not (-LIMIT - 1 <= i <= LIMIT and -LIMIT - 1 <= q <= LIMIT):
            raise ValueError(f"sample ({i}, {q}) is outside 16 bits")
        beats.append(pack_beat(i, q))
    return beats


# OCT SCENE

def oct_lanes(seed, lines, tissue=12000.0, surface=30, specular=40000.0, attenuation=330.0, drift=0.05,
              wobble=0.02, step=0.0, step_line=0, step_scan=2, flow=2000.0, vessels=8, noise=60.0, lateral=0.25):
    """Four lanes of one scene, lane k holding depth pixels 256k .. 256k+255 of every A-line."""
    source = Source(seed)

    # depth profile with layers and speckle, fixed over the frame
    layer_period = source.uniform(25.0, 45.0)
    layer_phase = source.phase()
    reflectivity = []
    for p in range(DEPTH):
        if p < surface:
            envelope = 0.0
        else:
            layers = 0.6 + 0.4 * math.sin(2.0 * math.pi * p / layer_period + layer_phase)
            envelope = tissue * math.exp(-(p - surface) / attenuation) * layers
        reflectivity.append(envelope * source.complex_normal())
    reflectivity[surface] = cmath.rect(specular, source.phase())
    lateral_phase = [source.phase() for _ in range(DEPTH)]
    phase_rate = [source.uniform(-0.3, 0.3) for _ in range(DEPTH)]

    # vessels carry flow and little tissue, spread over the four bands
    flow_level = [0.0] * DEPTH
    for vessel in range(vessels):
        center = max(PIXELS * (vessel % LANES) + source.index(PIXELS), surface + 8)
        radius = 1 + source.index(5)
        level = flow * source.uniform(0.5, 1.0)
        for p in range(max(center - radius, 0), min(center + radius + 1, DEPTH)):
            flow_level[p] = level
            reflectivity[p] *= 0.15

    lanes = [[] for _ in range(LANES)]
    for line in range(lines):
        rate = drift + wobble * math.sin(2.0 * math.pi * line / 13.0)
        bulk = []
        for b in range(SCANS):
            angle = b * rate
            if line >= step_line and b >= step_scan:
                angle += step
            bulk.append(cmath.rect(1.0, angle))
        for p in range(DEPTH):
            gain = 1.0 + lateral * math.sin(2.0 * math.pi * line / 11.0 + lateral_phase[p])
            tissue_sample = reflectivity[p] * gain * cmath.rect(1.0, phase_rate[p] * line)
            for b in range(SCANS):
                value = tissue_sample * bulk[b] + noise * source.complex_normal()
                if flow_level[p]:
                    value += flow_level[p] * source.complex_normal()
                lanes[p // PIXELS].append(pack_beat(*quantize(value)))
    return lanes


# RANK-1 TISSUE

def tissue_lane(seed, lines, shape=(1.0, 1.0, 0.8, 0.8), step_degrees=0.0, amplitude=(8000.0, 20000.0),
                noise=0.0, flow=0.0, vessels=0):
    """Tissue with the given B-scan profile, a bulk phase step per B-scan, and optional noise and flow."""
    source = Source(seed)
    level = [source.uniform(*amplitude) for _ in range(PIXELS)]
    start_phase = [source.phase() for _ in range(PIXELS)]
    phase_rate = [source.uniform(-0.3, 0.3) for _ in range(PIXELS)]
    lateral_phase = [source.phase() for _ in range(PIXELS)]
    flow_level = [0.0] * PIXELS
    for _ in range(vessels):
        center = source.index(PIXELS)
        for p in range(max(center - 2, 0), min(center + 3, PIXELS)):
            flow_level[p] = flow
    steps = [cmath.rect(shape[b], math.radians(step_degrees * b)) for b in range(SCANS)]

    samples = []
    for line in range(lines):
        for p in range(PIXELS):
            gain = level[p] * (1.0 + 0.1 * math.sin(2.0 * math.pi * line / 9.0 + lateral_phase[p]))
            base = cmath.rect(gain, start_phase[p] + phase_rate[p] * line)
            for b in range(SCANS):
                value = base * steps[b]
                if noise:
                    value += noise * source.complex_normal()
                if flow_level[p]:
                    value += flow_level[p] * source.complex_normal()
                samples.append(quantize(value))
    return beats_of(samples)


# EXTREMES

def full_scale_lane(seed, lines):
    """Every part at -32768 or 32767, with the extreme line sums of each sign."""
    source = Source(seed)
    low = -LIMIT - 1
    high = LIMIT
    patterns = {
        0: ((low, low),) * SCANS,
        1: ((high, high),) * SCANS,
        3: ((low, low), (low, low), (high, high), (high, high)),
        4: ((low, low), (low, high), (high, low), (high, high)),
    }
    samples = []
    for line in range(lines):
        pattern = patterns.get(line % 5)
        for _ in range(PIXELS):
            if pattern is None:
                samples.extend((low if source.index(2) else high, low if source.index(2) else high)
                               for _ in range(SCANS))
            else:
                samples.extend(pattern)
    return beats_of(samples)


def zero_lane(lines):
    return [0] * (lines * PIXELS * SCANS)


def hadamard_lane(lines, groups):
    """Pixels 4g+j carry HADAMARD[j][b] * X[b] for the group's X, so each group's cross terms cancel exactly."""
    samples = []
    for line in range(lines):
        for group in range(PIXELS // 4):
            values = groups(line, group)
            for j in range(4):
                samples.extend((HADAMARD[j][b] * values[b][0], HADAMARD[j][b] * values[b][1]) for b in range(SCANS))
    return beats_of(samples)


def equal_power_lane(seed, lines, scale=5):
    """Independent B-scans of exactly equal power: the window covariance is a multiple of the identity."""
    source = Source(seed)

    def groups(line, group):
        return [tuple(scale * part for part in CIRCLE[source.index(len(CIRCLE))]) for _ in range(SCANS)]

    return hadamard_lane(lines, groups)


def saturating_lane(seed, lines):
    """A diagonal window whose largest term needs the window shift of 3, and residuals past the flow limit."""
    source = Source(seed)
    strong = 31100

    def groups(line, group):
        # column 0 of HADAMARD is all ones, so B-scan 0 is never negated
        first = (strong if source.index(2) else -strong, strong if source.index(2) else -strong)
        if group == 5:
            first = (-LIMIT - 1, -LIMIT - 1)
        second = quantize(cmath.rect(source.uniform(4000.0, 20000.0), source.phase()))

        # parts of +-16384 put exact halves into round15 when the eigenvectors are unit basis vectors
        if group % 16 == 2:
            half = 1 << 14
            first = (half if source.index(2) else -half, half if source.index(2) else -half)
            second = (half if source.index(2) else -half, half if source.index(2) else -half)
        weak = 0.0 if group % 7 == 3 else source.uniform(0.0, 250.0)
        return [first,
                quantize(cmath.rect(weak, source.phase())),
                second,
                quantize(cmath.rect(weak * source.uniform(0.0, 1.0), source.phase()))]

    return hadamard_lane(lines, groups)
