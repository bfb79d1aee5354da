"""Acquisition search, bit-exact"""

import argparse
import math
import sys
import time
from dataclasses import dataclass, replace

import numpy as np

from corridor import engine, params

POOL_CLOCK = 125.0e6
R1_BOUND_DB = {"noise-free, amplitude 20": 0.1, "45 dB-Hz": 0.5}
PASS_OVERHEAD = 32
THRESHOLD_FRACTION_BITS = 8
FALSE_ALARM_PER_SEARCH = 1.0e-3
ROUNDING_LIMIT = 0.01


@dataclass(frozen=True)
class Command:
    code: int
    code_rate: int = params.CODE_RATE_NOMINAL
    carrier_offset: int = 0
    bin_first: int = -params.BIN_MAX
    bin_last: int = params.BIN_MAX
    group_first: int = 0
    group_last: int = params.LAG_GROUPS - 1


@dataclass(frozen=True)
class PassPlan:
    groups: tuple[int, ...]
    jobs: tuple[engine.EngineJob, ...]
    start: int
    length: int


@dataclass(frozen=True)
class EngineResult:
    group: int
    best_energy: int
    best_lag: int
    energy_sum: int


@dataclass(frozen=True)
class SearchResult:
    best_energy: int
    best_bin: int
    best_lag: int
    energy_sum: int
    cells: int
    cycles: int


# Pass construction

def lag_of(group: int, lane: int) -> int:
    return params.LANES * group + params.LANES - 1 - lane


def block_job(command: Command, doppler_bin: int, group: int) -> engine.EngineJob:
    """Engine state at block sample 0 for one bin and lag group."""
    frequency = engine.wrap_signed((engine.bin_word(doppler_bin) << 16) + command.carrier_offset, 48)
    return engine.EngineJob(
        acquisition=True,
        code=command.code,
        half_chip=lag_of(group, 0) % params.HALF_CHIPS,
        code_phase=0,
        code_rate=command.code_rate,
        carrier_phase=0,
        carrier_frequency=frequency,
        carrier_rate=0,
        dumps=params.ACQ_PERIODS,
        wait_epoch=False,
    )


def epochs_after(job: engine.EngineJob, count: int) -> list[int]:
    """Block samples of the first count epochs of a job that starts at block sample 0."""
    epochs = []
    position = 0
    state = job
    for _ in range(count):
        step = engine.first_epoch(state)
        position += step
        epochs.append(position)
        position += 1
        state = engine.advance(state, step + 1)
    return epochs


def plan_pass(command: Command, doppler_bin: int, groups: tuple[int, ...]) -> PassPlan:
    base = [block_job(command, doppler_bin, group) for group in groups]
    epochs = [epochs_after(job, params.ACQ_PERIODS + 1) for job in base]

    # start after the earliest first epoch, end after the last fourth dump
    earliest = min(e[0] for e in epochs)
    start = earliest + 1
    end = max(e[params.ACQ_PERIODS] for e in epochs)
    jobs = tuple(replace(engine.advance(job, start), wait_epoch=e[0] != earliest)
                 for job, e in zip(base, epochs))
    return PassPlan(tuple(groups), jobs, start, end - start + 1)


def pass_groups(command: Command) -> list[tuple[int, ...]]:
    groups = list(range(command.group_first, command.group_last + 1))
    size = params.ACQ_ENGINES_PER_PASS
    return [tuple(groups[i:i + size]) for i in range(0, len(groups), size)]


def pass_cycles(plan: PassPlan, overhead: int = PASS_OVERHEAD) -> int:
    return plan.length + overhead


# Pass and search

