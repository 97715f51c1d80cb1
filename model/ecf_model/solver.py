# WORD FORMATS
WORD_BITS = 30          # CORDIC datapath word
INPUT_BITS = 29         # every CORDIC input is saturated to this width
A_BITS = 27             # normalized covariance entries
A_FRACTION = 2          # word = A << A_FRACTION
V_BITS = 24             # eigenvector matrix, Q2.22
V_FRACTION = 5          # word = V << V_FRACTION
V_ONE = 1 << 22
ITERATIONS = 16

# Gain compensation added at the last five stages (stage: (sign, shift)).
COMPENSATION = {12: (+1, 16), 13: (-1, 12), 14: (-1, 11), 15: (-1, 6), 16: (-1, 2)}

# Digits of the zero code, a rotation by about -1.5e-5 rad.
ZERO_CODE = (1, -1, -1, -1, -1, -1, 1, 1, 1, 1, 1, -1, 1, -1, 1, -1)

# Step types of the parallel cyclic order: rotation pairs, then the cross block
# roles m11, m12, m21, m22 as (stored entry, stored conjugated).
STEP_TYPES = (
    {"pairs": ((0, 1), (2, 3)),
     "roles": (((0, 2), False), ((0, 3), False), ((1, 2), False), ((1, 3), False))},
    {"pairs": ((0, 2), (1, 3)),
     "roles": (((0, 1), False), ((0, 3), False), ((1, 2), True), ((2, 3), False))},
    {"pairs": ((0, 3), (1, 2)),
     "roles": (((0, 1), False), ((0, 2), False), ((1, 3), True), ((2, 3), True))},
)
STEPS = 9
OFF_DIAGONAL = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def check_word(value):
    if not -(1 << (WORD_BITS - 1)) <= value < (1 << (WORD_BITS - 1)):
        raise OverflowError(f"CORDIC word overflow: {value}")
    return value


# NORMALIZATION

def normalize(cov):
    """Shift the 16 link-order mantissas so that the largest diagonal entry lies in [2^23, 2^24).

    Returns (shift, diagonal, off) with off[(p, q)] = [re, im]; every entry is zero when no
    diagonal entry is positive."""
    if len(cov) != 16:
        raise ValueError("a covariance has 16 mantissas")
    words = [sat(int(value), 32) for value in cov]
    largest = max(words[0:4])
    if largest <= 0:
        shift = 0
        words = [0] * 16
    else:
        shift = 24 - largest.bit_length()
    if shift >= 0:
        entries = [sat(word << shift, A_BITS) for word in words]
    else:
        entries = [sat(word >> -shift, A_BITS) for word in words]
    diagonal = entries[0:4]
    off = {}
    for index, pair in enumerate(OFF_DIAGONAL):
        off[pair] = [entries[4 + 2 * index], entries[5 + 2 * index]]
    return shift, diagonal, off


# CORDIC

def rotate_quarter(x, y, quarter):
    """Pre-rotation by quarter x 90 degrees, with ones' complement negation."""
    quarter %= 4
    if quarter == 1:
        return ~y, x
    if quarter == 2:
        return ~x, ~y
    if quarter == 3:
        return y, ~x
    return x, y


def stage(index, x, y, u, v, constant_x=0, constant_y=0):
    """One double micro-rotation with digits u, v (each +1 or -1)."""
    rotate = u == v
    if rotate:
        x_rotation = -u * (y >> (index - 1))
        y_rotation = u * (x >> (index - 1))
    else:
        x_rotation = 0
        y_rotation = 0
    if index <= 5:
        shift = 2 * index
        x_diagonal = -(x >> shift) if rotate else (x >> shift)
        y_diagonal = -(y >> shift) if rotate else (y >> shift)
    elif index <= 11:
        shift = 2 * index - 1
        x_diagonal = -(x >> shift) if rotate else 0
        y_diagonal = -(y >> shift) if rotate else 0
    else:
        sign, shift = COMPENSATION[index]
        x_diagonal = sign * (x >> shift)
        y_diagonal = sign * (y >> shift)
    x_next = x + x_rotation + x_diagonal
    y_next = y + y_rotation + y_diagonal
    if index == ITERATIONS:
        x_next += constant_x
        y_next += constant_y
    return check_word(x_next), check_word(y_next)


