"""Tracks through loss of lock, lost dwells and retasks"""

from dataclasses import replace

import numpy as np
import pytest

from corridor import acquisition, engine, expect, handoff, loops, packets, params, timebase, tracker

SLOT = 5
CODE = 9
DOPPLER = 600.0
CODE_PHASE = 300.25
DWELLS = 110
DROPOUT = (10, 90)
CONFIG = loops.Config(cn0_threshold=45 * 256)
TRACK_LANES = tracker.track_lanes


def slot_stream(frames: int, dropout: tuple[int, int] | None, seed: int = 4) -> tracker.SlotStream:
    """One vehicle at 52 dB-Hz in slot SLOT, noise alone between the dropout's frames."""
    rng = np.random.default_rng(seed)
    pieces = []
    edges = [0, frames] if dropout is None else [0, dropout[0], dropout[1], frames]
    for number, (start, stop) in enumerate(zip(edges, edges[1:])):
        silent = dropout is not None and number == 1
        pieces.append(acquisition.slot_signal(
            stop - start, code=CODE, cn0_dbhz=52.0, doppler_hz=DOPPLER, code_phase=CODE_PHASE, bits=[0, 1],
            amplitude=0.0 if silent else None, start=start, rng=rng))
    samples = np.concatenate(pieces)
    y_i = np.zeros((frames, params.SLOTS), dtype=np.int64)
    y_q = np.zeros((frames, params.SLOTS), dtype=np.int64)
    y_i[:, SLOT] = samples[:, 0]
    y_q[:, SLOT] = samples[:, 1]
    return tracker.SlotStream(np.arange(frames), y_i, y_q)


def start_job() -> tuple[engine.EngineJob, int]:
    """Job of the first dwell at the first engine epoch, with the prompt on the signal."""
    dwell = handoff.dwells(round(CODE_PHASE), DOPPLER, CODE, 0, periods=1)[0]
    return dwell.job, dwell.start


def frame_of_dwell(number: int) -> int:
    return start_job()[1] + number * 3125


def run(stream: tracker.SlotStream, retasks=(), monkeypatch=None, rate: int = 0) -> tuple[tracker.TrackOutcome, list]:
    """Track the stream from the first epoch, and list the frame and job of every dwell that ran."""
    plan = tracker.TrackPlan(track=2, slot=SLOT, code=CODE, retasks=tuple(retasks))
    outcome = tracker.TrackOutcome(plan)
    job, frame = start_job()
    job = replace(job, carrier_rate=rate)
    jobs = []
    if monkeypatch is not None:
        def recorded(job, samples):
            jobs.append(job)
            return TRACK_LANES(job, samples)
        monkeypatch.setattr(tracker, "track_lanes", recorded)
    tracker.track(stream, outcome, job, frame, loops.LoopProcessor(CONFIG), tracker.Anchors([]))
    return outcome, jobs


def measurements(outcome: tracker.TrackOutcome) -> list[packets.Measurement]:
    return [packets.Measurement.unpack(record.data) for record in outcome.records
            if record.kind == packets.MEASUREMENT]


@pytest.fixture(scope="module")
def dropout_run():
    stream = slot_stream(frame_of_dwell(DWELLS + 1), (frame_of_dwell(DROPOUT[0]), frame_of_dwell(DROPOUT[1])))
    return run(stream)[0]


def test_dwell_length_matches_the_engine():
    rng = np.random.default_rng(8)
    for _ in range(50):
        phase = int(rng.integers(0, 1 << 32))
        rate = params.CODE_RATE_NOMINAL + int(rng.integers(-40_000, 40_000))
        job = engine.EngineJob(False, 1, 0, phase, rate, 0, 0, 0, 1, False)
        samples, after = tracker.dwell_length(phase, rate)
        assert samples == engine.first_epoch(job) + 1
        moved = engine.advance(job, samples)
        assert (moved.half_chip, moved.code_phase) == (0, after)


def test_loss_of_lock_goes_on_in_narrow_search(dropout_run):
    records = measurements(dropout_run)
    print(f"test: {len(records)} measurement records, stopped: {dropout_run.stopped}")
    assert dropout_run.stopped == "end of data"
    assert [record.dwell for record in records] == list(range(len(records)))
    assert len(records) >= DWELLS

    # fifty dwells without code lock move the track to narrow search
    code_lock = [bool(record.flags >> 9 & 1) for record in records]
    states = [record.state for record in records]
    first_low = code_lock.index(False)
    first_narrow = states.index(loops.STATE_NARROW)
    assert all(not lock for lock in code_lock[first_low:first_narrow + 1])
    assert first_narrow == first_low + loops.LOW_DWELLS - 1
    assert first_narrow < DROPOUT[1]

    # the track stays there until its C/N0 is back, then tracks again
    back = states.index(loops.STATE_TRACKING, first_narrow)
    assert back >= DROPOUT[1] and code_lock[back]
    assert all(state == loops.STATE_NARROW for state in states[first_narrow:back])
    assert all(state == loops.STATE_TRACKING for state in states[back:])
    assert records[-1].cn0 >= CONFIG.cn0_threshold


def test_every_dwell_starts_at_the_last_epoch(dropout_run):
    records = measurements(dropout_run)
    for before, after in zip(records, records[1:]):
        samples, _ = tracker.dwell_length(before.code_phase, before.code_rate)
        assert after.index - before.index == samples << 6