def run_pass(block: np.ndarray, plan: PassPlan) -> list[EngineResult]:
    if plan.start + plan.length > len(block):
        raise ValueError(f"pass needs samples up to {plan.start + plan.length}, block has {len(block)}")
    stream = block[plan.start:plan.start + plan.length]
    results = []
    for group, job in zip(plan.groups, plan.jobs):
        beats = engine.run_vector(job, stream)
        if len(beats) != params.LANES:
            raise RuntimeError(f"group {group}: {len(beats)} beats")
        energies = [beat.energy for beat in beats]
        lane = int(np.argmax(energies))
        results.append(EngineResult(group, energies[lane], lag_of(group, lane), sum(energies)))
    return results


def search(block: np.ndarray, command: Command, overhead: int = PASS_OVERHEAD) -> SearchResult:
    best = (-1, 0, 0)
    energy_sum = 0
    cells = 0
    cycles = 0
    for doppler_bin in range(command.bin_first, command.bin_last + 1):
        for groups in pass_groups(command):
            plan = plan_pass(command, doppler_bin, groups)
            cycles += pass_cycles(plan, overhead)
            for result in run_pass(block, plan):
                if result.best_energy > best[0]:
                    best = (result.best_energy, doppler_bin, result.best_lag)
                energy_sum += result.energy_sum
                cells += params.LANES
    return SearchResult(best[0], best[1], best[2], energy_sum, cells, cycles)


# Cell map, vectorized

def group_start(group: int) -> int:
    """Half-chip of lane 0 at block sample 0, as block_job sets it."""
    return lag_of(group, 0) % params.HALF_CHIPS


def half_chip_counts(command: Command, count: int) -> np.ndarray:
    """Code NCO carries before each block sample, from a zero code phase at sample 0."""
    total = np.arange(count, dtype=np.uint64) * np.uint64(command.code_rate)
    return (total >> np.uint64(32)).astype(np.int64)


def transform_length(count: int) -> int:
    """Smallest 2^a 3^b 5^c at or above count."""
    best = 1 << max(0, (count - 1).bit_length())
    power5 = 1
    while power5 < best:
        power3 = power5
        while power3 < best:
            length = power3
            while length < count:
                length *= 2
            best = min(best, length)
            power3 *= 3
        power5 *= 5
    return best


def wrap_correction(code: int) -> np.ndarray:
    """code(j + 2046 - lane) for j < lane, else 0, as a (15, 16) matrix."""
    j = np.arange(params.LANES - 1)[:, None]
    lane = np.arange(params.LANES)[None, :]
    chips = engine.code_table(code)[(j + params.HALF_CHIPS - lane) % params.HALF_CHIPS]
    return np.where(j < lane, chips, 0).astype(np.float64)


