import os
import tempfile

import pytest
import yaml

from conftest import frames_of, header_fields
from tpcmodel import board, scenario
from tpcmodel.packets import parse_packet
from tpcmodel.settings import decode_address

FIRST_COUNT = 1000
PERIOD = 64
# Data frame 0 follows 8 training frames and 128 / 64 learning frames.
DATA_FRAME_ZERO = FIRST_COUNT + 8 + 2
DEAD = 5
PAD = 7
# Requests leave in mid-frame and take force two boundaries later.
REQUEST_SAMPLE = PERIOD // 2


def body(name, events, data_frames=6, settings=None):
    values = {"learn_samples": 128, "pre_samples": 0, "post_samples": 0}
    values.update(settings or {})
    return {"name": name, "base": "short", "seed": 3, "first_count": FIRST_COUNT,
            "signal": {"noise": 2.0, "pulse_rate": 0.0}, "data_frames": data_frames,
            "settings": values, "events": [{"type": "dead_link", "asic": DEAD}] + list(events)}


def run(case_body):
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, case_body["name"] + ".yaml")
        with open(path, "w") as stream:
            yaml.safe_dump(case_body, stream)
        case = scenario.load(path)
    model = board.Board(case.reset_settings)
    sent, _ = model.run(case)
    return frames_of(sent), model


def pattern(frame, hit_sample, samples=5):
    return {"type": "inject_pattern", "frame": frame, "sample": REQUEST_SAMPLE, "samples": samples,
            "baseline": 150, "set": [[hit_sample, PAD, 400]]}


def register(frame, name, value, sample=REQUEST_SAMPLE + 2):
    return {"type": "register", "frame": frame, "sample": sample, "name": name, "value": value}


def masks(frames):
    return {count: header_fields(packets[0])["mask"] for count, packets in frames.items()}


def pad_starts(frames, count, pad):
    starts = []
    for payload in frames[count].values():
        for head, _ in parse_packet(payload)[1]:
            if head >> 24 == pad:
                starts.append(head >> 12 & 0xFFF)
    return sorted(starts)


def injected_dead_link(extra=(), data_frames=8):
    return body("inject", [pattern(0, 2), register(0, "inject_length", 5),
                           register(0, "inject_enable", 1 << DEAD)] + list(extra),
                data_frames=data_frames)


# SERVICE
def test_dead_link_enters_service_when_injected():
    frames, _ = run(injected_dead_link())
    mask = masks(frames)
    # in force at data frame 2, in service from the next boundary
    assert mask[DATA_FRAME_ZERO + 2] == 1 << DEAD
    assert mask[DATA_FRAME_ZERO + 3] == 0
    assert mask[DATA_FRAME_ZERO + 4] == 0


def test_link_leaves_service_when_injection_ends():
    frames, _ = run(injected_dead_link([register(4, "inject_enable", 0)], data_frames=9))
    mask = masks(frames)
    assert mask[DATA_FRAME_ZERO + 5] == 0
    assert mask[DATA_FRAME_ZERO + 6] == 1 << DEAD
    assert mask[DATA_FRAME_ZERO + 7] == 1 << DEAD


# PATTERN
def test_pattern_repeats_and_restarts_at_each_boundary():
    frames, _ = run(injected_dead_link())
    # learning ends after data frame 4, and 64 = 12 x 5 + 4 puts the restart off the period
    expected = [sample for sample in range(PERIOD) if sample % 5 == 2]
    for count in (DATA_FRAME_ZERO + 5, DATA_FRAME_ZERO + 6):
        assert pad_starts(frames, count, 32 * DEAD + PAD) == expected
    for count in (DATA_FRAME_ZERO + 3, DATA_FRAME_ZERO + 4):
        assert pad_starts(frames, count, 32 * DEAD + PAD) == []


def test_pattern_write_refused_while_injecting():
    frames, _ = run(injected_dead_link([pattern(2, 3)], data_frames=9))
    expected = [sample for sample in range(PERIOD) if sample % 5 == 2]
    assert pad_starts(frames, DATA_FRAME_ZERO + 7, 32 * DEAD + PAD) == expected


