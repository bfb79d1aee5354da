"""Detection, false alarm and bit error rate by trial"""

import os

# One BLAS thread per worker, so that the worker count is the core count
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import math
import sys
import time
from multiprocessing import Pool

import numpy as np

from corridor import acquisition, engine, params, tracker

THRESHOLD = 1787
CELLS = params.DOPPLER_BINS * params.LAGS
DOF = 2 * params.ACQ_PERIODS
TAIL_REGISTERS = (1344, 1408, 1472, 1536, 1600, 1664, 1728, 1787)
RATE_MAX = 500.0
DOPPLER_MAX = 20000.0
TAIL_CONFIDENCE = 0.99
RATE_CONFIDENCE = 0.95
SETTLE_DWELLS = 300


# Confidence bounds

def poisson_cdf(count: int, mean: float) -> float:
    if mean <= 0.0:
        return 1.0
    i = np.arange(count + 1, dtype=np.float64)
    log_factorial = np.concatenate(([0.0], np.cumsum(np.log(np.arange(1, count + 1, dtype=np.float64)))))
    return float(np.exp(-mean + i * math.log(mean) - log_factorial).sum())


def poisson_bounds(count: int, confidence: float, two_sided: bool = True) -> tuple[float, float]:
    """Exact (Garwood) bounds on a Poisson mean from one count."""
    alpha = (1.0 - confidence) / (2.0 if two_sided else 1.0)

    def solve(target, tail):
        low, high = 0.0, count + 30.0 * math.sqrt(count + 1.0) + 30.0
        for _ in range(200):
            middle = (low + high) / 2.0
            if tail(middle) > target:
                low = middle
            else:
                high = middle
        return (low + high) / 2.0

    upper = solve(alpha, lambda mean: poisson_cdf(count, mean))
    lower = 0.0 if count == 0 else solve(1.0 - alpha, lambda mean: poisson_cdf(count - 1, mean))
    return lower, upper


def binomial_upper(failures: int, trials: int, confidence: float = RATE_CONFIDENCE) -> float:
    """One-sided exact (Clopper-Pearson) upper bound on a rate."""
    if failures >= trials:
        return 1.0
    log_choose = [math.lgamma(trials + 1) - math.lgamma(i + 1) - math.lgamma(trials - i + 1)
                  for i in range(failures + 1)]

    def cdf(p):
        return sum(math.exp(c + i * math.log(p) + (trials - i) * math.log1p(-p)) for i, c in enumerate(log_choose))

    low, high = 0.0, 1.0
    for _ in range(200):
        middle = (low + high) / 2.0
        if cdf(middle) > 1.0 - confidence:
            low = middle
        else:
            high = middle
    return high


def binomial_lower(successes: int, trials: int, confidence: float = RATE_CONFIDENCE) -> float:
    return 1.0 - binomial_upper(trials - successes, trials, confidence)


def cell_probability(register: int) -> float:
    return acquisition.chi2_survival(register / 256.0 * DOF, DOF)


