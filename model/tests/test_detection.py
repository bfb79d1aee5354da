"""Trial statistics and the tail count"""

import math

import numpy as np
import pytest

from corridor import acquisition, detection


@pytest.mark.parametrize("count,low,high", [(0, 0.0, 3.689), (1, 0.0253, 5.572), (10, 4.795, 18.390),
                                            (100, 81.364, 121.627)])
def test_poisson_bounds_two_sided(count, low, high):
    bounds = detection.poisson_bounds(count, 0.95)
    assert bounds[0] == pytest.approx(low, abs=2e-3)
    assert bounds[1] == pytest.approx(high, abs=2e-3)


def test_poisson_bound_of_no_event():
    assert detection.poisson_bounds(0, 0.95, two_sided=False)[1] == pytest.approx(-math.log(0.05), rel=1e-6)


@pytest.mark.parametrize("trials", [100, 1000, 10000])
def test_binomial_bound_of_no_miss(trials):
    assert detection.binomial_upper(0, trials) == pytest.approx(1 - 0.05 ** (1 / trials), rel=1e-6)
    assert detection.binomial_lower(trials, trials) == pytest.approx(0.05 ** (1 / trials), rel=1e-6)


def test_binomial_bound_with_failures():
    # P(X <= 2) = 0.05 at the bound, by direct sum
    trials = 500
    upper = detection.binomial_upper(2, trials)
    tail = sum(math.comb(trials, i) * upper ** i * (1 - upper) ** (trials - i) for i in range(3))
    assert tail == pytest.approx(0.05, rel=1e-4)


@pytest.mark.parametrize("scale", [50, 1 << 26])
def test_cells_over_follows_the_rule(scale):
    # small energies put many registers exactly on a cell's boundary
    rng = np.random.default_rng(scale)
    energies = rng.integers(0, scale, size=(2, 3, 16)).astype(np.int64)
    total = int(energies.sum())
    for register in range(256, 4096, 7):
        expected = sum(acquisition.passes_threshold(int(e), energies.size, total, register) for e in energies.flat)
        assert detection.cells_over(energies, total, register) == expected


def test_worst_cell_probability_of_pool_section():
    assert detection.worst_cell_probability(40.0) == pytest.approx(0.934, abs=5e-4)
    assert detection.worst_cell_probability(45.0) > 0.999999


def test_aligned_errors_find_offset_sign_and_flips():
    rng = np.random.default_rng(6)
    sent = 1 - 2 * rng.integers(0, 2, size=600)
    decided = -sent[37:537].copy()
    assert detection.aligned_errors(decided, sent) == (0, 37)
    decided[[3, 200, 499]] *= -1
    assert detection.aligned_errors(decided, sent) == (3, 37)


def test_noise_level_matches_the_searches():
    # the mean of one search varies by about 1.3% from block to block
    levels = [detection.noise_search((11, k))[4] for k in range(4)]
    assert abs(np.mean(levels) - 1) < 0.03


@pytest.mark.parametrize("case", ["random", "edge"])
def test_vehicle_trial_at_45_dbhz(case):
    passed, placed, margin, _, lag_error = detection.vehicle_trial((3, 0, case, 45.0))
    assert passed and placed and margin > 3.0
    if case == "edge":
        assert lag_error == 0.5
