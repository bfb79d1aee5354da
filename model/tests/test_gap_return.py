"""Index reload and track return after an ADC clock gap"""

import math

from corridor import timebase, tracker

NOMINAL = (timebase.NOMINAL_SAMPLES, timebase.NOMINAL_CYCLES)
OSC_PPM = tracker.GAP_OSC_PPM
ADC_PPM = tracker.GAP_ADC_PPM


def window_scales() -> list[tuple[int, int]]:
    """Ratio windows of the drifting clocks, one change of the divided clock low and high."""
    samples = timebase.WINDOW_CYCLES * (1 + ADC_PPM * 1e-6) / (1 + OSC_PPM * 1e-6) * 1.6
    return [(math.floor(samples) - 8, timebase.WINDOW_CYCLES), (math.ceil(samples) + 8, timebase.WINDOW_CYCLES)]


def test_reload_adds_the_counted_samples_and_wraps():
    assert timebase.reload_index(1000, 5, 625, 100_000_000, 62_500_000) == 1000 + 40 + 1000
    assert timebase.reload_index((1 << 48) - 10, 2, 0, 100_000_000, 62_500_000) == 6


def test_samples_before_the_stop_are_counted():
    # the top-level case gap_short: 10 us, 35 ms after the only anchor, nothing measured
    before = timebase.restart_error(0.035, 10e-6, OSC_PPM, ADC_PPM, *NOMINAL, counted=False)
    after = timebase.restart_error(0.035, 10e-6, OSC_PPM, ADC_PPM, *NOMINAL)
    print(f"test: restart error {before:.0f} samples extrapolated, {after:.2f} counted")
    assert before < -1000

    # only the gap and the 69 us to the release are extrapolated, at 295 ppm
    assert abs(after) < 3


def test_one_second_gap_at_the_window_ratio():
    for scale in window_scales():
        error = timebase.restart_error(0.99, 1.0, OSC_PPM, ADC_PPM, *scale)
        print(f"test: 1 s gap at {scale[0]} samples per window, restart error {error:.1f} samples")
        assert abs(error) < 10
    assert abs(timebase.restart_error(0.99, 1.0, OSC_PPM, ADC_PPM, *NOMINAL)) > 29_000


def test_track_returns_after_one_second_at_500_hz_per_second():
    error = min((timebase.restart_error(0.99, 1.0, OSC_PPM, ADC_PPM, *scale) for scale in window_scales()),
                key=lambda value: -abs(value)) + tracker.ANCHOR_PATH_SAMPLES
    vehicle = tracker.Vehicle(cn0=45.0, doppler=-1500.0, doppler_rate=500.0)
    back = tracker.gap_return(vehicle, 1.0, error)
    print(f"test: restart error {error:.0f} samples, back after {back} s")
    assert back is not None and back <= 0.5


def test_track_is_lost_at_the_old_restart_error():
    vehicle = tracker.Vehicle(cn0=45.0, doppler=-1500.0, doppler_rate=250.0)
    old = timebase.restart_error(0.035, 10e-6, OSC_PPM, ADC_PPM, *NOMINAL, counted=False) + tracker.ANCHOR_PATH_SAMPLES
    assert tracker.gap_return(vehicle, 10e-6, old) is None


def test_one_second_gap_needs_the_rate_over_lost_dwells():
    vehicle = tracker.Vehicle(cn0=45.0, doppler=-1500.0, doppler_rate=500.0)
    assert tracker.gap_return(vehicle, 1.0, tracker.ANCHOR_PATH_SAMPLES, rate_over_lost=False) is None
    assert tracker.gap_return(vehicle, 1.0, tracker.ANCHOR_PATH_SAMPLES) is not None


def test_one_second_gap_before_the_first_window():
    # ratio from the changes counted over the 0.75 s since the PLL locked, one change off
    cycles = round(0.75 * timebase.NOMINAL_CYCLES * (1 + OSC_PPM * 1e-6))
    samples = cycles * (1 + ADC_PPM * 1e-6) / (1 + OSC_PPM * 1e-6) * 1.6
    for scale in ((math.floor(samples) - 8, cycles), (math.ceil(samples) + 8, cycles)):
        error = timebase.restart_error(0.5, 1.0, OSC_PPM, ADC_PPM, *scale)
        print(f"test: 1 s gap at {scale[0]} samples in {cycles} cycles, restart error {error:.1f} samples")
        assert abs(error) < 12
