"""Vectorized search against the engine passes, cell for cell"""

import numpy as np
import pytest

from corridor import acquisition, engine, handoff, params


def engine_cells(block: np.ndarray, command: acquisition.Command) -> np.ndarray:
    """Lane energies from the same passes and engine calls as acquisition.search."""
    cells = np.zeros((command.bin_last - command.bin_first + 1, command.group_last - command.group_first + 1,
                      params.LANES), dtype=np.int64)
    for doppler_bin in range(command.bin_first, command.bin_last + 1):
        for groups in acquisition.pass_groups(command):
            plan = acquisition.plan_pass(command, doppler_bin, groups)
            stream = block[plan.start:plan.start + plan.length]
            for group, job in zip(plan.groups, plan.jobs):
                beats = engine.run_vector(job, stream)
                assert len(beats) == params.LANES
                for beat in beats:
                    cells[doppler_bin - command.bin_first, group - command.group_first, beat.lane] = beat.energy
    return cells


def noise_block(seed: int) -> np.ndarray:
    return acquisition.slot_signal(params.ACQ_BLOCK_SAMPLES, code=0, cn0_dbhz=None, amplitude=0.0,
                                   doppler_hz=0.0, rng=np.random.default_rng(seed))


def weak_block(seed: int) -> np.ndarray:
    # bin edge, lag edge, bits flipping at every edge, 500 Hz/s
    rng = np.random.default_rng(seed)
    return acquisition.slot_signal(params.ACQ_BLOCK_SAMPLES, code=9, cn0_dbhz=45.0, doppler_hz=-19875.0,
                                   doppler_rate=500.0, code_phase=2040.5, bits=[1, -1] * 4,
                                   carrier_phase=1.0, rng=rng)


def saturating_block(seed: int) -> np.ndarray:
    # full scale at a bin centre, so the period sums saturate the energy input
    return acquisition.slot_signal(params.ACQ_BLOCK_SAMPLES, code=9, cn0_dbhz=None, amplitude=125.0,
                                   noise_rms=0.0, doppler_hz=20000.0, code_phase=17.0)


def full_scale_block(seed: int) -> np.ndarray:
    return np.random.default_rng(seed).integers(-127, 128, size=(params.ACQ_BLOCK_SAMPLES, 2))


BLOCKS = {"noise": noise_block, "weak": weak_block, "saturating": saturating_block, "full-scale": full_scale_block}

COMMANDS = {
    "low bins, every group": acquisition.Command(code=9, bin_first=-80, bin_last=-78),
    "high bins, last groups": acquisition.Command(code=9, bin_first=78, bin_last=80, group_first=118,
                                                  group_last=127),
    "first groups": acquisition.Command(code=9, bin_first=-1, bin_last=1, group_first=0, group_last=4),
    "offset and code Doppler": acquisition.Command(code=9, code_rate=handoff.code_rate_for(15000.0),
                                                   carrier_offset=-123456789, bin_first=-2, bin_last=2,
                                                   group_first=40, group_last=47),
}


@pytest.mark.parametrize("block_name", sorted(BLOCKS))
@pytest.mark.parametrize("command_name", sorted(COMMANDS))
def test_cells_equal_engine_passes(block_name, command_name):
    block = BLOCKS[block_name](len(block_name) + len(command_name))
    command = COMMANDS[command_name]
    expected = engine_cells(block, command)
    cells = acquisition.cell_energies(block, command)
    mismatches = np.argwhere(cells != expected)
    assert cells.shape == expected.shape
    assert len(mismatches) == 0, (f"{len(mismatches)} cells differ, first at (bin, group, lane) "
                                  f"{tuple(int(v) for v in mismatches[0])}: {int(cells[tuple(mismatches[0])])} "
                                  f"against {int(expected[tuple(mismatches[0])])}")
    assert acquisition.search_vector(block, command) == acquisition.search(block, command)


def test_saturating_block_reaches_the_limit():
    block = saturating_block(0)
    command = acquisition.Command(code=9, bin_first=80, bin_last=80, group_first=0, group_last=2)
    limit = (1 << (params.ENERGY_SAT_BITS - 1)) - 1
    assert acquisition.cell_energies(block, command).max() >= 2 * limit * limit


def test_weak_signal_is_found():
    command = acquisition.Command(code=9, bin_first=-80, bin_last=-78, group_first=125, group_last=127)
    result = acquisition.search_vector(weak_block(3), command)
    assert result.best_bin in (-80, -79)
    assert result.best_lag % params.HALF_CHIPS in (2040, 2041)


def test_short_block_refused():
    command = acquisition.Command(code=9, bin_first=0, bin_last=0)
    block = noise_block(1)[:15000]
    with pytest.raises(ValueError):
        acquisition.search(block, command)
    with pytest.raises(ValueError):
        acquisition.cell_energies(block, command)


def test_rounding_guard_stops_the_search(monkeypatch):
    monkeypatch.setattr(acquisition, "ROUNDING_LIMIT", -1.0)
    with pytest.raises(RuntimeError):
        acquisition.cell_energies(noise_block(2), acquisition.Command(code=9, bin_first=0, bin_last=0))


def smooth(value: int) -> bool:
    for factor in (2, 3, 5):
        while value % factor == 0:
            value //= factor
    return value == 1


@pytest.mark.parametrize("count", [1, 7, 10245, 10368, 16385])
def test_transform_length(count):
    length = acquisition.transform_length(count)
    assert length >= count and smooth(length)
    assert not any(smooth(n) for n in range(count, length))