def run_pool(function, tasks: list, workers: int, label: str) -> list:
    started = time.perf_counter()
    results = []
    step = max(1, len(tasks) // 20)
    with Pool(workers) as pool:
        for result in pool.imap(function, tasks, chunksize=4):
            results.append(result)
            if len(results) % step == 0 or len(results) == len(tasks):
                print(f"{label}: {len(results)}/{len(tasks)} done, {time.perf_counter() - started:.0f} s",
                      flush=True)
    return results


# Full searches against the engine passes

def equal_block(kind: str, seed: int) -> tuple[np.ndarray, acquisition.Command]:
    rng = np.random.default_rng([seed, 3])
    code = int(rng.integers(0, params.CODE_NUMBERS))
    if kind == "noise":
        block = acquisition.slot_signal(params.ACQ_BLOCK_SAMPLES, code=code, cn0_dbhz=None, amplitude=0.0,
                                        doppler_hz=0.0, rng=rng)
    elif kind == "vehicle":
        block = acquisition.slot_signal(params.ACQ_BLOCK_SAMPLES, code=code, cn0_dbhz=45.0,
                                        doppler_hz=float(rng.uniform(-DOPPLER_MAX, DOPPLER_MAX)),
                                        doppler_rate=RATE_MAX, code_phase=float(rng.uniform(0, params.HALF_CHIPS)),
                                        bits=list(rng.choice([-1, 1], size=8)), rng=rng)
    else:
        block = rng.integers(-127, 128, size=(params.ACQ_BLOCK_SAMPLES, 2))
    return block, acquisition.Command(code=code)


def engine_bin(arguments: tuple) -> tuple:
    kind, seed, doppler_bin = arguments
    block, command = equal_block(kind, seed)
    row = np.zeros((params.LAG_GROUPS, params.LANES), dtype=np.int64)
    for groups in acquisition.pass_groups(command):
        plan = acquisition.plan_pass(command, doppler_bin, groups)
        stream = block[plan.start:plan.start + plan.length]
        for group, job in zip(plan.groups, plan.jobs):
            for beat in engine.run_vector(job, stream):
                row[group, beat.lane] = beat.energy
    return kind, doppler_bin, row


def run_equal(kinds: list[str], workers: int, seed: int) -> int:
    print(f"equal: full searches of {', '.join(kinds)} blocks, engine passes against cell_energies, "
          f"{workers} workers", flush=True)
    bins = range(-params.BIN_MAX, params.BIN_MAX + 1)
    tasks = [(kind, seed, doppler_bin) for kind in kinds for doppler_bin in bins]
    rows = run_pool(engine_bin, tasks, workers, "equal")
    checks = []
    for kind in kinds:
        block, command = equal_block(kind, seed)
        started = time.perf_counter()
        cells = acquisition.cell_energies(block, command)
        elapsed = time.perf_counter() - started
        expected = np.stack([row for name, _, row in sorted(rows, key=lambda r: r[1]) if name == kind])
        differ = int(np.count_nonzero(cells != expected))
        print(f"equal: {kind}: {cells.size} cells, {differ} differ, largest energy {int(expected.max())}, "
              f"vectorized search {elapsed:.2f} s", flush=True)
        checks.append((f"{kind}: every cell equal", differ == 0 and cells.shape == expected.shape))
    return report(checks)


# Noise-only searches

def cells_over(energies: np.ndarray, total: int, register: int) -> int:
    """Cells that would pass the detection rule at this register value."""
    bound = -(-register * total // (energies.size << acquisition.THRESHOLD_FRACTION_BITS))
    return int(np.count_nonzero(energies >= bound))


def noise_level(command: acquisition.Command, noise_rms: float = params.TARGET_RMS) -> np.ndarray:
    """Expected noise cell energy of each bin, from the noise variance and the carrier table."""
    count = round(params.HALF_CHIPS * 2.0 ** 32 / command.code_rate * (params.ACQ_PERIODS + 1))
    n = np.arange(count, dtype=np.uint64)
    levels = []
    for doppler_bin in range(command.bin_first, command.bin_last + 1):
        step = ((((engine.bin_word(doppler_bin) << 16) + command.carrier_offset) & engine.MASK48) >> 16)
        phi = ((n * np.uint64(step)) & np.uint64(engine.MASK32)) >> np.uint64(26)
        gain = float(np.mean(engine._COS[phi] ** 2 + engine._SIN[phi] ** 2))

        # rounded Gaussian samples, then the floor of the shift adds about 1/3 to each square
        variance = (noise_rms ** 2 + 1.0 / 12.0) * gain * params.HALF_CHIPS * 2.0 ** 32 / command.code_rate
        levels.append(DOF * (variance / 4.0 ** params.ENERGY_SHIFT + 1.0 / 3.0))
    return np.array(levels)


NOISE_LEVEL = noise_level(acquisition.Command(code=0))


def noise_search(arguments: tuple) -> tuple:
    seed, index = arguments
    rng = np.random.default_rng([seed, index])
    code = int(rng.integers(0, params.CODE_NUMBERS))
    block = acquisition.slot_signal(params.ACQ_BLOCK_SAMPLES, code=code, cn0_dbhz=None, amplitude=0.0,
                                    doppler_hz=0.0, rng=rng)
    command = acquisition.Command(code=code)
    energies = acquisition.cell_energies(block, command)
    total = int(energies.sum(dtype=np.int64))
    best = int(energies.max())
    exceed = [cells_over(energies, total, register) for register in TAIL_REGISTERS]

    # the same cells against the known noise level instead of the search's own mean
    ratio = energies / NOISE_LEVEL[:, None, None]
    known = [int(np.count_nonzero(ratio >= register / 256.0)) for register in TAIL_REGISTERS]
    alarm = acquisition.passes_threshold(best, energies.size, total, THRESHOLD)
    return alarm, best * energies.size / total, tuple(exceed), tuple(known), float(ratio.mean())


def tail_table(counts: np.ndarray, searches: int, two_sided: bool) -> tuple[list, float]:
    """Counted against predicted cells at each register value, with the clustering they show."""
    print("| T (Q8.8) | T | Predicted cells | Counted cells | Interval (99%) | Counted / predicted | "
          "Dispersion | Searches with one or more |")
    print("|---|---|---|---|---|---|---|---|")
    checks = []
    dispersion_floor = 1.0
    for column, register in enumerate(TAIL_REGISTERS):
        per_search = counts[:, column]
        total = int(per_search.sum())
        predicted = searches * CELLS * cell_probability(register)

        # quasi-Poisson interval, widened by the clustering seen at this or any lower threshold
        dispersion = float(per_search.var(ddof=1) / per_search.mean()) if total else 1.0
        dispersion_floor = max(dispersion_floor, dispersion)
        low, high = poisson_bounds(round(total / dispersion_floor), TAIL_CONFIDENCE)
        low *= dispersion_floor
        high *= dispersion_floor
        if two_sided:
            checks.append((f"T = {register}: prediction {predicted:.1f} in {low:.1f} .. {high:.1f}",
                           low <= predicted <= high))
        else:
            checks.append((f"T = {register}: prediction {predicted:.1f} not below {low:.1f}", predicted >= low))
        print(f"| {register:,} | {register / 256:.3f} | {predicted:,.1f} | {total:,} | {low:,.1f} to {high:,.1f} | "
              f"{total / predicted:.3f} | {dispersion:.2f} | {np.count_nonzero(per_search)} |")
    return checks, dispersion_floor


def run_false_alarm(searches: int, workers: int, seed: int) -> int:
    print(f"false-alarm: {searches} full noise-only searches of {CELLS} cells on {workers} workers, "
          f"T = {THRESHOLD}/256", flush=True)
    results = run_pool(noise_search, [(seed, k) for k in range(searches)], workers, "false-alarm")
    alarms = sum(r[0] for r in results)
    ratios = np.array([r[1] for r in results])
    counts = np.array([r[2] for r in results], dtype=np.int64)
    known = np.array([r[3] for r in results], dtype=np.int64)
    levels = np.array([r[4] for r in results])
    checks = []

    # false alarms per search
    analytic = 1.0 - (1.0 - cell_probability(THRESHOLD)) ** CELLS
    low, high = poisson_bounds(alarms, RATE_CONFIDENCE)
    _, one_sided = poisson_bounds(alarms, RATE_CONFIDENCE, two_sided=False)
    print()
    print(f"false-alarm: {alarms} of {searches} searches passed the rule, {alarms / searches:.2e} per search, "
          f"95% interval {low / searches:.2e} to {high / searches:.2e}, one-sided bound {one_sided / searches:.2e}; "
          f"analytic for independent cells {analytic:.3e}")
    print(f"false-alarm: largest best-to-mean ratio {ratios.max():.3f}, median {np.median(ratios):.3f}; "
          f"search mean over the known noise level {levels.mean():.4f}, standard deviation {levels.std():.4f}")
    checks.append(("false alarms per search at most 1e-3", low / searches <= acquisition.FALSE_ALARM_PER_SEARCH))

    # cells against the known noise level test the chi-square model itself
    print()
    print("false-alarm: cells over T times the known noise level, against chi-square with 8 degrees of freedom")
    print()
    model_checks, _ = tail_table(known, searches, two_sided=True)
    checks += [(f"known level, {label}", ok) for label, ok in model_checks]

    # the rule's own normalization must not raise the tail above the model
    print()
    print("false-alarm: cells passing the detection rule (T times the search mean)")
    print()
    rule_checks, dispersion = tail_table(counts, searches, two_sided=False)
    checks += [(f"rule, {label}", ok) for label, ok in rule_checks]

    # union bound on the false-alarm rate from the counted tail at the register value
    at_threshold = int(counts[:, TAIL_REGISTERS.index(THRESHOLD)].sum())
    _, tail_high = poisson_bounds(round(at_threshold / dispersion), RATE_CONFIDENCE, two_sided=False)
    print()
    print(f"false-alarm: {at_threshold} cells over T = {THRESHOLD}/256 in {searches} searches, so at most "
          f"{tail_high * dispersion / searches:.2e} false alarms per search (one-sided 95%, union bound)")
    return report(checks)


# Searches with a vehicle

def vehicle_trial(arguments: tuple) -> tuple:
    seed, index, case, cn0 = arguments
    rng = np.random.default_rng([seed, index, 1 if case == "edge" else 0])
    code = int(rng.integers(0, params.CODE_NUMBERS))
    rate = float(rng.uniform(-RATE_MAX, RATE_MAX))
    if case == "edge":
        # midway between two bins and two lags, the lower lag on lane 15, bits flipping at every edge
        doppler_bin = int(rng.integers(-params.BIN_MAX, params.BIN_MAX))
        doppler = params.BIN_HZ * doppler_bin + params.BIN_HZ / 2
        phase = params.LANES * int(rng.integers(0, params.LAG_GROUPS - 1)) + 0.5
        bits = [1, -1] * 4
        rate = math.copysign(RATE_MAX, rate)
    else:
        doppler = float(rng.uniform(-DOPPLER_MAX, DOPPLER_MAX))
        phase = float(rng.uniform(0, params.HALF_CHIPS))
        bits = list(rng.choice([-1, 1], size=8))
    parity = int(rng.integers(0, 2))
    block = acquisition.slot_signal(params.ACQ_BLOCK_SAMPLES, code=code, cn0_dbhz=cn0, doppler_hz=doppler,
                                    doppler_rate=rate, code_phase=phase, bits=bits, bit_parity=parity,
                                    carrier_phase=float(rng.uniform(0, 2 * np.pi)), rng=rng)
    result = acquisition.search_vector(block, acquisition.Command(code=code))
    passed = acquisition.detected(result, THRESHOLD)

    # the peak must lie in a bin and on a lag next to the vehicle
    middle = doppler + rate * params.ACQ_BLOCK_SAMPLES / 2 / params.SLOT_RATE
    bin_error = abs(result.best_bin * params.BIN_HZ - middle) / params.BIN_HZ
    lag_error = abs((result.best_lag - phase + params.HALF_CHIPS / 2) % params.HALF_CHIPS - params.HALF_CHIPS / 2)
    placed = bin_error <= 1.0 and lag_error <= 1.5
    margin = 10 * math.log10(result.best_energy * result.cells * 256 / (THRESHOLD * result.energy_sum))
    return passed, placed, margin, bin_error, lag_error


def worst_cell_probability(cn0: float) -> float:
    """Analytic detection probability of one cell midway between two bins and two lags."""
    period = params.CODE_LENGTH / params.CHIP_RATE
    doppler_loss = (math.sin(math.pi * params.BIN_HZ / 2 * period) / (math.pi * params.BIN_HZ / 2 * period)) ** 2
    code_loss = 0.75 ** 2
    noncentrality = 2.0 * 10.0 ** (cn0 / 10.0) * period * params.ACQ_PERIODS * doppler_loss * code_loss
    return acquisition.noncentral_chi2_survival(THRESHOLD / 256.0 * DOF, DOF, noncentrality)


def run_detect(trials: int, cn0: float, cases: list[str], workers: int, seed: int) -> int:
    analytic = worst_cell_probability(cn0)
    print(f"detect: {trials} full searches per case at {cn0} dB-Hz on {workers} workers, T = {THRESHOLD}/256, "
          f"Doppler rate up to {RATE_MAX:.0f} Hz/s; one worst-case cell is detected with probability "
          f"{analytic:.7f}", flush=True)
    checks = []
    rows = []
    for case in cases:
        results = run_pool(vehicle_trial, [(seed, k, case, cn0) for k in range(trials)], workers, f"detect {case}")
        found = sum(passed and placed for passed, placed, _, _, _ in results)
        below = sum(not passed for passed, _, _, _, _ in results)
        misplaced = sum(passed and not placed for passed, placed, _, _, _ in results)
        margins = np.array([margin for _, _, margin, _, _ in results])
        lowest = binomial_lower(found, trials)
        upper = binomial_upper(trials - found, trials)
        rows.append((case, found, below, misplaced, lowest, upper, margins))
        print(f"detect {case}: {found}/{trials} found, {below} below the threshold, {misplaced} on a wrong cell, "
              f"margin lowest {margins.min():+.2f} dB, median {np.median(margins):+.2f} dB; "
              f"detection probability at least {lowest:.5f} (one-sided 95%)", flush=True)

        # a miss is a failure where the worst cell alone expects none, else the search must match that cell
        if (1.0 - analytic) * trials < 0.01:
            checks.append((f"{case}: no miss", found == trials))
        else:
            highest = 1.0 - binomial_lower(trials - found, trials)
            checks.append((f"{case}: detection probability up to {highest:.4f} against {analytic:.4f} for the "
                           f"worst cell", highest >= analytic))
    print()
    print("| Case | Trials | Found | Below threshold | Wrong cell | Miss rate, one-sided 95% bound | "
          "Margin over T, lowest | Median |")
    print("|---|---|---|---|---|---|---|---|")
    for case, found, below, misplaced, lowest, upper, margins in rows:
        print(f"| {case} | {trials:,} | {found:,} | {below} | {misplaced} | below {upper:.2e} | "
              f"{margins.min():+.2f} dB | {np.median(margins):+.2f} dB |")
    return report(checks)


# Telemetry bits

def aligned_errors(decided: np.ndarray, sent: np.ndarray) -> tuple[int, int]:
    """Bit errors at the offset and Costas sign that best match the sent bits, and that offset."""
    agreement = np.correlate(sent, decided, mode="valid")
    offset = int(np.argmax(np.abs(agreement)))
    return (len(decided) - int(abs(agreement[offset]))) // 2, offset


def tracking_run(arguments: tuple) -> tuple:
    seed, index, cn0, dwells = arguments
    rng = np.random.default_rng([seed, index, 2])
    rate = float(rng.uniform(-RATE_MAX, RATE_MAX))
    vehicle = tracker.Vehicle(code=int(rng.integers(0, params.CODE_NUMBERS)), cn0=cn0,
                              doppler=float(rng.uniform(-DOPPLER_MAX, DOPPLER_MAX)), doppler_rate=rate,
                              code_phase=float(rng.uniform(0, params.HALF_CHIPS)),
                              carrier_phase=float(rng.uniform(0, 2 * np.pi)), bit_parity=int(rng.integers(0, 2)))
    track_seed = int(rng.integers(0, 1 << 31))
    out = tracker.simulate(vehicle, dwells, seed=track_seed, carrier_rate=tracker.rate_word(rate))

    # The tracker dates each record without code Doppler, which drifts by a bit within
    # a long run at high Doppler, so the decisions are matched to the sent bits directly.
    sent = 1 - 2 * np.random.default_rng(track_seed).integers(0, 2, size=dwells // 2 + 4)
    decisions = out["decisions"]
    decided = np.array([d for d, _, _ in decisions], dtype=np.int64)
    errors, offset = aligned_errors(decided, sent)
    head = min(len(decisions), 200)
    dated = all(decisions[k][1] == sent[offset + k] for k in range(head))
    dated_errors, _ = tracker.bit_errors(decisions)

    history = out["history"]
    prompt = np.abs(np.array(history["prompt_i"][SETTLE_DWELLS:], dtype=np.float64))
    tracked = len(history["frame"])
    unlocked = int(np.count_nonzero(~np.array(history["carrier_lock"][SETTLE_DWELLS:], dtype=bool)))
    return errors, len(decided), tracked, unlocked, dated, dated_errors, float(prompt.mean()), float(prompt.std())


def run_ber(runs: int, dwells: int, cn0: float, workers: int, seed: int) -> int:
    print(f"ber: {runs} tracks of {dwells} dwells at {cn0} dB-Hz on {workers} workers, Doppler within "
          f"{DOPPLER_MAX:.0f} Hz, rate within {RATE_MAX:.0f} Hz/s with r from the predict", flush=True)
    results = run_pool(tracking_run, [(seed, k, cn0, dwells) for k in range(runs)], workers, "ber")
    errors = sum(r[0] for r in results)
    bits = sum(r[1] for r in results)
    short = sum(r[2] < dwells for r in results)
    unlocked = sum(r[3] for r in results)
    undated = sum(not r[4] for r in results)
    dated_errors = sum(r[5] for r in results)
    upper = binomial_upper(errors, bits)

    # bit decision SNR, two dwells of prompt I per bit
    snr = np.array([mean / spread for *_, mean, spread in results])
    decision = math.sqrt(2.0) * float(snr.mean())
    gaussian = 0.5 * math.erfc(decision / math.sqrt(2.0))
    ideal = math.sqrt(2.0 * 10.0 ** (cn0 / 10.0) / params.BIT_RATE)
    print()
    print(f"ber: {bits} bits, {errors} errors, bit error rate below {upper:.2e} (one-sided 95%)")
    print(f"ber: {short} tracks ended early, {unlocked} dwells out of carrier lock after dwell {SETTLE_DWELLS}")
    print(f"ber: {undated} tracks whose first 200 matched bits differ from the tracker's own dating, "
          f"{dated_errors} errors by that dating over the whole runs")
    print(f"ber: bit decision SNR {20 * math.log10(decision):.2f} dB measured, {20 * math.log10(ideal):.2f} dB ideal "
          f"(Eb/N0 {10 * math.log10(ideal ** 2 / 2):.2f} dB), lowest track {20 * math.log10(math.sqrt(2) * snr.min()):.2f} dB, "
          f"Gaussian error rate at the measured SNR {gaussian:.1e}")
    checks = [("no bit error", errors == 0), ("every track ran to the end", short == 0),
              ("matched bits agree with the tracker's dating at the start of every track", undated == 0),
              ("carrier lock held after settling", unlocked == 0),
              ("decision SNR within 1 dB of ideal", 20 * math.log10(ideal / decision) <= 1.0)]
    return report(checks)


def report(checks: list[tuple[str, bool]]) -> int:
    print()
    for label, ok in checks:
        print(f"{'pass' if ok else 'FAIL'}: {label}")
    failed = sum(not ok for _, ok in checks)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main() -> int:
    parser = argparse.ArgumentParser(prog="python3 -m corridor.detection")
    parser.add_argument("run", choices=["equal", "false-alarm", "detect", "ber"])
    parser.add_argument("--searches", type=int, default=20000)
    parser.add_argument("--trials", type=int, default=5000)
    parser.add_argument("--cases", default="random,edge")
    parser.add_argument("--cn0", type=float, default=45.0)
    parser.add_argument("--runs", type=int, default=100)
    parser.add_argument("--dwells", type=int, default=50000)
    parser.add_argument("--workers", type=int, default=5)
    parser.add_argument("--blocks", default="noise,vehicle,full-scale")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.perf_counter()
    if args.run == "equal":
        status = run_equal(args.blocks.split(","), args.workers, args.seed)
    elif args.run == "false-alarm":
        status = run_false_alarm(args.searches, args.workers, args.seed)
    elif args.run == "detect":
        status = run_detect(args.trials, args.cn0, args.cases.split(","), args.workers, args.seed)
    else:
        status = run_ber(args.runs, args.dwells, args.cn0, args.workers, args.seed)
    print(f"{args.run}: {time.perf_counter() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
