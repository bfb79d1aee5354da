"""Time base, anchors and holdover"""

from dataclasses import dataclass

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

NOMINAL_SAMPLES = 100_000_000
NOMINAL_CYCLES = 62_500_000
SAMPLE_TOLERANCE = NOMINAL_SAMPLES >> 13
CYCLE_TOLERANCE = NOMINAL_CYCLES >> 13
PPS_WINDOW_CYCLES = 62_562_500
PPS_MARGIN_CYCLES = 62_500
SETTLING_FRAMES = 8
WINDOW_CYCLES = 1 << 26
RELEASE_DELAY_CYCLES = 200

# The sample index names the pin sample itself (capture numbers each word three
# edges after the pins, and PPS takes the same path) and the frame index travels
# with the data through the channelizer, so neither pipeline adds to the index.
# Keep the offset at zero. The filter bank group delay of 192.5 samples is a
# fixed part of the range bias that the station calibrates.
EPOCH_INDEX_OFFSET = 0

# time flag bits of the packet header and of every record
FLAG_HOLDOVER = 1 << 0
FLAG_REFERENCE_LOST = 1 << 1
FLAG_PPS_LOST = 1 << 2
FLAG_UNANCHORED = 1 << 3
FLAG_TAP_NOT_SET = 1 << 4


@dataclass(frozen=True)
class Anchor:
    index: int = 0
    second: int = 0
    previous_index: int = 0
    previous_second: int = 0
    flags: int = FLAG_UNANCHORED | FLAG_TAP_NOT_SET


def epoch_index(frame: int, offset: int = EPOCH_INDEX_OFFSET) -> int:
    return ((frame << 6) + offset) & MASK48


def epoch_time(index: int, anchor: Anchor) -> tuple[int, int]:
    """Seconds and ticks of a sample index from the latest two anchors."""
    ahead = (index - anchor.index) & MASK48
    if ahead < 1 << 47:
        return anchor.second, ahead & MASK32
    return anchor.previous_second, (index - anchor.previous_index) & MASK32


