"""Record checker of the top-level testbench against damaged captures"""

import json

import pytest

from corridor import expect, packets


@pytest.fixture(scope="module")
def demo(tmp_path_factory):
    folder = tmp_path_factory.mktemp("expect")
    _, image_view = expect.demo_scene(folder)
    description, stream, last_index = expect.load(folder / "scene.json", None)
    frames = expect.expected_frames(image_view, expect.model(image_view, stream))
    return description, stream, last_index, frames, folder


def check(demo, frames, **changes) -> expect.Tally:
    # go through a capture file, as a testbench run does
    description, stream, last_index, _, folder = demo
    capture = folder / "capture.txt"
    expect.write_frames(capture, frames, "capture built by the test")
    description = json.loads(json.dumps(description))
    description.update(changes)
    return expect.check(description, stream, expect.read_frames(capture), last_index)


def test_model_capture_passes(demo):
    tally = check(demo, demo[3])
    assert tally.failed == 0 and tally.passed > 0
    compared = tally.summary.compared
    assert compared["acquisition"] == 1 and compared["hand-off"] == 1
    assert compared["measurement"] >= 50 and compared["telemetry"] >= 1


@pytest.mark.parametrize("how,counter", [("flip", "different"), ("drop", "missing"), ("swap", "out_of_order"),
                                         ("telemetry", "different"), ("handoff", "different"),
                                         ("timing", "different")])
def test_damage_fails(demo, how, counter):
    tally = check(demo, expect.corrupt(demo[3], how))
    assert tally.failed > 0
    assert getattr(tally.summary, counter) == 1


def is_hand_off(frame: expect.Frame) -> bool:
    packet = packets.decode_payload(packets.parse_udp_frame(frame.data).payload)
    return packet.header.packet_type == packets.ACQUISITION and packet.records[0][3] in packets.HANDOFF_RESULTS


def test_missing_hand_off_result_fails(demo):
    frames = [frame for frame in demo[3] if not is_hand_off(frame)]
    assert len(frames) == len(demo[3]) - 1
    tally = check(demo, frames)
    assert tally.summary.compared["measurement"] == 0
    assert tally.summary.extra >= 50
    assert any("no hand-off result followed" in message for message in tally.messages)


def test_queued_searches_are_given_time(demo):
    # a hand-off result that is missing near the end of the run is not yet due
    frames = [frame for frame in demo[3] if not is_hand_off(frame)]
    detected = next(frame for frame in frames if packets.frame_kind(frame.data) == "udp" and packets.decode_payload(
        packets.parse_udp_frame(frame.data).payload).header.packet_type == packets.ACQUISITION)
    end = detected.time_ns // 10 + expect.SEARCH_DUE_SAMPLES - 1
    kept = [frame for frame in frames if frame.time_ns // 10 <= end]
    tally = check(demo, kept, end_index=end)
    assert not any("no hand-off result followed" in message for message in tally.messages)


def test_records_after_the_end_of_the_run_are_not_required(demo):
    frames = demo[3]
    cut = frames[len(frames) // 2].time_ns
    kept = [frame for frame in frames if frame.time_ns < cut]

    # sequence numbers stay whole, so only the end of the run decides
    assert check(demo, kept, end_index=cut // 10).failed == 0
    late = check(demo, kept, end_index=cut // 10 + expect.RECORD_LATENCY_SAMPLES + 400_000)
    assert late.summary.missing >= 1


def test_search_cut_short_by_the_image_fails(demo):
    frames = list(demo[3])
    k = next(k for k, frame in enumerate(frames) if is_hand_off(frame))
    datagram = packets.parse_udp_frame(frames[k].data)
    packet = packets.decode_payload(datagram.payload)
    record = packets.unpack_acquisition(packet.records[0])
    short = packets.HandoffRecord(record.track, record.slot, record.code, packets.HANDOFF_NOT_CONFIRMED,
                                  record.handoff_frame, 0, 0, 0, 0, 0, 0, 0, 0)
    datagram.payload = packets.encode_payload(packet.header, short.pack())
    frames[k] = expect.Frame(frames[k].time_ns, packets.udp_frame(datagram), frames[k].line)
    tally = check(demo, frames)
    assert tally.summary.different == 1
    assert any(expect.CUT_SHORT in message for message in tally.messages)