def test_pattern_rewritten_after_injection_stops():
    # Injection stops at data frame 6, the new pattern is written in frame 5 and refused
    # because injection is still in force, then written again in frame 6 and taken.
    events = [register(4, "inject_enable", 0), pattern(5, 3), pattern(6, 4),
              register(7, "inject_enable", 1 << DEAD)]
    frames, _ = run(injected_dead_link(events, data_frames=15))
    expected = [sample for sample in range(PERIOD) if sample % 5 == 4]
    assert pad_starts(frames, DATA_FRAME_ZERO + 13, 32 * DEAD + PAD) == expected


def test_unwritten_pattern_is_an_error():
    case = body("unwritten", [register(0, "inject_length", 5),
                              register(0, "inject_enable", 1 << DEAD)])
    with pytest.raises(ValueError, match="pattern entries"):
        run(case)


def test_pattern_length_clamped():
    # A length of 0 is taken as 1, so only pattern sample 0 is used and the pad never stands
    # out. With a length of 2 it is a hit in every odd sample.
    def starts(length):
        case = body(f"length_{length}", [pattern(0, 1, samples=2), register(0, "inject_length", length),
                                         register(0, "inject_enable", 1 << DEAD)], data_frames=7)
        frames, _ = run(case)
        return pad_starts(frames, DATA_FRAME_ZERO + 5, 32 * DEAD + PAD)

    assert starts(0) == []
    assert starts(2) == list(range(1, PERIOD, 2))


# STORED PACKET
def stored(frame, length, sample=REQUEST_SAMPLE):
    return {"type": "stored_packet", "frame": frame, "sample": sample, "length": length}


def test_short_packet_padded_and_sent_on_mask():
    case = body("short_packet", [stored(0, 20), register(0, "packet_send", 5)])
    _, model = run(case)
    assert [port for port, _ in model.stored] == [0, 2]
    frame = model.stored[0][1]
    assert len(frame) == 60
    assert frame[:12] == bytes.fromhex("ffffffffffff0200000000fe")
    assert frame[20:] == bytes(40)


def test_long_packet_clamped_to_memory():
    case = body("long_packet", [stored(0, 1518), register(0, "packet_length", 5000, REQUEST_SAMPLE + 3),
                                register(0, "packet_send", 1, REQUEST_SAMPLE + 3)])
    _, model = run(case)
    assert [len(frame) for _, frame in model.stored] == [1518]


def test_send_too_soon_is_an_error():
    case = body("two_sends", [stored(0, 64), register(0, "packet_send", 1),
                              register(2, "packet_send", 2)])
    with pytest.raises(ValueError, match="previous send"):
        run(case)


def test_sends_far_enough_apart():
    case = body("two_sends", [stored(0, 64), register(0, "packet_send", 1),
                              register(7, "packet_send", 6)], data_frames=11)
    _, model = run(case)
    assert [port for port, _ in model.stored] == [0, 1, 2]


def test_zero_mask_sends_nothing():
    _, model = run(body("zero_mask", [stored(0, 64), register(0, "packet_send", 0)]))
    assert model.stored == []


def test_send_needs_written_memory():
    case = body("unwritten_packet", [register(0, "packet_length", 64), register(0, "packet_send", 1)])
    with pytest.raises(ValueError, match="never written"):
        run(case)


# ADDRESSES
def test_test_data_addresses():
    assert decode_address(0x3000) == ("scalar", "inject_enable", None)
    assert decode_address(0x3004) == ("scalar", "inject_length", None)
    assert decode_address(0x3008) == ("scalar", "packet_length", None)
    assert decode_address(0x300C) == ("send", None, None)
    assert decode_address(0x4000 + 4 * 1023) == ("pattern", None, 1023)
    assert decode_address(0x5000) == ("packet", None, 0)
    assert decode_address(0x5000 + 4 * 379) == ("packet", None, 379)
    assert decode_address(0x5000 + 4 * 380) is None
    assert decode_address(0x3010) is None
    assert decode_address(0x4002) is None
