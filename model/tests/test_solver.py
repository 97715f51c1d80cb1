import numpy as np
import pytest

from ecf_model.solver import OFF_DIAGONAL, Solver, pack_beats, solve, solve_detail

FULL = 2**31 - 1
# Error bounds, about twice the largest errors seen over 2,000 random matrices.
RESIDUAL_V1 = 6.0e-4           # against numpy.linalg.eigh, three sweeps included
PROJECTOR_V12 = 1.5e-3
JACOBI_V1 = 1.5e-4             # against the same three sweeps in double precision
JACOBI_V12 = 2.5e-4
UNITARY = 6.0e-5
GAP = 0.05
STEP_PAIRS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))


def link(matrix):
    words = [int(np.floor(matrix[i, i].real)) for i in range(4)]
    for p, q in OFF_DIAGONAL:
        words += [int(np.floor(matrix[p, q].real)), int(np.floor(matrix[p, q].imag))]
    return [max(-2**31, min(2**31 - 1, word)) for word in words]


def matrix_of(words):
    matrix = np.zeros((4, 4), complex)
    for index in range(4):
        matrix[index, index] = words[index]
    for number, (p, q) in enumerate(OFF_DIAGONAL):
        matrix[p, q] = words[4 + 2 * number] + 1j * words[5 + 2 * number]
        matrix[q, p] = np.conj(matrix[p, q])
    return matrix


def scaled(matrix, top):
    return matrix / np.max(np.abs(np.diag(matrix))) * top


def vector_of(pairs):
    return np.array([complex(re, im) for re, im in pairs]) / 32768.0


def residual(estimate, exact):
    estimate = estimate / np.linalg.norm(estimate)
    return np.linalg.norm(exact - estimate * np.vdot(estimate, exact))


def projector(vectors):
    basis, _ = np.linalg.qr(np.column_stack(vectors))
    return basis @ basis.conj().T


def random_psd(rng, rank):
    x = rng.normal(size=(4, rank)) + 1j * rng.normal(size=(4, rank))
    x = x * rng.uniform(0.001, 1.0, size=rank)
    return x @ x.conj().T


def double_jacobi(matrix):
    """Three sweeps of the same rotations in double precision: diagonal and V."""
    a = matrix.astype(complex)
    v = np.eye(4, dtype=complex)
    for step in range(9):
        j = np.eye(4, dtype=complex)
        for p, q in STEP_PAIRS[step % 3]:
            phase = np.angle(a[p, q])
            spread = (a[p, p] - a[q, q]).real
            angle = 0.5 * np.arctan(2 * abs(a[p, q]) / spread) if spread != 0 else np.pi / 4
            turn = np.diag([np.exp(0.5j * phase), np.exp(-0.5j * phase)])
            rotation = np.array([[np.cos(angle), -np.sin(angle)], [np.sin(angle), np.cos(angle)]])
            j[np.ix_([p, q], [p, q])] = turn @ rotation
        a = j.conj().T @ a @ j
        v = v @ j
    return np.real(np.diag(a)), v


def check_against_double(words):
    """Errors of v1 and of span(v1, v2) against numpy.linalg.eigh, where the gaps allow it."""
    values, vectors = np.linalg.eigh(matrix_of(words))
    v1, v2 = solve(words)
    e1 = vector_of(v1)
    e2 = vector_of(v2)
    top = max(values[3], 1e-30)
    errors = {}
    if (values[3] - values[2]) / top >= GAP:
        errors["v1"] = residual(e1, vectors[:, 3])
    if (values[2] - values[1]) / top >= GAP:
        exact = projector([vectors[:, 3], vectors[:, 2]])
        errors["v12"] = np.max(np.abs(projector([e1, e2]) - exact))
    return errors


def test_random_psd_against_double_jacobi():
    rng = np.random.default_rng(6)
    worst_v1 = 0.0
    worst_v12 = 0.0
    for trial in range(400):
        words = link(scaled(random_psd(rng, 1 + trial % 4), FULL * 10.0 ** rng.uniform(-8, 0)))
        diagonal, v = double_jacobi(matrix_of(words))
        order = np.argsort(-diagonal, kind="stable")
        top = diagonal[order[0]]
        v1, v2 = solve(words)
        e1 = vector_of(v1)
        e2 = vector_of(v2)
        if (diagonal[order[0]] - diagonal[order[1]]) / top >= GAP:
            worst_v1 = max(worst_v1, residual(e1, v[:, order[0]]))
        if (diagonal[order[1]] - diagonal[order[2]]) / top >= GAP:
            exact = projector([v[:, order[0]], v[:, order[1]]])
            worst_v12 = max(worst_v12, np.max(np.abs(projector([e1, e2]) - exact)))
    assert worst_v1 <= JACOBI_V1
    assert worst_v12 <= JACOBI_V12


def test_random_psd_ranks():
    rng = np.random.default_rng(5)
    worst = {"v1": 0.0, "v12": 0.0}
    for trial in range(400):
        rank = 1 + trial % 4
        words = link(scaled(random_psd(rng, rank), FULL * 10.0 ** rng.uniform(-8, 0)))
        for key, value in check_against_double(words).items():
            worst[key] = max(worst[key], value)
    assert worst["v1"] <= RESIDUAL_V1
    assert worst["v12"] <= PROJECTOR_V12


