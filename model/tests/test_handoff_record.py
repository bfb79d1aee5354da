"""Hand-off result record and its place in a track's records"""

import struct

import numpy as np
import pytest

from corridor import acquisition, handoff, loops, packets, params, timebase, tracker

SLOT = 5
CODE = 9
DOPPLER = 3020.0
PHASE = 600.6
BLOCK = 1_000


def slot_stream(frames: int, dropout: tuple[int, int] | None = None, seed: int = 4) -> tracker.SlotStream:
    """Frames 0 onwards with one vehicle in SLOT at 50 dB-Hz and noise in every other slot."""
    rng = np.random.default_rng(seed)
    samples = acquisition.slot_signal(frames, code=CODE, cn0_dbhz=50.0, doppler_hz=DOPPLER, code_phase=PHASE,
                                      bits=[1, -1], carrier_phase=0.4, rng=rng)
    if dropout is not None:
        noise = acquisition.slot_signal(dropout[1] - dropout[0], code=CODE, cn0_dbhz=None, amplitude=0.0,
                                        doppler_hz=0.0, rng=rng)
        samples[dropout[0]:dropout[1]] = noise
    y_i = rng.integers(-20, 21, size=(frames, params.SLOTS))
    y_q = rng.integers(-20, 21, size=(frames, params.SLOTS))
    y_i[:, SLOT] = samples[:, 0]
    y_q[:, SLOT] = samples[:, 1]
    return tracker.SlotStream(np.arange(frames), y_i, y_q)