def reload_index(reference_index: int, toggles: int, span_cycles: int, samples_per_second: int,
                 second_cycles: int) -> int:
    """Index loaded after an ADC clock gap.

    The divided ADC clock changes every 8 samples, and its changes are counted from the
    reference point to the stop, so only span_cycles, the clk_ctl cycles from the last
    counted change to the release, are extrapolated from the clocks' measured ratio.
    """
    return (reference_index + 8 * toggles + (span_cycles * samples_per_second) // second_cycles) & MASK48


def restart_error(before_s: float, gap_s: float, osc_ppm: float, adc_ppm: float, samples_per_second: int,
                  second_cycles: int, counted: bool = True) -> float:
    """Samples by which the reloaded index misses the true one, the fixed anchor path left out.

    before_s is the time from the reference point to the stop. With counted set the
    changes of the divided clock cover it, as in the time base. Otherwise it is
    extrapolated with the gap, as before the time base counted them.
    """
    sample_rate = NOMINAL_SAMPLES * (1 + adc_ppm * 1e-6)
    cycle_rate = NOMINAL_CYCLES * (1 + osc_ppm * 1e-6)
    span_s = gap_s + RETURN_SECONDS + (0.0 if counted else before_s)
    counted_samples = before_s * sample_rate if counted else 0.0
    loaded = counted_samples + span_s * cycle_rate * samples_per_second / second_cycles
    return loaded - (before_s + gap_s + RETURN_SECONDS) * sample_rate


# A count since the PLL lock or a release serves a reload once it spans a sixteenth of a window
COUNT_CYCLES = WINDOW_CYCLES >> 4


def count_cycles(stop: int, origin: int) -> int:
    """clk_ctl cycles of the count since the PLL lock or the latest release, origin, at a stop.

    The count keeps running through nothing but normal running, so a hold keeps it, and
    it stops once it spans a whole window.
    """
    return min(stop - origin, WINDOW_CYCLES - 1)


def ratio_source(clean_window: bool, stop: int, origin: int) -> str:
    """Ratio of a reload: the last clean window, the count since the lock or release, or the second."""
    if clean_window:
        return "window"
    if count_cycles(stop, origin) >= COUNT_CYCLES:
        return "count"
    return "second"


def valid_from_frame(index_load: int) -> int:
    return ((index_load + 63) >> 6) + SETTLING_FRAMES


# Samples from the return of the ADC clock after a gap to the first one that
# the capture numbers, index_load: the 4,096 clk_ctl cycles of the return, the
# 217 of the reload, and the divider, synchronizers, reset release and index
# handshake on either side. The span covers every phase of those and both
# clocks within 0.1% of nominal.
RESTART_SAMPLES = (6_900, 6_945)

# Time from the return of the ADC clock to the release, which the reload extrapolates
RETURN_SECONDS = (4_096 + 15 + RELEASE_DELAY_CYCLES) / NOMINAL_CYCLES


def restart_indices(return_index: int) -> tuple[int, int]:
    """Earliest and latest index_load after a gap whose first sample after the stop has return_index."""
    return return_index + RESTART_SAMPLES[0], return_index + RESTART_SAMPLES[1]


class TimeBase:
    """Anchor bookkeeping at the level of PPS events, in clk_ctl cycles."""

    def __init__(self):
        self.tap_not_set = True
        self.have_anchor = False
        self.unanchored = True
        self.latest = (0, 0, 0, False)
        self.previous = (0, 0, 0, False)
        self.samples_per_second = NOMINAL_SAMPLES
        self.anchor_cycles = NOMINAL_CYCLES
        self.oscillator_trim = None
        self.pending_second = None
        self.last_heard = None
        self.reference_present = True
        self.adc_in_reset = False

    # registers
    def write_tap(self) -> None:
        self.tap_not_set = False

    def write_second(self, second: int) -> None:
        self.pending_second = second & MASK32

    @property
    def second_cycles(self) -> int:
        return self.oscillator_trim if self.oscillator_trim is not None else self.anchor_cycles

    def pps_lost(self, now: int) -> bool:
        return self.last_heard is None or now - self.last_heard > PPS_WINDOW_CYCLES

    def flags(self, now: int) -> int:
        pps_lost = self.pps_lost(now)
        value = 0
        if self.have_anchor and (pps_lost or not self.reference_present):
            value |= FLAG_HOLDOVER
        if not self.reference_present:
            value |= FLAG_REFERENCE_LOST
        if pps_lost:
            value |= FLAG_PPS_LOST
        if self.unanchored:
            value |= FLAG_UNANCHORED
        if self.tap_not_set:
            value |= FLAG_TAP_NOT_SET
        return value

    def anchor(self, now: int) -> Anchor:
        return Anchor(self.latest[0], self.latest[1], self.previous[0], self.previous[1], self.flags(now))

    def adc_reset(self) -> None:
        self.unanchored = True

    def pps(self, now: int, index: int, tap_matches: bool = True) -> bool:
        """A PPS anchor heard at ctl cycle now. Returns True when it was accepted."""
        self.last_heard = now
        if self.tap_not_set or not tap_matches:
            return False
        latest_index, latest_second, latest_stamp, latest_real = self.latest
        index_step = (index - latest_index) & MASK48
        stamp_step = now - latest_stamp
        same_second = self.have_anchor and index_step < (self.samples_per_second >> 1)

        # measure the second from two real anchors in a row
        if self.have_anchor and latest_real and not same_second:
            if NOMINAL_SAMPLES - SAMPLE_TOLERANCE < index_step < NOMINAL_SAMPLES + SAMPLE_TOLERANCE:
                self.samples_per_second = index_step
            if NOMINAL_CYCLES - CYCLE_TOLERANCE < stamp_step < NOMINAL_CYCLES + CYCLE_TOLERANCE:
                self.anchor_cycles = stamp_step & MASK32

        # a late edge after holdover replaces the synthetic anchor of its own second
        second = latest_second
        if not same_second:
            self.previous = self.latest
            if self.pending_second is not None:
                second = self.pending_second
            elif self.have_anchor:
                second = (latest_second + 1) & MASK32
            else:
                second = 0
        elif self.pending_second is not None:
            second = self.pending_second
        self.latest = (index & MASK48, second, now, True)
        self.have_anchor = True
        self.pending_second = None
        if not self.adc_in_reset:
            self.unanchored = False
        return True

    def synthesize_due(self, now: int) -> bool:
        return self.have_anchor and self.pps_lost(now) \
            and now - self.latest[2] >= self.second_cycles + PPS_MARGIN_CYCLES

    def synthesize(self) -> None:
        """Extrapolate one second from the last anchor while the PPS is lost."""
        latest_index, latest_second, latest_stamp, _ = self.latest
        self.previous = self.latest
        self.latest = ((latest_index + self.samples_per_second) & MASK48, (latest_second + 1) & MASK32,
                       latest_stamp + self.second_cycles, False)

    def advance(self, now: int) -> None:
        while self.synthesize_due(now):
            self.synthesize()


def self_check() -> int:
    passed = failed = 0

    def expect(ok: bool, what: str) -> None:
        nonlocal passed, failed
        passed += ok
        failed += not ok
        if not ok:
            print(f"FAIL {what}")

    print("timebase: anchors, PPS count and ticks")
    base = TimeBase()
    expect(base.flags(0) == FLAG_UNANCHORED | FLAG_TAP_NOT_SET | FLAG_PPS_LOST, "flags after reset")
    expect(not base.pps(1000, 5_000_000), "anchor accepted before the tap was written")
    base.write_tap()
    base.write_second(41)
    expect(base.pps(62_501_000, 105_000_123), "first anchor refused")
    expect(base.pps(125_001_000, 205_000_100), "second anchor refused")
    anchor = base.anchor(125_001_010)
    expect((anchor.second, anchor.index, anchor.previous_second) == (42, 205_000_100, 41), "second numbering")
    expect(anchor.flags == 0, f"flags {anchor.flags:#x} with PPS and reference present")
    expect(base.samples_per_second == 99_999_977, "measured second")
    expect(epoch_time(205_000_164, anchor) == (42, 64), "time after the latest anchor")
    expect(epoch_time(204_999_000, anchor) == (41, 99_998_877), "time before the latest anchor")

    print("timebase: holdover")
    now = 125_001_000 + PPS_WINDOW_CYCLES + 1
    expect(base.flags(now) & (FLAG_HOLDOVER | FLAG_PPS_LOST) == FLAG_HOLDOVER | FLAG_PPS_LOST, "holdover flags")
    base.advance(125_001_000 + 2 * NOMINAL_CYCLES)
    anchor = base.anchor(125_001_000 + 2 * NOMINAL_CYCLES)
    expect((anchor.second, anchor.index) == (43, 305_000_077), f"synthetic anchor {anchor}")
    expect(epoch_time(305_000_077 + 150_000_000, anchor) == (43, 150_000_000), "ticks past a second in holdover")
    expect(base.pps(125_001_000 + 2 * NOMINAL_CYCLES + 10, 305_000_090), "late edge refused")
    anchor = base.anchor(125_001_000 + 2 * NOMINAL_CYCLES + 20)
    expect((anchor.second, anchor.index, anchor.previous_second) == (43, 305_000_090, 42),
           "late edge replaces its own synthetic anchor")

    print("timebase: restart after a gap")
    low, high = restart_indices(3_600_000)
    expect(valid_from_frame(low) <= valid_from_frame(high) <= valid_from_frame(low) + 1,
           f"valid-from frames {valid_from_frame(low)} and {valid_from_frame(high)} more than one frame apart")

    print("timebase: ratio of a gap reload")
    expect(ratio_source(True, 100, 0) == "window", "clean window not taken first")
    expect(ratio_source(False, 30_000_000, 0) == "count", "count since the lock refused")
    expect(ratio_source(False, 90_000_000, 0) == "count", "count past its window refused")
    expect(ratio_source(False, 70_000_000, 66_000_000) == "second", "count of 4 million cycles taken")

    print("timebase: gap reload")
    index = reload_index(205_000_100, 2_000_000, 31_250_000, 100_000_000, 62_500_000)
    expect(index == 271_000_100, f"reloaded index {index}")
    expect(valid_from_frame(index) == (271_000_100 + 63) // 64 + SETTLING_FRAMES, "valid-from frame")
    base.adc_reset()
    expect(base.flags(0) & FLAG_UNANCHORED, "unanchored after an adc reset")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    import sys
    sys.exit(self_check())