def test_lost_dwell_carries_the_code_and_moves_the_frequency_by_the_rate(monkeypatch):
    # a falling rate of -40 Hz/s, against which the slot's carrier does not move
    rate = -tracker.rate_word(40.0)
    stream = slot_stream(frame_of_dwell(30), None)
    _, intact = run(stream, monkeypatch=monkeypatch, rate=rate)
    lost_frame = frame_of_dwell(12) + 700
    stream.present[lost_frame - stream.first] = False
    outcome, jobs = run(stream, monkeypatch=monkeypatch, rate=rate)
    records = measurements(outcome)
    dwells = [record.dwell for record in records]
    assert outcome.lost == 1 and 12 not in dwells
    assert dwells == [d for d in range(len(dwells) + 1) if d != 12]

    # the dwell after the lost one runs from its end, with the carrier phase where the lost one
    # began and the frequency where the engine would have left it
    assert jobs[:12] == intact[:12]
    lost_job, next_job = intact[12], jobs[12]
    samples, phase_after = tracker.dwell_length(lost_job.code_phase, lost_job.code_rate)
    frequency = engine.advance(lost_job, samples).carrier_frequency
    assert frequency != lost_job.carrier_frequency
    assert next_job == replace(lost_job, code_phase=phase_after, carrier_frequency=frequency)
    following, _ = tracker.dwell_length(phase_after, lost_job.code_rate)
    assert records[12].index - records[11].index == (samples + following) << 6

    # a lost dwell puts the track in narrow search for one dwell and flags the next record
    assert records[12].dwell == 13 and records[12].flags >> 11 & 1
    assert records[12].state == loops.STATE_TRACKING


def test_retask_replaces_the_next_dwell():
    stream = slot_stream(frame_of_dwell(40), None)
    issue = (frame_of_dwell(16) + tracker.READY_MARGIN_FRAMES) * params.SLOTS
    retask = tracker.Retask(index=issue - 60_000, frame=frame_of_dwell(17) + 11, slot=SLOT, code=CODE,
                            carrier=loops.wrap(engine.frequency_word(DOPPLER + 30.0) >> 16, 32), rate=0,
                            code_rate=handoff.code_rate_for(DOPPLER))
    outcome, _ = run(stream, [retask])
    records = measurements(outcome)
    assert outcome.retasked == 1 and not outcome.undecided
    assert [record.dwell for record in records[:15]] == list(range(15))
    assert [record.dwell for record in records[15:]] == list(range(len(records) - 15))
    samples, _ = tracker.dwell_length(0, retask.code_rate)
    assert records[15].index == timebase.epoch_index(retask.frame + samples)

    # the retasked dwells are those of a track that starts there with no history
    fresh = tracker.TrackOutcome(tracker.TrackPlan(track=2, slot=SLOT, code=CODE))
    tracker.track(stream, fresh, tracker.retask_job(retask), retask.frame, loops.LoopProcessor(CONFIG),
                  tracker.Anchors([]))
    assert [record.data for record in outcome.records if record.index > records[14].index] == \
        [record.data for record in fresh.records]

    # measurement keys stay distinct although dwell numbers repeat
    keys = expect.record_keys([r.kind for r in outcome.records], [r.data for r in outcome.records])
    assert len(set(keys)) == len(keys)


def test_retask_at_an_issue_is_not_decided():
    stream = slot_stream(frame_of_dwell(24), None)
    issue = (frame_of_dwell(12) + tracker.READY_MARGIN_FRAMES) * params.SLOTS
    retask = tracker.Retask(index=issue + 1_000, frame=frame_of_dwell(13), slot=SLOT, code=CODE, carrier=0, rate=0,
                            code_rate=params.CODE_RATE_NOMINAL)
    outcome, _ = run(stream, [retask])
    assert outcome.undecided and outcome.stopped == "retask too close to a dwell issue"


def test_gap_refuses_dwells_before_valid_from():
    stream = slot_stream(frame_of_dwell(20), None)
    last = frame_of_dwell(8) * params.SLOTS + 100
    restart = last + 1 + 1_000
    stream.present[last // params.SLOTS + 1:restart // params.SLOTS + 1] = False
    stream.restart(last, restart)
    earliest, latest = (timebase.valid_from_frame(load) for load in timebase.restart_indices(restart))
    assert earliest >= -(-(restart + 6_900) // params.SLOTS) + 8 and latest - earliest <= 1
    assert stream.present[latest - stream.first] and not stream.present[latest - 1 - stream.first]
    assert stream.present[last // params.SLOTS - stream.first]
    outcome, _ = run(stream)
    dwells = [record.dwell for record in measurements(outcome)]
    assert outcome.lost == 1 and 8 not in dwells and 9 in dwells


def test_dwell_from_an_unsure_valid_from_is_not_decided():
    stream = slot_stream(frame_of_dwell(20), None)
    low, high = timebase.RESTART_SAMPLES

    # Put the end of the refused dwell 8 between the earliest and latest valid-from
    last = frame_of_dwell(8) * params.SLOTS + 100
    target = frame_of_dwell(9)
    restart = (target - 8) * params.SLOTS - (low + high) // 2
    stream.present[last // params.SLOTS + 1:restart // params.SLOTS + 1] = False
    stream.restart(last, restart)
    earliest, latest = (timebase.valid_from_frame(load) for load in timebase.restart_indices(restart))
    assert earliest <= target < latest
    run(stream)
    assert stream.undecided and f"from frame {target} " in stream.undecided[0]


def test_gap_leaves_records_unanchored_until_the_next_pps():
    pps = [1_000_000, 101_000_000]
    anchors = tracker.Anchors(pps, True, 0, [3_000_000])
    assert not anchors.at(2_999_999).flags & timebase.FLAG_UNANCHORED
    assert anchors.at(3_000_000).flags & timebase.FLAG_UNANCHORED
    assert anchors.at(100_999_999).flags & timebase.FLAG_UNANCHORED
    assert not anchors.at(101_000_000).flags & timebase.FLAG_UNANCHORED