def plan(**timing) -> tracker.TrackPlan:
    centre = int((PHASE + 2 * params.CHIP_RATE * BLOCK / params.SLOT_RATE) // params.LANES)
    return tracker.TrackPlan(track=3, slot=SLOT, code=CODE, bins=(10, 14), groups=(centre - 2, centre + 2),
                             threshold=1537, **timing)


def run(stream: tracker.SlotStream, track_plan: tracker.TrackPlan) -> tracker.TrackOutcome:
    anchors = tracker.Anchors([], tap_set=False)
    return tracker.run_track(stream, track_plan, loops.LoopProcessor(), anchors)


@pytest.fixture(scope="module")
def stream():
    return slot_stream(46_000)


@pytest.fixture(scope="module")
def confirmed(stream):
    return run(stream, plan(block_frame=BLOCK, handoff_frame=17_000, first_frame=29_800))


def test_record_layout():
    record = packets.HandoffRecord(track=7, slot=12, code=33, result=packets.HANDOFF_CONFIRMED,
                                   handoff_frame=0x0123456789, best_energy=0x1122334455, fine_bin=-2, reserved=0,
                                   lag=2045, energy_sum=0x66778899AA, cells=48, first_offset=12_500, threshold=1139)
    data = record.pack()
    assert len(data) == packets.RECORD_BYTES[packets.ACQUISITION]
    assert data[:4] == bytes([7, 12, 33, 4])
    assert struct.unpack(">Q", data[4:12])[0] == 0x0123456789
    assert struct.unpack(">Q", data[12:20])[0] == 0x1122334455
    assert struct.unpack(">bB", data[20:22]) == (-2, 0)
    assert struct.unpack(">H", data[22:24])[0] == 2045
    assert struct.unpack(">Q", data[24:32])[0] == 0x66778899AA
    assert struct.unpack(">IIII", data[32:48]) == (48, 12_500, 1139, 0)


@pytest.mark.parametrize("result,kind", [(0, packets.AcquisitionRecord), (1, packets.AcquisitionRecord),
                                         (2, packets.AcquisitionRecord), (3, packets.AcquisitionRecord),
                                         (4, packets.HandoffRecord), (5, packets.HandoffRecord)])
def test_record_class_follows_the_result_code(result, kind):
    data = bytes([1, 2, 3, result]) + bytes(44)
    assert type(packets.unpack_acquisition(data)) is kind


def test_short_record_rejected():
    with pytest.raises(packets.PacketError):
        packets.unpack_acquisition(bytes(47))


def test_record_order(confirmed):
    kinds = [(record.kind, record.data[3] if record.kind == packets.ACQUISITION else None)
             for record in confirmed.records]
    assert kinds[0] == (packets.ACQUISITION, packets.ACQ_DETECTED)
    assert kinds[1] == (packets.ACQUISITION, packets.HANDOFF_CONFIRMED)
    assert all(kind in (packets.MEASUREMENT, packets.TELEMETRY) for kind, _ in kinds[2:])
    assert sum(kind == packets.MEASUREMENT for kind, _ in kinds) == confirmed.dwells > 0


def test_confirmed_fields(stream, confirmed):
    search = confirmed.search
    found = confirmed.handed
    record = packets.unpack_acquisition(confirmed.records[1].data)
    assert (record.track, record.slot, record.code, record.result) == (3, SLOT, CODE, packets.HANDOFF_CONFIRMED)

    # the hand-off frame is the first period's epoch at or after the frame the image gave
    doppler = search.best_bin * params.BIN_HZ
    periods = handoff.dwells(search.best_lag, doppler, CODE, record.handoff_frame - BLOCK)
    assert BLOCK + periods[0].start == record.handoff_frame
    assert 17_000 <= record.handoff_frame < 17_000 + 3_126

    # fine grid of the age's plan
    bins = len(handoff.plan((record.handoff_frame - BLOCK) / params.SLOT_RATE).offsets_hz)
    assert record.cells == bins * params.LANES == found.cells
    assert record.threshold == acquisition.threshold_register(handoff.FALSE_ALARM_PER_HANDOFF, record.cells)
    assert record.fine_bin * handoff.FINE_BIN_HZ == found.offset_hz
    assert (record.best_energy, record.energy_sum) == (found.best_energy, found.energy_sum)
    assert record.lag == (search.best_lag + params.PROMPT_LANE - found.lane) % params.HALF_CHIPS
    assert record.reserved == record.reserved_end == 0

    # the first tracking dwell starts at the hand-off frame plus the offset, on an epoch
    job, frame = tracker.first_job(confirmed.plan, BLOCK, record.lag, doppler + found.offset_hz,
                                   record.handoff_frame + record.first_offset)
    assert frame == record.handoff_frame + record.first_offset
    _, count = tracker.track_lanes(job, stream.get(SLOT, frame, tracker.DWELL_WINDOW))
    first = packets.Measurement.unpack(confirmed.records[2].data)
    assert first.dwell == 0
    assert first.index == timebase.epoch_index(frame + count)


@pytest.mark.parametrize("error", [-3, 2])
def test_hand_off_corrects_the_reported_lag(stream, confirmed, error):
    # an acquisition result a few half-chips off puts the peak on another lane
    search = confirmed.search
    outcome = tracker.TrackOutcome(confirmed.plan, search=acquisition.SearchResult(
        search.best_energy, search.best_bin, (search.best_lag + error) % params.HALF_CHIPS, search.energy_sum,
        search.cells, search.cycles))
    record = packets.unpack_acquisition(confirmed.records[1].data)
    tracker.hand_off(stream, outcome, tracker.Attempt(BLOCK, record.handoff_frame, None))
    shifted = packets.unpack_acquisition(outcome.records[-1].data)
    assert outcome.handed.lane == params.PROMPT_LANE + error
    assert shifted.lag == record.lag


def test_first_frame_off_an_epoch_shows_in_the_record(stream, confirmed):
    record = packets.unpack_acquisition(confirmed.records[1].data)
    claimed = record.first_offset + 1_600
    late = run(stream, plan(block_frame=BLOCK, handoff_frame=record.handoff_frame,
                            first_frame=record.handoff_frame + claimed))
    again = packets.unpack_acquisition(late.records[1].data)
    assert again.first_offset > claimed
    assert late.records[2].data != confirmed.records[2].data


def test_not_confirmed_goes_back_to_a_new_block():
    # the signal is gone during the first hand-off periods and back for the second search
    stream = slot_stream(70_000, dropout=(16_500, 31_000))
    retry_block = BLOCK + 10 * 3_125
    outcome = run(stream, plan(block_frame=BLOCK, handoff_frame=17_000, first_frame=None,
                               retries=((retry_block, 48_000, 60_600),)))
    results = [record.data[3] for record in outcome.records if record.kind == packets.ACQUISITION]
    assert results == [packets.ACQ_DETECTED, packets.HANDOFF_NOT_CONFIRMED, packets.ACQ_DETECTED,
                       packets.HANDOFF_CONFIRMED]
    missed = packets.unpack_acquisition(outcome.records[1].data)
    assert missed.first_offset == 0
    assert not acquisition.passes_threshold(missed.best_energy, missed.cells, missed.energy_sum, missed.threshold)
    second = packets.unpack_acquisition(outcome.records[2].data)
    assert second.block_frame == retry_block
    assert outcome.dwells == 2
    assert packets.Measurement.unpack(outcome.records[4].data).dwell == 0


def test_missing_hand_off_frame_stops_after_the_acquisition(stream):
    outcome = run(stream, plan(block_frame=BLOCK))
    assert outcome.stopped == "no hand-off frame given"
    assert [record.kind for record in outcome.records] == [packets.ACQUISITION]


@pytest.mark.parametrize("k", range(1, 10))
def test_bin_count_matches_the_integer_rule(k):
    # frame ages on both sides of the k-th step of h = floor((4 a + 2,343,749) / 1,562,500)
    step = (1_562_500 * (k + 1) - 2_343_749 + 3) // 4
    for age in (step - 2, step - 1, step, step + 1):
        half = (4 * age + 2_343_749) // 1_562_500
        assert len(handoff.plan(age / params.SLOT_RATE).offsets_hz) == 2 * half + 1
