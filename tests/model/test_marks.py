import os

import pytest
import yaml

from tpcmodel import scenario

FIRST_COUNT = 1000


def clock_loss_case(directory, offset):
    body = {"name": "moved_mark", "base": "short", "seed": 8, "first_count": FIRST_COUNT,
            "description": "Timing clock lost and back, the returning message off the local grid.",
            "signal": {"noise": 2.0, "pulse_rate": 0.004}, "data_frames": 3,
            "events": [{"type": "clock_loss", "frame": 1, "sample": 40, "outage_us": 250,
                        "count_offset": offset, "osc_ppm": 50}],
            "settings": {"return_stable": 4000}}
    path = os.path.join(directory, "moved_mark.yaml")
    with open(path, "w") as stream:
        yaml.safe_dump(body, stream)
    return scenario.load(path)


def hex_marks(path):
    marks = []
    first = 0
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines[0].startswith("base"):
        first = int(lines.pop(0).split()[1])
    for index, line in enumerate(line for line in lines if line):
        lanes = {int(frame, 16) >> 88 & 1 for frame in line.split()}
        assert len(lanes) == 1, f"line {index} has lanes with different marks"
        if lanes.pop():
            marks.append(first + index)
    return marks


# Only a boundary of the board's own generator is announced by HEARTBEAT, four samples ahead,
# so the first boundary and a boundary moved by a message carry no mark.
@pytest.mark.parametrize("offset", [3, -3])
def test_only_announced_boundaries_are_marked(tmp_path, offset):
    case = clock_loss_case(str(tmp_path), offset)
    _, _, frames = case.result()
    starts = [frame for frame in frames if not frame.gap]
    moved = []
    earlier = set()
    for before, frame in zip(starts, starts[1:]):
        own = before.offset + before.start_sample + before.period
        start = frame.offset + frame.start_sample
        if start != own:
            moved.append(start)
            announced_before = set(earlier)
        earlier.add(own)
    assert len(moved) == 1

    # A count behind reuses sample numbers, and a number announced before the move keeps its
    # mark in the stimulus.
    scenario.write_stimulus(case, str(tmp_path / "stimulus"))
    marks = hex_marks(str(tmp_path / "stimulus" / "asic0.hex"))
    first = starts[0].offset + starts[0].start_sample
    assert first not in marks
    assert (moved[0] in marks) == (moved[0] in announced_before)
    if offset > 0:
        assert moved[0] not in marks
    own_starts = {frame.offset + frame.start_sample for frame in starts[1:]} - set(moved)
    assert own_starts <= set(marks)
    beyond = starts[-1].offset + starts[-1].start_sample + starts[-1].period
    assert set(marks) - own_starts <= {beyond} | ({moved[0]} & announced_before)
    assert set(marks) == case.board.announced & set(range(case.first_sample,
                                                          case.first_sample + len(case.raw)))