def vector(x, y):
    """Leader: rotate (x, y) onto the positive x axis. Returns (x, y, code)."""
    x = sat(x, INPUT_BITS)
    y = sat(y, INPUT_BITS)
    code = []
    for index in range(1, ITERATIONS + 1):
        digit = 1 if y >= 0 else -1
        code.append(digit)
        x, y = stage(index, x, y, -digit, -digit)
    return x, y, tuple(code)


def follow(x, y, first, second, quarter=0, constant_x=0, constant_y=0):
    """Follower: rotate (x, y) by the digits of two signed codes, each a (sign, code) pair."""
    x = sat(x, INPUT_BITS)
    y = sat(y, INPUT_BITS)
    x, y = rotate_quarter(x, y, quarter)
    first_sign, first_code = first
    second_sign, second_code = second
    for index in range(1, ITERATIONS + 1):
        u = first_sign * first_code[index - 1]
        v = second_sign * second_code[index - 1]
        x, y = stage(index, x, y, u, v,
                     constant_x if index == ITERATIONS else 0,
                     constant_y if index == ITERATIONS else 0)
    return x, y


# JACOBI STEP

class Solver:
    def __init__(self, cov):
        self.shift, self.diagonal, self.off = normalize(cov)
        self.v = [[[V_ONE if row == column else 0, 0] for column in range(4)] for row in range(4)]
        self.trace = []

    def step(self, number):
        kind = STEP_TYPES[number % 3]
        pairs = kind["pairs"]

        # phase vectoring of both pivots
        phase_code = []
        phase_half = []
        magnitude = []
        zero = []
        for p, q in pairs:
            re, im = self.off[(p, q)]
            is_zero = re == 0 and im == 0
            x = re << A_FRACTION
            y = im << A_FRACTION
            half_turn = 0
            if x < 0:
                x, y = ~x, ~y
                half_turn = 1
            x_out, _, code = vector(x, y)
            if is_zero:
                code = ZERO_CODE
                half_turn = 0
            phase_code.append(code)
            phase_half.append(half_turn)
            magnitude.append(max(0, x_out))
            zero.append(is_zero)
            self.off[(p, q)] = [0, 0]
        both_zero = zero[0] and zero[1]
        s1 = phase_code[0]
        s2 = phase_code[1]
        n1 = phase_half[0]
        n2 = phase_half[1]

        # phase of the cross block, in the stored frame
        phase_digits = (
            ((1, s2), (-1, s1), n2 - n1),      # m11: (phi2 - phi1) / 2
            ((-1, s1), (-1, s2), -n1 - n2),    # m12: -(phi1 + phi2) / 2
            ((1, s1), (1, s2), n1 + n2),       # m21: (phi1 + phi2) / 2
            ((1, s1), (-1, s2), n1 - n2),      # m22: (phi1 - phi2) / 2
        )
        phased = []
        for (entry, conjugated), (first, second, quarter) in zip(kind["roles"], phase_digits):
            if conjugated:
                first = (-first[0], first[1])
                second = (-second[0], second[1])
                quarter = -quarter
            re, im = self.off[entry]
            phased.append(follow(re << A_FRACTION, im << A_FRACTION, first, second, quarter))

        # butterflies of the phased block, Re part then Im part
        (m11, m12, m21, m22) = phased
        kind_index = number % 3
        butterflies = []
        for part in (0, 1):
            a11 = m11[part]
            a12 = m12[part]
            a21 = m21[part]
            a22 = m22[part]
            if part == 1 and kind_index == 2:
                pp = a11 - a22
                gg = a11 + a22
            else:
                pp = a11 + a22
                gg = a11 - a22
            if part == 1 and kind_index != 0:
                qq = a12 + a21
                hh = a12 - a21
            else:
                qq = a21 - a12
                hh = a12 + a21
            butterflies.append(tuple(sat(value, INPUT_BITS) for value in (pp, qq, gg, hh)))

        # angle vectoring and diagonal update
        angle_code = []
        for index, (p, q) in enumerate(pairs):
            delta = self.diagonal[p] - self.diagonal[q]
            positive = delta >= 0
            x = abs(delta) << A_FRACTION
            y = sat(2 * magnitude[index], INPUT_BITS)
            if not positive:
                y = ~y
            x_out, _, code = vector(x, y)
            rho = max(0, x_out)
            if zero[index]:
                code = ZERO_CODE
            else:
                total = self.diagonal[p] + self.diagonal[q]
                numerator = (total << A_FRACTION) + (rho if positive else -rho)
                upper = sat((numerator + (1 << A_FRACTION)) >> (A_FRACTION + 1), A_BITS)
                self.diagonal[p] = upper
                self.diagonal[q] = sat(total - upper, A_BITS)
            angle_code.append(code)
        v1 = angle_code[0]
        v2 = angle_code[1]

        # two-sided rotation of the cross block
        round_bit = 1 << A_FRACTION
        for part in (0, 1):
            pp, qq, gg, hh = butterflies[part]
            conjugate_frame = part == 1 and kind_index != 0
            if conjugate_frame:
                alpha = ((1, v1), (-1, v2))        # theta1 - theta2
            else:
                alpha = ((1, v2), (-1, v1))        # theta2 - theta1
            beta = ((-1, v1), (-1, v2))            # -(theta1 + theta2)
            # rounding offsets go to the minuend of each difference
            if part == 1 and kind_index == 2:
                offset_alpha = (0, round_bit)
                offset_beta = (round_bit, 0)
            elif conjugate_frame:
                offset_alpha = (round_bit, round_bit)
                offset_beta = (0, 0)
            else:
                offset_alpha = (round_bit, 0)
                offset_beta = (0, round_bit)
            xa, ya = follow(pp, qq, alpha[0], alpha[1], 0, *offset_alpha)
            xb, yb = follow(gg, hh, beta[0], beta[1], 0, *offset_beta)
            s11 = xa + xb
            if part == 1 and kind_index == 2:
                s22 = xb - xa
            else:
                s22 = xa - xb
            if conjugate_frame:
                s12 = yb + ya
                s21 = ya - yb
            else:
                s12 = yb - ya
                s21 = ya + yb
            if not both_zero:
                for (entry, _), value in zip(kind["roles"], (s11, s12, s21, s22)):
                    self.off[entry][part] = sat(value >> (A_FRACTION + 1), A_BITS)

        # eigenvector matrix: phase of both columns, then the real rotation
        v_round = 1 << (V_FRACTION - 1)
        for index, (p, q) in enumerate(pairs):
            if zero[index]:
                continue
            code = phase_code[index]
            half_turn = phase_half[index]
            for row in range(4):
                for column, sign in ((p, 1), (q, -1)):
                    re, im = self.v[row][column]
                    x, y = follow(re << V_FRACTION, im << V_FRACTION, (sign, code),
                                  (1, ZERO_CODE), sign * half_turn, v_round, v_round)
                    self.v[row][column] = [sat(x >> V_FRACTION, V_BITS), sat(y >> V_FRACTION, V_BITS)]
            for row in range(4):
                for part in (0, 1):
                    x, y = follow(self.v[row][p][part] << V_FRACTION, self.v[row][q][part] << V_FRACTION,
                                  (-1, angle_code[index]), (1, ZERO_CODE), 0, v_round, v_round)
                    self.v[row][p][part] = sat(x >> V_FRACTION, V_BITS)
                    self.v[row][q][part] = sat(y >> V_FRACTION, V_BITS)
        self.trace.append((list(self.diagonal), {key: list(value) for key, value in self.off.items()}))

    def run(self):
        for number in range(STEPS):
            self.step(number)
        return self.select()

    def select(self):
        order = sorted(range(4), key=lambda index: (-self.diagonal[index], index))
        first, second = order[0], order[1]
        return self.column(first), self.column(second)

    def column(self, column):
        return [tuple(sat((self.v[row][column][part] + 64) >> 7, 16) for part in (0, 1))
                for row in range(4)]


def solve(cov):
    """Eigenvectors (v1, v2) of a covariance in link order, each four (re, im) Q1.15 pairs."""
    return Solver(cov).run()


def solve_detail(cov):
    """The solver object after the run, for tests that look at the diagonal and V."""
    solver = Solver(cov)
    solver.run()
    return solver


def pack_beats(vectors):
    """The eight 32-bit eigenvector beats, real part in [31:16]."""
    beats = []
    for vector_ in vectors:
        for re, im in vector_:
            beats.append(((re & 0xFFFF) << 16) | (im & 0xFFFF))
    return beats
