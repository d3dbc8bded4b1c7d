import math
import pathlib
import sys

import pytest
import yaml

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tb" / "top"))
import status_requests as status  # noqa: E402


def lane_word(aligned, slip, delay, eye):
    return aligned | slip << 4 | delay << 8 | eye << 16


@pytest.fixture
def checker(tmp_path):
    case = tmp_path / "case.yaml"
    case.write_text(yaml.safe_dump({"name": "check", "status": []}))
    origin = status.FIRST_BOUNDARY_CYCLE
    (tmp_path / "timing.txt").write_text("".join(f"boundary {origin + 640 * k} {1000 + k}\n"
                                                 for k in range(20)))
    (tmp_path / "frames.txt").write_text("".join(f"{1000 + k:08x} sample {64 * k} pass {64 * k} flags 00 "
                                                 f"mask 00 clusters 0 packets 1 sent\n" for k in range(20)))
    (tmp_path / "status_replies.txt").write_text("")
    return status.Checker(case, tmp_path)


# LANES
def test_trained_lane(checker):
    checker.lane("lane", lane_word(1, 2, 50, 100), "trained")
    assert checker.errors == []


@pytest.mark.parametrize("word", [lane_word(0, 2, 50, 100), lane_word(1, 2, 50, 40),
                                  lane_word(1, 2, 5, 100)])
def test_bad_trained_lane(checker, word):
    checker.lane("lane", word, "trained")
    assert len(checker.errors) == 1


def test_retrained_lane(checker):
    checker.lane("lane", lane_word(1, 1, 108, 38), "retrained")
    checker.lane("lane", lane_word(0, 1, 97, 33), "retraining")
    assert checker.errors == []
    checker.lane("lane", lane_word(1, 1, 120, 10), "retrained")
    checker.lane("lane", lane_word(1, 1, 40, 38), "trained")
    assert len(checker.errors) == 2


def test_cleared_lane(checker):
    checker.lane("lane", lane_word(0, 3, 0, 0), "cleared")
    assert checker.errors == []
    checker.lane("lane", lane_word(0, 0, 40, 0), "cleared")
    assert len(checker.errors) == 1


# LINKS
def link_words(link, slip_offset=0, wrong_lane=None):
    """Delays that sample every lane of a link at one time, and slips that follow."""
    sample = 1.8
    words = {}
    for lane in range(4):
        skew = status.lane_skew_ns(link, lane)
        delay = round(((sample - 1.25 - skew) % 2.5) / 0.025) + 14
        arrival = skew + delay * 0.025
        bits = math.floor((sample + 0.35 - arrival) / 2.5)
        slip = (slip_offset - bits) % 4
        if lane == wrong_lane:
            slip = (slip + 1) % 4
        words[lane] = lane_word(1, slip, delay, 100)
    return words


@pytest.mark.parametrize("link", range(8))
def test_link_consistent(checker, link):
    checker.link_checks({(1000, link): link_words(link, slip_offset=link)})
    assert checker.errors == []


def test_link_wrong_slip(checker):
    checker.link_checks({(1000, 2): link_words(2, wrong_lane=1)})
    assert len(checker.errors) == 1


def test_link_wrong_delay(checker):
    words = link_words(4)
    words[3] += 40 << 8
    checker.link_checks({(1000, 4): words})
    assert len(checker.errors) == 1


# RECEIVE DELAY
def moves(checker, reads, written=(10_000.0, 12_000.0), since_write=None):
    checker.labels["write"] = written
    for number, (start, delay, moving) in enumerate(reads):
        checker.moves.setdefault("up", []).append(
            {"label": "up", "after": "write", "from": 20, "to": 120, "place": f"read {number}",
             "delay": delay, "moving": moving, "start": start, "end": start + 2500.0,
             "order": (start, number, 0), "since_write": since_write})
    checker.move_checks()
    return checker.errors


def test_move_at_speed(checker):
    assert moves(checker, [(11_000.0, 21, 1), (17_000.0, 70, 1), (30_000.0, 120, 0)]) == []


@pytest.mark.parametrize("reads", [
    [(17_000.0, 120, 0)],                          # at once
    [(17_000.0, 30, 1)],                           # four times too slow
    [(17_000.0, 70, 0)],                           # short of the target, not moving
    [(17_000.0, 70, 1), (18_000.0, 60, 1)],        # back
    [(17_000.0, 127, 1)],                          # beyond the target, a mixed word
])
def test_bad_move(checker, reads):
    assert moves(checker, reads) != []


# TIMING COUNT
def test_timing_count(checker):
    boundary = status.FIRST_BOUNDARY_CYCLE * status.REFERENCE_NS + 3 * 16_000.0
    checker.timing_count("read", 1003, boundary + 6000.0, boundary + 8500.0)
    assert checker.errors == []
    checker.timing_count("read", 1002, boundary + 6000.0, boundary + 8500.0)
    assert len(checker.errors) == 1


def test_read_behind_write(checker):
    # Two commands after the write the read can still show the state before it.
    assert moves(checker, [(10_000.0, 20, 0)], since_write=2) == []


def test_read_well_behind_write(checker):
    assert moves(checker, [(10_000.0, 20, 0)], since_write=8) != []


# CLOCKS
def test_clock_loss_drops_both_reference_locks(checker):
    checker.stops = [100_000.0]
    checker.starts = [200_000.0]
    assert checker.clock_state(90_000.0) == 0x31E
    assert checker.clock_state(150_000.0) == 0x315
    assert checker.clock_state(202_000.0) == 0x317
    assert checker.clock_state(210_000.0) == 0x31F
