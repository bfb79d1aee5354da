"""Time base reference from the specification's rules"""

import math
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK42 = (1 << 42) - 1
MASK48 = (1 << 48) - 1

# Figures of the time base specification
NOMINAL_SAMPLES = 100_000_000
NOMINAL_CYCLES = 62_500_000
SAMPLE_WINDOW = 12_207
PPS_WINDOW = 62_562_500
PPS_MARGIN = 62_500
GATE_CYCLES = 62_500
GATE_EDGES = 10_000
SECOND_EDGES = 10_000_000
SILENCE_CYCLES = 7
RETURN_CYCLES = 4_096
STOP_SEEN_NS = 65
STOP_UNSEEN_NS = 15
RELEASE_AHEAD = 200
LATCH_AHEAD = 202
SETTLING_FRAMES = 8
WINDOW_CYCLES = 1 << 26
COUNT_CYCLES = WINDOW_CYCLES >> 4
PULSE_CYCLES = 6_250_000

# Testbench figures
RESET_END = 16
ANCHOR_PATH = 5
CTL_PS = 16_000
FIRST_EDGE_PS = 8_000

# Tolerances in clk_ctl cycles
EXACT = 2
SYNCHRONIZED = 8
GATE_END = 8
RETURN_TOLERANCE = 16
RELEASE_LATE = 40
PULSE_LAG = 8
TICK_TOLERANCE = 3
LOAD_TOLERANCE = 4
WINDOW_GUARD = 16
LOAD_STABLE = 74
ANNOUNCE_LATE = 16
ANNOUNCE_TOLERANCE = 3

# Largest distance of a reload from the true index, in samples
TRUE_INDEX_TOLERANCE = 36

FLAG_NAMES = ("holdover", "reference_lost", "pps_lost", "unanchored", "tap_not_set")


def cycle_time(cycle: int) -> int:
    """Picoseconds of the rising clk_ctl edge that the testbench counts as this cycle."""
    return FIRST_EDGE_PS + CTL_PS * cycle


