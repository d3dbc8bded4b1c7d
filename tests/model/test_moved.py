import os

import numpy as np
import pytest

from conftest import CASES
from tpcmodel import board, scenario
from tpcmodel.board import LANE_BAD_SYNC, LANE_CRC_ERROR, SAMPLE_NS, STALE_SAMPLES


def run_recording(case, monkeypatch):
    """Run the case and return the per-link valid flags handed to the engines, one row a step."""
    rows = []
    process = board.EngineBank.process

    def recording(self, raw, valid, service_start, frame_start, **options):
        rows.append(valid.any(axis=1).copy())
        return process(self, raw, valid, service_start, frame_start, **options)

    monkeypatch.setattr(board.EngineBank, "process", recording)
    _, _, frames = case.result()
    return np.array(rows), frames


def serving(case, frame, position):
    """Links whose lanes are all good at this sample, in the case's own stimulus numbering."""
    status = case.lane_status(frame.offset + frame.start_sample + position)
    return (status == 0).all(axis=1)


def check_windows(case, monkeypatch):
    valid, frames = run_recording(case, monkeypatch)
    starts = [frame for frame in frames if not frame.gap]
    moved = [frame for frame in starts if frame.moved]
    for frame in starts:
        last = frame.end_pass if frame.end_pass is not None else len(valid) - 1
        length = last - frame.start_pass + 1
        for position in range(min(length, STALE_SAMPLES + 1)):
            row = valid[frame.start_pass + position]
            if frame.moved and position < STALE_SAMPLES:
                assert not row.any(), f"count {frame.count:x} sample {position} has valid pads"
    return valid, starts, moved


# The short cases place the moves of the specification's worked cases, and every link in
# service is invalid in exactly the first four samples of each moved frame.
@pytest.mark.parametrize("name, shifts", [("moved_ahead", [-1, -3, -40]),
                                          ("moved_behind", [1, 30, 5])])
def test_moved_frames_blank_every_link(monkeypatch, name, shifts):
    case = scenario.load(os.path.join(CASES, name + ".yaml"))
    valid, starts, moved = check_windows(case, monkeypatch)
    assert len(moved) == len(shifts)
    for frame in moved:
        index = starts.index(frame)
        before = starts[index - 1]
        jump = frame.start_sample - (before.start_sample + frame.start_pass - before.start_pass)
        assert jump != 0
        fifth = valid[frame.start_pass + STALE_SAMPLES]
        assert fifth.sum() == 8, f"count {frame.count:x} is not valid after its window"
    # own boundaries keep their first sample
    own = [frame for frame in starts[1:] if not frame.moved and frame.mask == 0]
    assert own and all(valid[frame.start_pass].all() for frame in own)


# Moves ahead keep the count and cut the frame before, moves behind with the same count give a
# held frame, and a move behind that steps the count on is sent.
def test_moved_counts_and_holds():
    ahead = scenario.load(os.path.join(CASES, "moved_ahead.yaml"))
    behind = scenario.load(os.path.join(CASES, "moved_behind.yaml"))
    _, _, frames = ahead.result()
    assert not any(frame.hold for frame in frames)
    cut = [frames[index - 1] for index, frame in enumerate(frames) if frame.moved]
    lengths = [item.end_pass - item.start_pass + 1 for item in cut]
    assert lengths == [63, 61, 24]
    _, _, frames = behind.result()
    moved = [frame for frame in frames if frame.moved]
    assert [frame.hold for frame in moved] == [True, True, False]
    assert moved[2].start_sample - moved[1].start_sample == 2 * behind.settings.hb_period


# A link that retrains through the moves enters service at a moved boundary and learns from
# its fifth sample.
def test_retraining_link_enters_at_moved_boundary(monkeypatch):
    case = scenario.load(os.path.join(CASES, "moved_retrain.yaml"))
    valid, starts, moved = check_windows(case, monkeypatch)
    entry = [frame for frame in starts if frame.mask & 4 == 0 and frame.start_pass > 832]
    assert entry[0].moved
    assert not valid[entry[0].start_pass + STALE_SAMPLES - 1][2]
    assert valid[entry[0].start_pass + STALE_SAMPLES][2]


# A single message of pad_noise ten samples early is a step there and back. The frame it
# starts runs whole, and the next message comes ten samples behind its own boundary with the
# same count, so that frame is held.
def test_moved_message_under_data_runs(monkeypatch):
    case = scenario.load(os.path.join(CASES, "pad_noise.yaml"))
    period = case.settings.hb_period
    boundary = case.data_start + period
    times = [time for time, count in case.messages]
    index = min(range(len(times)), key=lambda k: abs(times[k] - times[0] - boundary * SAMPLE_NS))
    time, count = case.messages[index]
    case.messages[index] = (time - 10 * SAMPLE_NS, count)
    valid, starts, moved = check_windows(case, monkeypatch)
    assert len(moved) == 2 and moved[0].start_sample == boundary
    assert moved[1].hold and moved[1].start_sample == boundary + period
    assert moved[1].start_pass - moved[0].start_pass == period + 10


# The lanes see other stimulus lines than the board's numbering in the stale samples, so a lane
# fault on either set of lines is refused.
@pytest.mark.parametrize("fault, line", [(LANE_CRC_ERROR, 0), (LANE_BAD_SYNC, 3),
                                         (LANE_CRC_ERROR, -1)])
def test_lane_fault_in_stale_samples_is_refused(fault, line):
    case = scenario.load(os.path.join(CASES, "moved_ahead.yaml"))
    period = case.settings.hb_period
    # the first move is ahead by one, so the board goes from sample 830 to 832 and the lanes
    # still send 831 to 834
    boundary = case.data_start + period
    target = boundary + line if line >= 0 else boundary - 1
    case.status[target - case.first_sample, 5, 1] = fault
    with pytest.raises(ValueError, match="stale samples of the moved boundary"):
        case.result()