def cell_energies(block: np.ndarray, command: Command) -> np.ndarray:
    """Lane energies of every cell of a search, as (bins, groups, lanes) int64.

    Gives the energies of run_pass without the engine's per-sample loop. Samples that
    share a code half-chip are summed first, one linear correlation with the code per
    bin gives every lane of every period, and a short correction turns it into the
    engine's circular sum over one period.
    """
    block = np.asarray(block, dtype=np.int64).reshape(-1, 2)
    bins = np.arange(command.bin_first, command.bin_last + 1)
    groups = np.arange(command.group_first, command.group_last + 1)
    periods = params.ACQ_PERIODS
    span = params.HALF_CHIPS
    lanes = params.LANES

    # windows of each group, from its first epoch to its last dump
    starts = np.array([span - group_start(int(g)) for g in groups], dtype=np.int64)
    needed = int(starts.max()) + periods * span
    counts = half_chip_counts(command, len(block) + 1)
    if counts[-1] < needed:
        raise ValueError(f"search needs {needed} half-chips of samples, block has {len(block)} samples")
    first = np.searchsorted(counts, np.arange(needed + 1))
    block = block[:first[-1]]

    # carrier phase of each bin at every block sample
    words = np.array([engine.bin_word(int(b)) for b in bins], dtype=np.int64)
    step = ((((words << 16) + command.carrier_offset) & engine.MASK48) >> 16).astype(np.uint64)
    n = np.arange(len(block), dtype=np.uint64)
    phi = (((n[None, :] * step[:, None]) & np.uint64(engine.MASK32)) >> np.uint64(26)).astype(np.int64)

    # mix and sum the samples of each half-chip
    c = engine._COS[phi]
    s = engine._SIN[phi]
    z_i = np.add.reduceat(block[None, :, 0] * c + block[None, :, 1] * s, first[:-1], axis=1)
    z_q = np.add.reduceat(block[None, :, 1] * c - block[None, :, 0] * s, first[:-1], axis=1)

    # correlate with the code at every half-chip offset
    length = transform_length(needed + lanes)
    code = engine.code_table(command.code).astype(np.float64)
    spectrum = np.fft.fft(z_i + 1j * z_q, length, axis=1) * np.conj(np.fft.fft(code, length))
    linear = np.fft.ifft(spectrum, axis=1)
    rounded = np.rint(linear)
    error = float(np.abs(linear - rounded).max())
    if error > ROUNDING_LIMIT:
        raise RuntimeError(f"code correlation {error:.3g} from an integer")

    # move the lanes that run past the period end back to its start
    period_start = starts[:, None] + span * np.arange(periods)[None, :]
    head = period_start[:, :, None] + np.arange(lanes - 1)[None, None, :]
    fold_i = (z_i[:, head] - np.pad(z_i, ((0, 0), (0, lanes)))[:, head + span]).astype(np.float64)
    fold_q = (z_q[:, head] - np.pad(z_q, ((0, 0), (0, lanes)))[:, head + span]).astype(np.float64)
    correction = wrap_correction(command.code)
    position = period_start[:, :, None] + np.arange(lanes)[None, None, :]
    sums_i = rounded.real[:, position].astype(np.int64) + np.rint(fold_i @ correction).astype(np.int64)
    sums_q = rounded.imag[:, position].astype(np.int64) + np.rint(fold_q @ correction).astype(np.int64)

    # energy of each period, added over the four
    limit = (1 << (params.ENERGY_SAT_BITS - 1)) - 1
    energies = np.zeros((len(bins), len(groups), lanes), dtype=np.int64)
    for sums in (sums_i, sums_q):
        sums = ((sums + (1 << 31)) & engine.MASK32) - (1 << 31)
        scaled = np.clip(sums >> params.ENERGY_SHIFT, -limit, limit)
        energies += (scaled * scaled).sum(axis=2)
    return energies & engine.MASK40


def search_vector(block: np.ndarray, command: Command, overhead: int = PASS_OVERHEAD) -> SearchResult:
    """Same result as search, from cell_energies."""
    energies = cell_energies(block, command)
    flat = int(np.argmax(energies))
    bin_index, group_index, lane = np.unravel_index(flat, energies.shape)
    return SearchResult(int(energies.flat[flat]), command.bin_first + int(bin_index),
                        lag_of(command.group_first + int(group_index), int(lane)),
                        int(energies.sum(dtype=np.int64)), energies.size, search_cycles(command, overhead))


# Detection rule

def passes_threshold(best_energy: int, cells: int, energy_sum: int, threshold: int) -> bool:
    """best_energy * cells >= T * energy_sum with a non-zero sum, T in Q8.8."""
    return energy_sum != 0 and best_energy * cells << THRESHOLD_FRACTION_BITS >= threshold * energy_sum


def detected(result: SearchResult, threshold: int) -> bool:
    return passes_threshold(result.best_energy, result.cells, result.energy_sum, threshold)