def test_three_sweeps_can_exceed_the_sampled_error():
    # Eigenvalues 1, 0.26, 0.14 and 0 at scale 2^21: three sweeps leave v1 further from the exact eigenvector
    # than the random sample's bound, and the same sweeps in double precision end there too.
    words = [2097152, 1585366, 573577, 939121, -810935, -370100, -305331, 165358, -1038619, 594142, 126953,
             -227414, 288736, -932411, 119191, -48710]
    values, vectors = np.linalg.eigh(matrix_of(words))
    assert (values[3] - values[2]) / values[3] >= GAP
    v1, _ = solve(words)
    e1 = vector_of(v1)
    diagonal, v = double_jacobi(matrix_of(words))
    assert residual(e1, vectors[:, 3]) > RESIDUAL_V1
    assert residual(e1, v[:, np.argmax(diagonal)]) <= JACOBI_V1


@pytest.mark.parametrize("phase", [0.0, 30.0])
def test_tissue_window(phase):
    # The rank-1 window of tissue proportional to (1, 1, 0.8, 0.8) at full scale, where a
    # solver without guard bits saturates.
    u = np.array([1, 1, 0.8, 0.8]) * np.exp(1j * np.radians(phase) * np.arange(4))
    words = link(scaled(np.outer(u, u.conj()), FULL))
    assert words[0] == FULL
    v1, _ = solve(words)
    e1 = vector_of(v1)
    assert np.allclose(np.abs(e1), [0.5522, 0.5522, 0.4417, 0.4417], atol=1e-3)
    assert residual(e1, u / np.linalg.norm(u)) <= RESIDUAL_V1
    relative = e1 * np.conj(e1[0]) / abs(e1[0])
    assert np.allclose(np.angle(relative[1:]), np.radians(phase) * np.arange(1, 4), atol=1e-3)


def test_all_zero_gives_identity_columns():
    v1, v2 = solve([0] * 16)
    assert v1 == [(32767, 0), (0, 0), (0, 0), (0, 0)]
    assert v2 == [(0, 0), (32767, 0), (0, 0), (0, 0)]


def test_no_positive_diagonal_gives_identity_columns():
    v1, v2 = solve([-5, -7, 0, -2] + [3] * 12)
    assert v1 == [(32767, 0), (0, 0), (0, 0), (0, 0)]
    assert v2 == [(0, 0), (32767, 0), (0, 0), (0, 0)]


def test_full_scale():
    rng = np.random.default_rng(9)
    for rank in (1, 2, 4):
        words = link(scaled(random_psd(rng, rank), FULL))
        assert max(words[0:4]) == FULL
        errors = check_against_double(words)
        assert errors.get("v1", 0.0) <= RESIDUAL_V1
        assert errors.get("v12", 0.0) <= PROJECTOR_V12


def test_identity_like():
    for value in (1, 1000, FULL):
        v1, v2 = solve(link(np.eye(4) * value))
        assert v1 == [(32767, 0), (0, 0), (0, 0), (0, 0)]
        assert v2 == [(0, 0), (32767, 0), (0, 0), (0, 0)]


def test_diagonal_matrix_picks_two_largest():
    v1, v2 = solve(link(np.diag([3.0, 7.0, 9.0, 1.0]) * 1e8))
    assert v1 == [(0, 0), (0, 0), (32767, 0), (0, 0)]
    assert v2 == [(0, 0), (32767, 0), (0, 0), (0, 0)]


def test_diagonal_tie_takes_lower_index():
    v1, v2 = solve(link(np.diag([3.0, 7.0, 7.0, 1.0]) * 1e8))
    assert v1 == [(0, 0), (32767, 0), (0, 0), (0, 0)]
    assert v2 == [(0, 0), (0, 0), (32767, 0), (0, 0)]


def test_degenerate_pairs():
    rng = np.random.default_rng(13)
    for trial in range(20):
        q, _ = np.linalg.qr(rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4)))
        matrix = q @ np.diag([1.0, 1.0, 5.0, 5.0]) @ q.conj().T
        words = link(scaled(matrix, FULL * 10.0 ** rng.uniform(-5, 0)))
        v1, v2 = solve(words)
        exact = projector([q[:, 2], q[:, 3]])
        assert np.max(np.abs(projector([vector_of(v1), vector_of(v2)]) - exact)) <= PROJECTOR_V12


def test_tiny_values_shift_left():
    rng = np.random.default_rng(17)
    for top in (3.0, 40.0, 3000.0, 2.0**20):
        for trial in range(10):
            words = link(scaled(random_psd(rng, 1), top))
            normalized = Solver(words)
            assert normalized.shift > 0
            assert 2**23 <= max(normalized.diagonal) < 2**24
            errors = check_against_double(words)
            assert errors.get("v1", 0.0) <= RESIDUAL_V1


def test_eigenvector_matrix_stays_unitary():
    rng = np.random.default_rng(21)
    for trial in range(100):
        words = link(scaled(random_psd(rng, 1 + trial % 4), FULL * 10.0 ** rng.uniform(-6, 0)))
        detail = solve_detail(words)
        v = np.array([[complex(*detail.v[row][column]) for column in range(4)]
                      for row in range(4)]) / 2**22
        assert np.max(np.abs(v.conj().T @ v - np.eye(4))) <= UNITARY


def test_garbage_input_stays_in_range():
    rng = np.random.default_rng(23)
    for trial in range(50):
        words = [int(value) for value in rng.integers(-2**31, 2**31, 16)]
        for vector in solve(words):
            for re, im in vector:
                assert -32768 <= re <= 32767
                assert -32768 <= im <= 32767


def test_beat_packing():
    beats = pack_beats(([(32767, -1), (0, 0), (-32768, 5), (1, 2)], [(0, 0)] * 4))
    assert beats[0] == 0x7FFFFFFF
    assert beats[2] == 0x80000005
    assert len(beats) == 8