def seen_cycle(time_ps: int) -> int:
    """First counted clk_ctl edge at or after an instant."""
    return max(0, -(-(time_ps - FIRST_EDGE_PS) // CTL_PS))


@dataclass
class Run:
    """One stretch of a free-running clock, as the clock driver places its edges."""
    start_ps: int
    half_fs: int
    level: int
    stop_ps: int | None = None

    def toggle_ps(self, k: int) -> int:
        return self.start_ps + (k * self.half_fs + 500) // 1000

    def last_toggle(self, until_ps: int) -> int:
        """Number of toggles at or before an instant."""
        k = max(0, (until_ps - self.start_ps) * 1000 // self.half_fs - 1)
        while self.toggle_ps(k + 1) <= until_ps:
            k += 1
        while k > 0 and self.toggle_ps(k) > until_ps:
            k -= 1
        return k

    def level_after(self, k: int) -> int:
        return self.level ^ (k & 1)


class Clock:
    def __init__(self):
        self.runs: list[Run] = []
        self.level = 0

    def start(self, time_ps: int, half_fs: int) -> None:
        self.stop(time_ps)
        self.runs.append(Run(time_ps, half_fs, self.level))

    def stop(self, time_ps: int) -> None:
        if self.runs and self.runs[-1].stop_ps is None:
            run = self.runs[-1]
            run.stop_ps = time_ps
            self.level = run.level_after(run.last_toggle(time_ps))

    @property
    def running(self) -> bool:
        return bool(self.runs) and self.runs[-1].stop_ps is None

    def rising(self, after_ps: int, until_ps: int) -> int:
        """Rising edges in (after, until]."""
        count = 0
        for run in self.runs:
            end = until_ps if run.stop_ps is None else min(until_ps, run.stop_ps)
            if end <= after_ps or end <= run.start_ps:
                continue
            first = run.last_toggle(after_ps) + 1 if after_ps >= run.start_ps else 1
            count += self._rising_between(run, first, run.last_toggle(end))
        return count

    @staticmethod
    def _rising_between(run: Run, first: int, last: int) -> int:
        # Toggle k rises when the level after it is 1
        parity = 1 if run.level == 0 else 0
        if last < first:
            return 0
        start = first if first % 2 == parity else first + 1
        return 0 if start > last else (last - start) // 2 + 1

    def nth_rising(self, after_ps: int, n: int) -> int | None:
        """Instant of the n-th rising edge after an instant, None if the clock stops first."""
        for run in self.runs:
            if run.stop_ps is not None and run.stop_ps <= after_ps:
                continue
            first = run.last_toggle(after_ps) + 1 if after_ps >= run.start_ps else 1
            limit = None if run.stop_ps is None else run.last_toggle(run.stop_ps)
            available = math.inf if limit is None else self._rising_between(run, first, limit)
            if n <= available:
                parity = 1 if run.level == 0 else 0
                start = first if first % 2 == parity else first + 1
                return run.toggle_ps(start + 2 * (n - 1))
            n -= int(available)
        return None


@dataclass
class Anchor:
    index: int = 0
    second: int = 0
    start: int = 0
    real: bool = False


@dataclass
class Expected:
    levels: dict = field(default_factory=dict)
    probes: list = field(default_factory=list)
    converts: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    edges: list = field(default_factory=list)
    announces: list = field(default_factory=list)
    ctl_resets: list = field(default_factory=list)


class Reference:
    """The time base as its specification describes it, stepped from event to event in clk_ctl cycles."""

    def __init__(self, scenario: dict):
        self.scenario = scenario
        self.osc = 1 + scenario.get("osc_ppm", 0.0) * 1e-6
        self.adc = 1 + scenario.get("adc_ppm", 0.0) * 1e-6
        self.ref = 1 + scenario.get("ref_ppm", 0.0) * 1e-6
        self.cycles_per_second = NOMINAL_CYCLES * self.osc
        self.samples_per_cycle = NOMINAL_SAMPLES * self.adc / self.cycles_per_second
        self.events: list[tuple[int, str, tuple]] = []
        self.expected = Expected()
        self.transitions: dict[str, list] = {}
        self.reference_clock = Clock()
        self.pool: list[tuple] = []
        self.now = 0
        self.log: list[str] = []

        # power-up state, reset until RESET_END
        self.pps_tap = 0
        self.index_truth = (RESET_END, scenario.get("first_index", 0) & MASK48)
        self.adc_clock_on = True
        self.adc_changed = RESET_END
        self.adc_present = False
        self.gap = "run"
        self.release_due = None
        self.release_reason = None
        self.gap_count = 0
        self.index_load = 0
        self.reference_point = (RESET_END, 0, self.truth(RESET_END))
        self.point_origin = ("lock", RESET_END, 0)
        self.held_through_reset = None
        self.stop_point = None
        self.window_origin = RESET_END
        self.count_origin = (RESET_END, "lock")
        self.dirty: list[list] = []
        self.pool_in_reset = False
        self.reset_ctl_state(0)
        self.level("adc_hold", 0, EXACT, 0)

    # Output bookkeeping

    def level(self, name: str, cycle: int, tolerance: int, value) -> None:
        history = self.transitions.setdefault(name, [])
        if history and history[-1][2] == value:
            return
        history.append((cycle, tolerance, value))

    def event(self, cycle: int, command: str, *arguments: int) -> None:
        values = list(arguments) + [0] * (4 - len(arguments))
        self.events.append((cycle, command, tuple(values)))

    def flags(self, cycle: int, tolerance: int) -> None:
        pps_lost = not self.pps_present
        reference_lost = not self.reference_present
        values = {
            "holdover": int(self.have_anchor and (pps_lost or reference_lost)),
            "reference_lost": int(reference_lost),
            "pps_lost": int(pps_lost),
            "unanchored": int(self.unanchored),
            "tap_not_set": int(self.tap_not_set),
        }
        values["reference_present"] = 1 - values["reference_lost"]
        values["pps_present"] = 1 - values["pps_lost"]
        for name, value in values.items():
            self.level(name, cycle, tolerance, value)

    def anchors_out(self, cycle: int, tolerance: int) -> None:
        self.level("index", cycle, tolerance, self.latest.index)
        self.level("second", cycle, tolerance, self.latest.second)
        self.level("previous_index", cycle, tolerance, self.previous.index)
        self.level("previous_second", cycle, tolerance, self.previous.second)
        self.level("seconds", cycle, tolerance, self.latest.second)

    # Derived quantities

    @property
    def second_cycles(self) -> int:
        return self.trim if self.trim_valid else self.anchor_cycles

    def truth(self, cycle: int) -> int | None:
        """ADC sample index at a clk_ctl cycle, None while the capture is stopped or held."""
        if self.index_truth is None:
            return None
        base_cycle, base_index = self.index_truth
        return (base_index + math.floor((cycle - base_cycle) * self.samples_per_cycle)) & MASK48

    def to_cycle(self, seconds: float) -> int:
        return RESET_END + round(seconds * self.cycles_per_second)

    def half_fs(self, nominal_ns: float, ratio: float) -> int:
        return round(nominal_ns * 1e6 * self.osc / ratio)

    # Resets

    def reset_ctl_state(self, cycle: int, keep_hold: bool = False) -> None:
        self.tap_not_set = True
        self.have_anchor = False
        self.heard_any = False
        self.last_heard = None
        self.unanchored = True
        self.latest = Anchor()
        self.previous = Anchor()
        self.pending_second = None
        self.samples_per_second = NOMINAL_SAMPLES
        self.anchor_cycles = NOMINAL_CYCLES
        self.trim = NOMINAL_CYCLES
        self.trim_valid = False
        self.reference_present = False
        self.second_clean = False
        self.pps_present = False
        self.tick_origin = None
        self.last_synthetic = None
        self.gate_origin = None
        self.second_origin = None
        self.boundaries = 0
        self.last_boundary = None
        self.adc_present = False
        self.gap_count = 0
        self.pps_tap = 0
        self.in_ctl_reset = True
        self.anchors_out(cycle, EXACT)
        self.flags(cycle, EXACT)
        self.level("trim", cycle, EXACT, NOMINAL_CYCLES)
        self.level("pps_phase", cycle, EXACT, 0)
        self.level("gaps", cycle, EXACT, 0)
        self.level("adc_clock_present", cycle, EXACT, 0)
        self.level("anchor_ready", cycle, EXACT, 0)

    def end_ctl_reset(self, cycle: int) -> None:
        self.in_ctl_reset = False
        self.gate_origin = cycle
        self.second_origin = cycle
        self.level("anchor_ready", cycle, EXACT, 1)

    # Timers

    def timers(self) -> list[tuple[int, str]]:
        # the reload runs on through a ctl reset
        due = []
        if self.release_due is not None:
            due.append((self.release_due, "release"))
        if self.in_ctl_reset:
            return due
        k = (self.now - self.gate_origin) // GATE_CYCLES + 1
        due.append((self.gate_origin + k * GATE_CYCLES, "gate"))
        boundary = self.next_boundary()
        if boundary is not None:
            due.append((boundary, "boundary"))
        if self.heard_any and self.pps_present:
            due.append((self.last_heard + PPS_WINDOW + 1, "pps_lost"))
        if self.have_anchor and self.heard_any:
            # a run of synthetic anchors that catches up makes one per cycle
            run_next = -1 if self.last_synthetic is None else self.last_synthetic + 1
            due.append((max(self.latest.start + self.second_cycles + PPS_MARGIN, self.last_heard + PPS_WINDOW + 1,
                            run_next), "synthesize"))
        if not self.adc_clock_on and (self.adc_present or self.gap == "run"):
            due.append((self.adc_changed + SILENCE_CYCLES + 3, "adc_absent"))
        if self.adc_clock_on and not self.adc_present:
            due.append((max(self.adc_changed, self.gate_origin) + RETURN_CYCLES + 8, "adc_present"))
        return due

    def next_boundary(self) -> int | None:
        start = self.second_origin if self.last_boundary is None else self.last_boundary
        instant = self.reference_clock.nth_rising(cycle_time(start), SECOND_EDGES)
        return None if instant is None else seen_cycle(instant)

    def run_timer(self, cycle: int, kind: str) -> None:
        if kind == "gate":
            edges = self.reference_clock.rising(cycle_time(cycle - GATE_CYCLES), cycle_time(cycle))
            low, high = GATE_EDGES * 99 // 100, GATE_EDGES * 101 // 100
            if min(abs(edges - low), abs(edges - high)) <= 2:
                raise ValueError(f"gate ending at cycle {cycle} counts {edges} edges, too close to the band")
            self.reference_present = low <= edges <= high
            if not self.reference_present:
                self.second_clean = False
            self.flags(cycle, GATE_END)
        elif kind == "boundary":
            if self.second_clean and self.reference_present and self.last_boundary is not None:
                self.trim = cycle - self.last_boundary
                self.trim_valid = True
                self.level("trim", cycle, GATE_END, (self.trim - 1, self.trim + 1))
                self.log.append(f"trim {self.trim} at cycle {cycle}")
            self.second_clean = self.reference_present
            self.last_boundary = cycle
        elif kind == "pps_lost":
            self.pps_present = False
            self.flags(cycle, EXACT)
        elif kind == "synthesize":
            start = self.latest.start + self.second_cycles
            self.previous = self.latest
            self.latest = Anchor((self.latest.index + self.samples_per_second) & MASK48,
                                 (self.latest.second + 1) & MASK32, start, False)
            self.last_synthetic = cycle
            self.tick_origin = start
            self.anchors_out(cycle, EXACT)
            self.restart_pulse(cycle, start)
            self.log.append(f"synthetic anchor {self.latest.index} second {self.latest.second} at cycle {cycle}")
        elif kind == "adc_absent":
            self.adc_present = False
            self.level("adc_clock_present", cycle, SYNCHRONIZED, 0)
            if self.gap == "run":
                self.gap = "hold"
                self.gap_count += 1
                self.unanchored = True
                self.level("adc_hold", cycle, SYNCHRONIZED, 1)
                self.level("gaps", cycle, SYNCHRONIZED, self.gap_count)
                self.flags(cycle, SYNCHRONIZED)
        elif kind == "adc_present":
            self.adc_present = True
            self.level("adc_clock_present", cycle, RETURN_TOLERANCE, 1)
            if self.gap == "hold":
                self.begin_reload(cycle, "gap")
        elif kind == "release":
            self.release(cycle)

    # Gap reload

    def move_reference_point(self, cycle: int, point_cycle: int, index: int) -> None:
        """Take a new reference point, unless the reload arithmetic has already latched the old one.

        The point keeps the true index at its cycle, because the time base counts the samples
        from there to the stop on the divided ADC clock.
        """
        if self.release_due is not None:
            latch = self.release_due - LATCH_AHEAD
            spread = RETURN_TOLERANCE if self.release_reason[0] == "gap" else EXACT
            if abs(cycle - latch) <= spread:
                raise ValueError(f"reference point at cycle {cycle} too close to the reload latch at cycle {latch}")
            if cycle > latch:
                self.log.append(f"reference point {index} at cycle {cycle} comes after the reload latch, kept out")
                return
        self.reference_point = (point_cycle, index, self.truth(point_cycle))
        self.point_origin = ("anchor", point_cycle - ANCHOR_PATH, index)

    def begin_reload(self, cycle: int, reason: str) -> None:
        self.gap = "return"
        self.release_due = cycle + 17 + RELEASE_AHEAD
        self.release_reason = (reason, cycle)

    def mark_stop(self, cycle: int) -> None:
        """Note where the ADC index stops, which ends the samples counted from the reference point."""
        self.stop_point = (cycle, self.truth(cycle))
        self.dirty.append([cycle, None])

    def window_at(self, latch: int) -> bool:
        """Whether a clean ratio window has ended before the reload latch.

        A window spans WINDOW_CYCLES cycles from the end of the PLL lock reset and is clean
        when no stop, hold or ctl reset falls in it. Each end is placed within a cycle, so
        an end or an edge of a dirty stretch within WINDOW_GUARD cycles is not decided.
        """
        ends = range(self.window_origin + WINDOW_CYCLES, latch + WINDOW_GUARD, WINDOW_CYCLES)
        clean = False
        for end in ends:
            if abs(end - latch) <= WINDOW_GUARD:
                raise ValueError(f"a ratio window ends at cycle {end}, too close to the reload latch at {latch}")
            start = end - WINDOW_CYCLES
            for low, high in self.dirty:
                high = latch if high is None else high
                edges = (low, high)
                if any(abs(edge - bound) <= WINDOW_GUARD for edge in edges for bound in (start, end)):
                    raise ValueError(f"a stop, hold or reset from cycle {low} to {high} meets the edge of the "
                                     f"ratio window from {start} to {end}")
            overlaps = any(low < end and (high is None or high > start) for low, high in self.dirty)
            if end < latch and not overlaps:
                clean = True
        return clean

    def count_at(self, stop: int) -> int | None:
        """Cycles of the count since the PLL lock or the latest release when a reload takes its ratio from it.

        The count runs from the end of the lock reset or from the release to the last change before
        the stop, and stops once it spans a whole window. It serves when it spans COUNT_CYCLES.
        A release is placed only within its tolerance, so its guard is wider.
        """
        origin, kind = self.count_origin
        guard = WINDOW_GUARD if kind == "lock" else WINDOW_GUARD + 2 * RETURN_TOLERANCE + RELEASE_LATE
        span = stop - origin
        if abs(span - COUNT_CYCLES) <= guard or abs(span - WINDOW_CYCLES) <= guard:
            raise ValueError(f"a stop at cycle {stop} too close to the edges of the count since the {kind} "
                             f"at cycle {origin}")
        span = min(span, WINDOW_CYCLES)
        return span if COUNT_CYCLES < span else None

    def release(self, cycle: int) -> None:
        reference_cycle, reference_index, reference_truth = self.reference_point
        stop_cycle, stop_truth = self.stop_point
        if reference_cycle < stop_cycle:
            counted, span_from = (stop_truth - reference_truth) & MASK48, stop_cycle
        else:
            counted, span_from = 0, reference_cycle
        latch = cycle - LATCH_AHEAD
        count = self.count_at(stop_cycle)
        if self.window_at(latch):
            # a window counts its changes of the divided clock, eight samples each, to within one
            scale = (round(WINDOW_CYCLES * self.samples_per_cycle), WINDOW_CYCLES)
            tolerance = LOAD_TOLERANCE + math.ceil((cycle - span_from) * 8 / WINDOW_CYCLES)
        elif count is not None:
            scale = (round(count * self.samples_per_cycle), count)
            tolerance = LOAD_TOLERANCE + math.ceil((cycle - span_from) * 8 / count)
        else:
            scale = (self.samples_per_second, self.second_cycles)
            tolerance = LOAD_TOLERANCE
        load = (reference_index + counted + (cycle - span_from) * scale[0] // scale[1]) & MASK48
        reason, since = self.release_reason
        spread = RETURN_TOLERANCE if reason == "gap" else 0
        low, high = since + RELEASE_AHEAD - spread, since + RELEASE_AHEAD + RELEASE_LATE + spread
        hold_end = (cycle, RELEASE_LATE)
        if self.held_through_reset is not None:
            # a reload already under way when the ctl reset came may keep its own release cycle
            reset_cycle, due = self.held_through_reset
            reason = f"{reason} after the ctl reset at cycle {reset_cycle}"
            if due is not None:
                low = min(low, due - RETURN_TOLERANCE)
            hold_end = ((low + high) // 2, (high - low + 1) // 2)
            self.held_through_reset = None
        self.expected.releases.append({
            "reason": reason, "after": since, "low": low, "high": high, "reference_cycle": reference_cycle,
            "reference_index": reference_index, "counted": counted, "span_from": span_from,
            "samples": scale[0], "cycles": scale[1], "tolerance": tolerance, "point": self.point_origin})
        self.log.append(f"release after {reason} at about cycle {cycle}: reference {reference_index} at cycle "
                        f"{reference_cycle}, {counted} samples counted to cycle {span_from}, {scale[0]} samples in "
                        f"{scale[1]} cycles after it, index {load}")
        self.index_load = load
        self.index_truth = (cycle, load)
        self.reference_point = (cycle, load, load)
        self.point_origin = ("release", cycle, load)
        self.stop_point = None
        self.count_origin = (cycle, "release")
        for stretch in self.dirty:
            if stretch[1] is None:
                stretch[1] = cycle
        self.gap = "run"
        self.release_due = None
        self.level("adc_hold", *hold_end, 0)

    # PPS output

    def restart_pulse(self, cycle: int, phase: int) -> None:
        self.expected.announces.append({"cycle": cycle, "phase": phase, "period": self.second_cycles})
        if not self.pool_in_reset:
            self.pool.append(("restart", cycle, phase, self.second_cycles))

    def pulse_edges(self, end: int) -> list[tuple[int, int, int]]:
        """Edges of pps_out as (earliest, latest, level) in clk_ctl cycles."""
        edges = []
        level = 0
        entries = self.pool + [("end", end, 0, 0)]
        for number, entry in enumerate(entries[:-1]):
            kind, effective = entry[0], entry[1]
            until = entries[number + 1][1]
            if kind == "off":
                if level:
                    edges.append([effective, effective + PULSE_LAG, 0])
                level = 0
                continue
            _, _, phase, period = entry

            def at(cycle: int) -> int:
                return int((cycle - phase) % period < PULSE_CYCLES)

            new = at(effective)
            if new != level:
                edges.append([effective, effective + PULSE_LAG, new])
            # natural edges inside the segment
            k = (effective - phase) // period
            while True:
                rise = phase + k * period
                fall = rise + PULSE_CYCLES
                for cycle, value in ((rise, 1), (fall, 0)):
                    if effective < cycle < until:
                        edges.append([cycle, cycle + PULSE_LAG, value])
                if rise >= until:
                    break
                k += 1
            level = at(until - 1)
            # a realign just after a natural rise may take the rise's place
            for edge in edges:
                if edge[2] == 1 and until - 16 <= edge[0] <= until:
                    edge[1] = max(edge[1], until + PULSE_LAG)
        return [tuple(edge) for edge in sorted(edges)]

    # Inputs

    def accept(self, cycle: int, index: int, rising: int, falling: int, tap: int, steady: bool) -> None:
        self.heard_any = True
        self.last_heard = cycle
        self.pps_present = True
        self.move_reference_point(cycle, cycle, index)
        self.level("pps_phase", cycle, EXACT, (int(not steady) << 15) | (tap << 8) | (falling << 1) | rising)
        if self.tap_not_set or not steady or tap != self.pps_tap:
            self.log.append(f"anchor {index} at cycle {cycle} ignored (tap {tap}, {'steady' if steady else 'unsteady'}, "
                            f"register {self.pps_tap}, {'not set' if self.tap_not_set else 'set'})")
            self.flags(cycle, EXACT)
            return

        step = (index - self.latest.index) & MASK48
        same_second = self.have_anchor and step < self.samples_per_second // 2
        if self.have_anchor and self.latest.real and not same_second:
            if abs(step - NOMINAL_SAMPLES) < SAMPLE_WINDOW:
                self.samples_per_second = step
            self.anchor_cycles = cycle - self.latest.start
        if not same_second:
            self.previous = self.latest
            if self.pending_second is not None:
                second = self.pending_second
            elif self.have_anchor:
                second = (self.latest.second + 1) & MASK32
            else:
                second = 0
        else:
            second = self.pending_second if self.pending_second is not None else self.latest.second
        self.latest = Anchor(index, second, cycle, True)
        self.have_anchor = True
        self.pending_second = None
        if self.gap == "run":
            self.unanchored = False
        self.tick_origin = cycle
        self.anchors_out(cycle, EXACT)
        self.flags(cycle, EXACT)
        self.restart_pulse(cycle, cycle)
        self.log.append(f"anchor {index} accepted at cycle {cycle} as second {second}"
                        f"{' (replaces the synthetic one)' if same_second else ''}, "
                        f"{self.samples_per_second} samples in {self.second_cycles} cycles")

    def step(self, step: dict) -> None:
        action = step["do"]
        cycle = self.to_cycle(step["at_s"]) if "at_s" in step else self.now
        self.advance(cycle)
        if action == "pps":
            arrival = cycle + ANCHOR_PATH
            index = self.truth(cycle)
            if index is None:
                self.log.append(f"PPS at cycle {cycle} falls in a hold, no anchor")
                return
            if "index_step" in step:
                index = (self.last_pps_index + step["index_step"]) & MASK48
            index = (index + step.get("index_offset", 0)) & MASK48
            self.last_pps_index = index
            tap = step.get("tap", self.pps_tap)
            steady = step.get("steady", True)
            rising, falling = step.get("rising", 1), step.get("falling", 0)
            self.advance(arrival)
            # bit 7 of the tap argument clears the steady bit in the testbench
            self.event(arrival, "pps", index, rising, falling, tap | (0 if steady else 0x80))
            self.accept(arrival, index, rising, falling, tap, steady)
        elif action == "tap":
            self.event(cycle, "tap", step["value"])
            self.pps_tap = step["value"]
            self.tap_not_set = False
            self.flags(cycle + 1, EXACT)
        elif action == "second":
            self.event(cycle, "second", step["value"])
            self.pending_second = step["value"] & MASK32
        elif action == "ref":
            if step.get("on", True):
                half = self.half_fs(50, 1 + step.get("ppm", self.scenario.get("ref_ppm", 0.0)) * 1e-6)
                self.event(cycle, "ref", half)
                self.reference_clock.start(cycle_time(cycle), half)
            else:
                self.event(cycle, "ref", 0)
                self.reference_clock.stop(cycle_time(cycle))
        elif action == "adc":
            on = step.get("on", True)
            self.event(cycle, "adc", self.half_fs(80, self.adc) if on else 0)
            self.adc_clock_on = on
            self.adc_changed = cycle
            if not on:
                self.mark_stop(cycle)
                self.index_truth = None
        elif action == "adc_stop":
            self.stop_clock(cycle, step["ns"])
        elif action == "request":
            self.event(cycle, "request")
            if self.gap == "run":
                self.gap = "return"
                self.unanchored = True
                self.mark_stop(cycle)
                self.index_truth = None
                self.level("adc_hold", cycle + 1, EXACT, 1)
                self.flags(cycle + 1, SYNCHRONIZED)
                self.begin_reload(cycle, "request")
                self.release_due = cycle + 18 + RELEASE_AHEAD
        elif action == "reset":
            self.reset(cycle, step["domain"], step.get("cycles", 10))
        elif action == "probe":
            self.event(cycle, "probe")
            ticks = math.floor((cycle - self.tick_origin) * 1.6)
            self.expected.probes.append({"cycle": cycle, "seconds": self.latest.second, "ticks": ticks})
        elif action == "convert":
            anchor = self.latest if step.get("around", "latest") == "latest" else self.previous
            for offset in step["offsets"]:
                index = (anchor.index + offset) & MASK48
                self.convert(cycle, index)
                cycle += 1
                self.advance(cycle)
        elif action == "end":
            self.event(cycle, "end")
        else:
            raise ValueError(f"unknown step {action}")

    def stop_clock(self, cycle: int, stop_ns: float) -> None:
        """Stop the ADC clock from this cycle, which delays every later toggle of the divided clock."""
        stop_ps = round(stop_ns * 1000 * self.osc)
        self.event(cycle, "adc_stop", stop_ps)
        if STOP_UNSEEN_NS < stop_ns < STOP_SEEN_NS:
            raise ValueError(f"a stop of {stop_ns} ns at cycle {cycle} may or may not be seen")
        if stop_ns <= STOP_UNSEEN_NS:
            # the capture misses the samples of the stop, and nothing else changes
            base_cycle, base_index = self.index_truth
            lost = round(stop_ns * NOMINAL_SAMPLES * self.adc * 1e-9)
            self.index_truth = (base_cycle, (base_index - lost) & MASK48)
            self.log.append(f"stop of {stop_ns} ns at cycle {cycle} not seen, {lost} samples lost")
            return
        if not self.adc_present or self.gap != "run":
            raise ValueError(f"the stop at cycle {cycle} falls in a gap or before the clock is present")
        absent = cycle + SILENCE_CYCLES + 3
        self.advance(absent)
        self.mark_stop(cycle)
        self.index_truth = None
        self.run_timer(absent, "adc_absent")
        self.adc_changed = cycle + round(stop_ps / CTL_PS)
        self.log.append(f"stop of {stop_ns} ns at cycle {cycle} seen at about cycle {absent}")

    def convert(self, cycle: int, index: int) -> None:
        latest, previous = self.latest, self.previous
        if abs(latest.index - previous.index) > 1 << 47 or abs(index - latest.index) > 1 << 47:
            raise ValueError(f"conversion of {index} straddles the 48-bit wrap, which this bench leaves out")
        if index >= latest.index:
            expected = (latest.second, (index - latest.index) & MASK32)
        else:
            expected = (previous.second, (index - previous.index) & MASK32)
        self.event(cycle, "convert", index)
        self.expected.converts.append({"cycle": cycle, "index": index, "second": expected[0], "ticks": expected[1]})

    def reset(self, cycle: int, domain: str, length: int) -> None:
        if domain in ("ctl", "unlocked"):
            if domain == "unlocked":
                self.event(cycle, "rst_unlocked", 1)
                self.event(cycle + length, "rst_unlocked", 0)
                self.reference_point = (cycle + length, 0, self.truth(cycle + length))
                self.point_origin = ("lock", cycle + length, 0)
                self.window_origin = cycle + length
                self.count_origin = (cycle + length, "lock")
                self.gap = "run"
                self.release_due = None
                self.level("adc_hold", cycle, EXACT, 0)
                self.dirty = []
            self.dirty.append([cycle, cycle + length])
            self.event(cycle, "rst_ctl", 1)
            self.event(cycle + length, "rst_ctl", 0)
            self.reset_ctl_state(cycle, keep_hold=domain == "ctl")
            self.expected.ctl_resets.append(cycle)
            self.advance(cycle + length)
            self.end_ctl_reset(cycle + length)
        elif domain == "pool":
            self.event(cycle, "rst_pool", 1)
            self.event(cycle + length, "rst_pool", 0)
            self.pool.append(("off", cycle))
            self.pool_in_reset = True
            self.advance(cycle + length + 4)
            self.pool_in_reset = False
        else:
            raise ValueError(f"unknown reset domain {domain}")

    def advance(self, cycle: int) -> None:
        """Run every timer that falls before a cycle."""
        while True:
            due = [item for item in self.timers() if item[0] < cycle]
            if not due:
                break
            when, kind = min(due)
            self.now = when
            self.run_timer(when, kind)
        self.now = max(self.now, cycle)

    # Whole run

    def run(self) -> Expected:
        scenario = self.scenario
        for domain in ("rst_ctl", "rst_pool", "rst_unlocked", "rst_adc"):
            self.event(0, domain, 1)
        self.event(0, "ref", self.half_fs(50, self.ref))
        self.reference_clock.start(cycle_time(0), self.half_fs(50, self.ref))
        self.event(0, "adc", self.half_fs(80, self.adc))
        for domain in ("rst_ctl", "rst_pool", "rst_unlocked", "rst_adc"):
            self.event(RESET_END, domain, 0)
        self.advance(RESET_END)
        self.end_ctl_reset(RESET_END)
        self.last_pps_index = 0
        for step in scenario["steps"]:
            self.step(step)
        end = self.to_cycle(scenario["end_s"])
        self.advance(end)
        self.event(end, "end")
        self.reference_clock.stop(cycle_time(end))

        # turn the transitions into intervals that must hold one value
        for name, history in self.transitions.items():
            for number, (cycle, tolerance, value) in enumerate(history):
                start = cycle + tolerance
                stop = history[number + 1][0] - history[number + 1][1] - 1 if number + 1 < len(history) else end - 1
                if value is not None and stop >= start:
                    self.expected.levels.setdefault(name, []).append((start, stop, value))
        self.expected.edges = self.pulse_edges(end)
        return self.expected