def chi2_survival(x: float, dof: int) -> float:
    """P(X > x) for a central chi-square with an even number of degrees of freedom."""
    half = x / 2.0
    term = 1.0
    total = 1.0
    for i in range(1, dof // 2):
        term *= half / i
        total += term
    return math.exp(-half) * total


def noncentral_chi2_survival(x: float, dof: int, noncentrality: float) -> float:
    """P(X > x) for a noncentral chi-square, even dof, as a Poisson mixture."""
    mean = noncentrality / 2.0
    count = int(mean + 12 * math.sqrt(mean + 1) + 40)
    total = 0.0
    for j in range(count):
        weight = math.exp(-mean + j * math.log(mean) - math.lgamma(j + 1)) if mean > 0 else float(j == 0)
        total += weight * chi2_survival(x, dof + 2 * j)
    return min(1.0, total)


def cell_false_alarm(false_alarm: float, cells: int) -> float:
    return 1.0 - (1.0 - false_alarm) ** (1.0 / cells)


def threshold_ratio(false_alarm: float = FALSE_ALARM_PER_SEARCH,
                    cells: int = params.DOPPLER_BINS * params.LAGS) -> float:
    """Smallest T with P(max noise cell > T * mean cell) <= false_alarm."""
    dof = 2 * params.ACQ_PERIODS
    target = cell_false_alarm(false_alarm, cells)
    low, high = 1.0, 100.0
    for _ in range(200):
        middle = (low + high) / 2.0
        if chi2_survival(middle * dof, dof) > target:
            low = middle
        else:
            high = middle
    return high


def threshold_register(false_alarm: float = FALSE_ALARM_PER_SEARCH,
                       cells: int = params.DOPPLER_BINS * params.LAGS) -> int:
    return math.ceil(threshold_ratio(false_alarm, cells) * (1 << THRESHOLD_FRACTION_BITS))


# Timing

def search_cycles(command: Command, overhead: int = PASS_OVERHEAD) -> int:
    # pass lengths depend only on the code rate, so one bin is enough
    per_bin = sum(pass_cycles(plan_pass(command, 0, groups), overhead) for groups in pass_groups(command))
    return per_bin * (command.bin_last - command.bin_first + 1)


# Slot-level signal

def signal_amplitude(cn0_dbhz: float, rms: float = params.TARGET_RMS) -> float:
    return math.sqrt(10.0 ** (cn0_dbhz / 10.0) * 2.0 * rms * rms / params.SLOT_RATE)


def slot_signal(count: int, *, code: int, cn0_dbhz: float | None, doppler_hz: float,
                doppler_rate: float = 0.0, code_phase: float = 0.0, bits=None, bit_parity: int = 0,
                amplitude: float | None = None, noise_rms: float = params.TARGET_RMS,
                carrier_phase: float = 0.0, start: int = 0, rng=None) -> np.ndarray:
    """Requantized slot samples of one vehicle in noise, as (count, 2) integers.

    code_phase is the half-chip phase at sample 0 of the block, and start offsets the
    sample numbers so that a later dwell continues the same signal. A data bit spans two
    code periods, and its edges fall on the periods whose index has parity bit_parity.
    """
    rng = rng if rng is not None else np.random.default_rng()
    n = start + np.arange(count, dtype=np.float64)
    t = n / params.SLOT_RATE

    # code with code Doppler from the carrier
    half_chips = code_phase + 2.0 * params.CHIP_RATE * t + \
        2.0 * params.CHIP_RATE * (doppler_hz * t + 0.5 * doppler_rate * t * t) / params.NOMINAL_CARRIER
    replica = engine.code_table(code)[np.floor(half_chips).astype(np.int64) % params.HALF_CHIPS]

    # data bits over two code periods
    period = np.floor(half_chips / params.HALF_CHIPS).astype(np.int64)
    bit_index = (period - bit_parity) // 2
    if bits is None:
        data = 1
    else:
        bits = np.asarray(bits)
        data = bits[bit_index % len(bits)]

    # carrier and noise
    phase = carrier_phase + 2.0 * np.pi * (doppler_hz * t + 0.5 * doppler_rate * t * t)
    if amplitude is None:
        amplitude = signal_amplitude(cn0_dbhz, noise_rms)
    wave = amplitude * data * replica * np.exp(1j * phase)
    if noise_rms > 0:
        wave = wave + rng.normal(0, noise_rms, count) + 1j * rng.normal(0, noise_rms, count)
    out = np.stack([np.floor(wave.real + 0.5), np.floor(wave.imag + 0.5)], axis=1)
    return np.clip(out, -127, 127).astype(np.int64)


def edge_phase(epoch_sample: int, code_rate: int = params.CODE_RATE_NOMINAL) -> float:
    """Half-chip phase at block sample 0, half a half-chip from a lag, for a code epoch near epoch_sample."""
    phase = (-epoch_sample * code_rate / 2.0 ** 32) % params.HALF_CHIPS
    return math.floor(phase) + 0.5


def window_around(lag: float, doppler_hz: float, bins: int = 1, groups: int = 1) -> dict:
    centre_bin = math.floor(doppler_hz / params.BIN_HZ + 0.5)
    centre_group = int(math.floor(lag)) // params.LANES
    return dict(bin_first=max(-params.BIN_MAX, centre_bin - bins), bin_last=min(params.BIN_MAX, centre_bin + bins),
                group_first=max(0, centre_group - groups), group_last=min(params.LAG_GROUPS - 1, centre_group + groups))


# Runs

def fixed_dump_energy(block: np.ndarray, job: engine.EngineJob, periods: int, period_samples: int) -> list[int]:
    """Lane energies with dumps every period_samples from block sample 0 (the four-period buffer)."""
    phi, half_chip, _ = engine._trajectory(job, periods * period_samples)
    samples = block[:periods * period_samples]
    c = engine._COS[phi]
    s = engine._SIN[phi]
    y_i = samples[:, 0] * c + samples[:, 1] * s
    y_q = samples[:, 1] * c - samples[:, 0] * s
    code = engine.code_table(job.code)
    energies = [0] * params.LANES
    for index in range(periods):
        window = slice(index * period_samples, (index + 1) * period_samples)
        lanes = (half_chip[window][None, :] - np.arange(params.LANES)[:, None]) % params.HALF_CHIPS
        chips = code[lanes]
        for lane, (a, b) in enumerate(zip(chips @ y_i[window], chips @ y_q[window])):
            energies[lane] += engine.lane_energy(engine.wrap_signed(int(a), 32), engine.wrap_signed(int(b), 32))
    return energies


def run_r1(trials: int, seed: int) -> int:
    code = 7
    doppler_bin = 12
    doppler_hz = params.BIN_HZ * doppler_bin + params.BIN_HZ / 2
    print(f"r1: code {code}, Doppler {doppler_hz:.0f} Hz (bin edge), code half a half-chip from a lag, "
          f"{trials} trials per case at 45 dB-Hz", flush=True)
    rows = []
    for label, cn0, amplitude, noise, count in (("noise-free, amplitude 20", None, 20.0, 0.0, trials),
                                                ("45 dB-Hz", 45.0, None, params.TARGET_RMS, trials)):
        baseline = None
        for epoch_sample in (0, 1562, 3100):
            rng = np.random.default_rng(seed + epoch_sample)
            phase = edge_phase(epoch_sample)
            energies = []
            fixed = []
            hits = 0
            for trial in range(count):
                bits = rng.choice([-1, 1], size=8)
                block = slot_signal(params.ACQ_BLOCK_SAMPLES, code=code, cn0_dbhz=cn0, amplitude=amplitude,
                                    noise_rms=noise, doppler_hz=doppler_hz, code_phase=phase, bits=bits,
                                    bit_parity=trial % 2, carrier_phase=rng.uniform(0, 2 * np.pi), rng=rng)
                command = Command(code=code, **window_around(phase, doppler_hz))
                result = search(block, command)
                energies.append(result.best_energy)
                hits += detected(result, threshold_register(cells=result.cells))

                # four-period buffer with dumps at fixed block boundaries
                best_fixed = 0
                for b in range(command.bin_first, command.bin_last + 1):
                    for g in range(command.group_first, command.group_last + 1):
                        job = block_job(command, b, g)
                        best_fixed = max(best_fixed, max(fixed_dump_energy(block, job, 4, 3125)))
                fixed.append(best_fixed)
            mean = float(np.mean(energies))
            mean_fixed = float(np.mean(fixed))
            if baseline is None:
                baseline = mean
            stderr = float(np.std(energies) / math.sqrt(count)) if count > 1 else 0.0
            loss = 10 * math.log10(mean / baseline)
            loss_fixed = 10 * math.log10(mean_fixed / baseline)
            lowest_fixed = 10 * math.log10(min(fixed) / baseline)
            rows.append((label, epoch_sample, mean, stderr, loss, mean_fixed, loss_fixed, lowest_fixed))
            print(f"r1: {label}, epoch at {epoch_sample}: mean peak {mean:.4g} (+/- {stderr:.2g}), "
                  f"{loss:+.3f} dB, detected {hits}/{count}; four-period buffer {mean_fixed:.4g}, "
                  f"{loss_fixed:+.3f} dB", flush=True)

    # hold both designs to the same bound
    passed = failed = 0
    for label, epoch_sample, _, _, loss, _, loss_fixed, _ in rows:
        bound = R1_BOUND_DB[label]
        ok = abs(loss) <= bound
        passed += ok
        failed += not ok
        print(f"r1: {label}, epoch at {epoch_sample}: {loss:+.3f} dB against a bound of {bound} dB, "
              f"{'pass' if ok else 'FAIL'}; four-period buffer {loss_fixed:+.3f} dB, "
              f"{'inside' if abs(loss_fixed) <= bound else 'outside'} the bound")
    print()
    print("| Signal | Epoch at block sample | Mean peak energy | Std. error | Against epoch 0 | "
          "Four-period buffer, fixed dumps | Against epoch 0 | Lowest trial |")
    print("|---|---|---|---|---|---|---|---|")
    for label, epoch_sample, mean, stderr, loss, mean_fixed, loss_fixed, lowest_fixed in rows:
        print(f"| {label} | {epoch_sample:,} | {mean:,.0f} | {stderr:,.0f} | {loss:+.2f} dB | "
              f"{mean_fixed:,.0f} | {loss_fixed:+.2f} dB | {lowest_fixed:+.2f} dB |")
    print()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def run_lane_offset() -> int:
    code = 3
    print("lane-offset: noise-free amplitude 40, bin centre, integer lag, bits flipping at every bit edge",
          flush=True)
    rows = []
    for lane in (0, 4, 8, 12, 15):
        group = 40
        lag = lag_of(group, lane)
        energy = {}
        for label, bits in (("steady", [1] * 8), ("flipping", [1, -1] * 4)):
            block = slot_signal(params.ACQ_BLOCK_SAMPLES, code=code, cn0_dbhz=None, amplitude=40.0,
                                noise_rms=0.0, doppler_hz=0.0, code_phase=float(lag), bits=bits)
            command = Command(code=code, bin_first=0, bin_last=0, group_first=group, group_last=group)
            result = run_pass(block, plan_pass(command, 0, (group,)))[0]
            if result.best_lag != lag:
                print(f"lane-offset: FAIL lane {lane}: peak at lag {result.best_lag}, expected {lag}")
                return 1
            energy[label] = result.best_energy
        loss = 10 * math.log10(energy["flipping"] / energy["steady"])
        expected = 10 * math.log10((2 + 2 * (1 - 2 * lane / params.HALF_CHIPS) ** 2) / 4)
        rows.append((lane, energy["steady"], energy["flipping"], loss, expected))
        print(f"lane-offset: lane {lane}: {loss:+.4f} dB measured, {expected:+.4f} dB expected", flush=True)
    print()
    print("| Lane | Energy, steady bits | Energy, two bit flips | Loss | (1 - 2j/2046)^2 on two periods |")
    print("|---|---|---|---|---|")
    for lane, steady, flipping, loss, expected in rows:
        print(f"| {lane} | {steady:,} | {flipping:,} | {loss:+.3f} dB | {expected:+.3f} dB |")
    failed = sum(abs(loss - expected) > 0.005 for _, _, _, loss, expected in rows)
    print()
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def run_detection(trials: int, seed: int) -> int:
    dof = 2 * params.ACQ_PERIODS
    cells = params.DOPPLER_BINS * params.LAGS
    ratio = threshold_ratio()
    register = threshold_register()
    print(f"detection: {cells} cells, T = {ratio:.4f} ({register} in Q8.8), "
          f"cell false-alarm {cell_false_alarm(FALSE_ALARM_PER_SEARCH, cells):.3e}", flush=True)

    # analytic detection at the four cell positions of the worst case
    coherent = 10.0 ** 4.5 * params.CODE_LENGTH / params.CHIP_RATE
    doppler_loss = (math.sin(math.pi / 4) / (math.pi / 4)) ** 2
    code_loss = 0.75 ** 2
    print(f"detection: coherent SNR per period {10 * math.log10(coherent):.2f} dB, Doppler edge "
          f"{10 * math.log10(doppler_loss):.2f} dB, lag edge {10 * math.log10(code_loss):.2f} dB", flush=True)

    # measure the cell statistics of the bit-exact engine
    rng = np.random.default_rng(seed)
    noise_cells = []
    signal_cells = []
    code = 11
    doppler_hz = params.BIN_HZ * -23 + params.BIN_HZ / 2
    started = time.perf_counter()
    for trial in range(trials):
        phase = edge_phase(int(rng.integers(0, 3125)))
        bits = rng.choice([-1, 1], size=8)
        block = slot_signal(params.ACQ_BLOCK_SAMPLES, code=code, cn0_dbhz=45.0, doppler_hz=doppler_hz,
                            code_phase=phase, bits=bits, bit_parity=trial % 2,
                            carrier_phase=rng.uniform(0, 2 * np.pi), rng=rng)
        noise = slot_signal(params.ACQ_BLOCK_SAMPLES, code=code, cn0_dbhz=None, amplitude=0.0,
                            doppler_hz=0.0, rng=rng)
        command = Command(code=code, **window_around(phase, doppler_hz, bins=1, groups=1))
        truth_lags = {int(math.floor(phase)) % params.HALF_CHIPS, (int(math.floor(phase)) + 1) % params.HALF_CHIPS}
        truth_bins = {-23, -22}
        for source, data in (("signal", block), ("noise", noise)):
            for doppler_bin in range(command.bin_first, command.bin_last + 1):
                for groups in pass_groups(command):
                    plan = plan_pass(command, doppler_bin, groups)
                    stream = data[plan.start:plan.start + plan.length]
                    for group, job in zip(groups, plan.jobs):
                        for beat in engine.run_vector(job, stream):
                            lag = lag_of(group, beat.lane) % params.HALF_CHIPS
                            if source == "noise":
                                noise_cells.append(beat.energy)
                            elif doppler_bin in truth_bins and lag in truth_lags:
                                signal_cells.append(beat.energy)
        print(f"detection: bit-exact trial {trial + 1}/{trials}, {time.perf_counter() - started:.1f} s", flush=True)
    noise_cells = np.array(noise_cells, dtype=np.float64)
    signal_cells = np.array(signal_cells, dtype=np.float64)
    sigma2 = noise_cells.mean() / dof
    spread = noise_cells.var() / noise_cells.mean() ** 2
    measured_lambda = signal_cells.mean() / sigma2 - dof
    predicted_lambda = 2.0 * coherent * params.ACQ_PERIODS * doppler_loss * code_loss
    print(f"detection: noise cells {len(noise_cells)}, var/mean^2 {spread:.4f} (chi-square 8 dof: 0.25)")
    print(f"detection: signal cells {len(signal_cells)}, noncentrality {measured_lambda:.1f} measured, "
          f"{predicted_lambda:.1f} predicted")

    # detection probability from the measured and predicted noncentrality
    threshold = register / (1 << THRESHOLD_FRACTION_BITS) * dof
    rows = []
    for label, lam in (("predicted, worst-case cell", predicted_lambda),
                       ("measured, bit-exact cells", measured_lambda),
                       ("predicted, centred cell", 2.0 * coherent * params.ACQ_PERIODS)):
        pd = noncentral_chi2_survival(threshold, dof, lam)
        rows.append((label, lam, pd))
    cn0_rows = []
    for cn0 in (36.0, 38.0, 40.0, 42.0, 45.0):
        lam = 2.0 * 10.0 ** (cn0 / 10.0) * 0.002 * params.ACQ_PERIODS * doppler_loss * code_loss
        cn0_rows.append((cn0, noncentral_chi2_survival(threshold, dof, lam)))
    pfa = 1.0 - (1.0 - chi2_survival(threshold, dof)) ** cells
    print()
    print(f"False alarm per full search at T = {register}/256: {pfa:.3e}")
    print()
    print("| Case at 45 dB-Hz | Noncentrality | Detection probability, one cell |")
    print("|---|---|---|")
    for label, lam, pd in rows:
        print(f"| {label} | {lam:.1f} | {'above 0.999999' if pd > 0.999999 else f'{pd:.6f}'} |")
    print()
    print("| C/N0, worst-case cell | Detection probability |")
    print("|---|---|")
    for cn0, pd in cn0_rows:
        print(f"| {cn0:.0f} dB-Hz | {pd:.4f} |")

    # compare the bit-exact cells with the chi-square model
    checks = [abs(spread - 0.25) <= 0.03, abs(measured_lambda / predicted_lambda - 1) <= 0.1,
              abs(pfa - FALSE_ALARM_PER_SEARCH) <= 0.05 * FALSE_ALARM_PER_SEARCH]
    print()
    print(f"{sum(checks)} passed, {len(checks) - sum(checks)} failed")
    return 0 if all(checks) else 1


def run_timing(overhead: int) -> int:
    command = Command(code=0)
    plans = [plan_pass(command, 0, groups) for groups in pass_groups(command)]
    lengths = sorted({plan.length for plan in plans})
    cycles = search_cycles(command, overhead)
    seconds = cycles / POOL_CLOCK
    print(f"timing: pass lengths {lengths} samples, {len(plans)} passes per bin, overhead {overhead}")
    print()
    print("| Quantity | Value |")
    print("|---|---|")
    print(f"| Passes per bin | {len(plans)} |")
    print(f"| Stream, passes of groups 3p to 3p + 2 | {plans[0].length:,} samples |")
    print(f"| Stream, last pass (groups 126 and 127) | {plans[-1].length:,} samples |")
    print(f"| Overhead per pass | {overhead} cycles |")
    print(f"| Cycles per bin | {cycles // params.DOPPLER_BINS:,} |")
    print(f"| Cycles per full search | {cycles:,} |")
    print(f"| Time at 125 MHz | {seconds:.4f} s |")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(prog="python3 -m corridor.acquisition")
    parser.add_argument("run", choices=["r1", "lane-offset", "detection", "timing"])
    parser.add_argument("--trials", type=int, default=24)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--overhead", type=int, default=PASS_OVERHEAD)
    args = parser.parse_args()
    if args.run == "r1":
        return run_r1(args.trials, args.seed)
    if args.run == "lane-offset":
        return run_lane_offset()
    if args.run == "detection":
        return run_detection(args.trials, args.seed)
    return run_timing(args.overhead)


if __name__ == "__main__":
    sys.exit(main())