# TAIL BEFORE A MOVE
# The board numbering of every step, from the frames that the model opened.
def samples_by_pass(frames, steps):
    samples = [None] * steps
    starts = [frame for frame in frames if not frame.gap]
    for frame, following in zip(starts, starts[1:] + [None]):
        last = following.start_pass - 1 if following is not None else steps - 1
        for index in range(frame.start_pass, last + 1):
            samples[index] = frame.start_sample + index - frame.start_pass
    return samples


def moved_case(monkeypatch, moves, settings=None):
    body = {"name": "moved_tail", "base": "short", "seed": 34, "first_count": 1000,
            "signal": {"noise": 2.0, "pulse_rate": 0.006}, "data_frames": 5,
            "events": [dict(type="move_boundary", frame=frame, shift=shift, count_offset=offset)
                       for frame, shift, offset in moves]}
    if settings:
        body["settings"] = settings
    case = scenario.build(body)
    valid, frames = run_recording(case, monkeypatch)
    assert len(valid) == case.steps
    starts = [frame for frame in frames if not frame.gap]
    return valid, starts, samples_by_pass(frames, case.steps)


def blank_passes(valid, first, last):
    return [index for index in range(first, last + 1) if not valid[index].any()]


# One move, HB_PERIOD 64 and SKEW_WINDOW 8: the cut frame loses its last j - 3 samples when the
# slot offset j = -jump mod 64 is 4 to 7, and every link is valid in the samples around them.
@pytest.mark.parametrize("shift, offset, tail", [(4, 1, 1), (5, 1, 2), (7, 1, 4), (8, 1, 0),
                                                 (1, 0, 0), (30, 0, 0), (-40, 0, 0)])
def test_tail_of_one_move(monkeypatch, shift, offset, tail):
    valid, starts, _ = moved_case(monkeypatch, [(1, shift, offset)])
    moved = [frame for frame in starts if frame.moved]
    assert len(moved) == 1
    cut = starts[starts.index(moved[0]) - 1]
    end = moved[0].start_pass - 1
    assert blank_passes(valid, cut.start_pass, end) == list(range(end - tail + 1, end + 1))
    assert blank_passes(valid, moved[0].start_pass, moved[0].start_pass + 8) == \
        list(range(moved[0].start_pass, moved[0].start_pass + STALE_SAMPLES))


# Behind by 5 with the count repeated: the old 643 and 644 are blank, and the new 644, with the
# same number, is the first valid sample of the held frame.
def test_tail_is_placed_by_step_not_number(monkeypatch):
    valid, starts, samples = moved_case(monkeypatch, [(1, 5, 0)])
    moved = [frame for frame in starts if frame.moved][0]
    first = moved.start_pass
    assert moved.hold
    numbers = (moved.start_sample + 3, moved.start_sample + 4)
    assert [index for index in range(first - 5, first) if samples[index] in numbers] == \
        [first - 2, first - 1]
    assert not valid[first - 2].any() and not valid[first - 1].any()
    assert valid[first - 3].all()
    assert samples[first + 4] == moved.start_sample + 4 and valid[first + 4].all()


# At SKEW_WINDOW 32 a move ahead by 40 blanks samples 3 to 23 of the cut frame, because record
# N + 3 goes to the slot of its sample 3 and that sample is read eight samples after N + 3
# starts.
@pytest.mark.xfail(strict=True, reason="miss: the setting writes of the case load at the second boundary since the model follows the board there, so the window or period is not yet in force at the moves")
def test_tail_at_the_widest_window(monkeypatch):
    valid, starts, _ = moved_case(monkeypatch, [(1, -40, 0)], {"skew_window": 32})
    moved = [frame for frame in starts if frame.moved][0]
    cut = starts[starts.index(moved) - 1]
    assert moved.start_pass - cut.start_pass == 24
    assert blank_passes(valid, cut.start_pass, moved.start_pass - 1) == \
        list(range(cut.start_pass + 3, moved.start_pass))


# Two moves five samples apart at HB_PERIOD 16 and SKEW_WINDOW 14 (design review, row A20). The
# first cuts a frame after four samples and steps the count by 7 (or 3), the second comes five
# samples later and steps it by one more. Neither slot offset is below the window, but the
# second numbering takes the slot of the cut frame's last sample before it is read, so that
# sample is blank and no other before the moves.
@pytest.mark.xfail(strict=True, reason="miss: the setting writes of the case load at the second boundary since the model follows the board there, so the window or period is not yet in force at the moves")
@pytest.mark.parametrize("step", [7, 3])
def test_tail_of_two_close_moves(monkeypatch, step):
    valid, starts, samples = moved_case(monkeypatch, [(4, -12, step - 1), (5, -11, 0)],
                                        {"hb_period": 16, "skew_window": 14})
    moved = [frame for frame in starts if frame.moved]
    assert len(moved) == 2
    cut = starts[starts.index(moved[0]) - 1]
    assert moved[0].start_pass - cut.start_pass == 4
    assert moved[1].start_pass - moved[0].start_pass == 5
    assert moved[1].start_sample - moved[0].start_sample == 16
    assert moved[0].start_sample - cut.start_sample == 16 * step
    assert blank_passes(valid, cut.start_pass - 16, moved[0].start_pass - 1) == \
        [moved[0].start_pass - 1]
    assert blank_passes(valid, moved[0].start_pass, moved[1].start_pass + 8) == \
        list(range(moved[0].start_pass, moved[0].start_pass + STALE_SAMPLES)) + \
        list(range(moved[1].start_pass, moved[1].start_pass + STALE_SAMPLES))
