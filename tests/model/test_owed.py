import functools
import math
from types import SimpleNamespace

import pytest

from conftest import (FLAG_GAP, FLAG_LAST, FLAG_LOCAL, FLAG_OVERFLOW, FLAG_RESTART, board,
                      frames_of, header_fields, scenario)
from tpcmodel.owed import RUN_TABLE, OwedRuns

FIRST_COUNT = 1000
PERIOD = 16
# Data frame 0 follows 8 training frames and 256 / 16 learning frames.
DATA_ZERO = FIRST_COUNT + 8 + math.ceil(256 / PERIOD)
DOWN_FRAME = 2
OUTAGE_FRAMES = 375
# The TX store takes entries up to its crowded level of 480 and the write side's descriptor
# buffer 512 more, four to an empty frame, and one frame is being handed out, so fewer than 260
# frames of an outage are taken up. Every later frame that finds 59 more waiting behind it before
# the ports return is dropped and owed.
TAKEN_UP = 260
QUEUE_CROWDED = 60
FIRST_OWED = DATA_ZERO + DOWN_FRAME + TAKEN_UP
LAST_OWED = DATA_ZERO + DOWN_FRAME + OUTAGE_FRAMES - QUEUE_CROWDED
# The write side's descriptor buffer alone holds 128 empty frames, which are never dropped.
NEVER_OWED = DATA_ZERO + DOWN_FRAME + 512 // 4


def outage_body(name, seed, events, data_frames=OUTAGE_FRAMES + 30):
    events = [{"type": "port_down", "frame": DOWN_FRAME, "sample": 4, "port": port,
               "duration_us": OUTAGE_FRAMES * PERIOD // 4} for port in range(3)] + events
    return {"name": name, "base": "short", "seed": seed, "first_count": FIRST_COUNT,
            "description": "Every port down past the frame queue.",
            "signal": {"noise": 2.0, "pulse_rate": 0.0}, "data_frames": data_frames,
            "events": events, "settings": {"hb_period": PERIOD, "rejoin_heartbeats": 32}}


@functools.lru_cache(maxsize=None)
def outage_packets(kind):
    bodies = {
        "link": outage_body("owed_link", 41, [{"type": "link_drop", "asic": 5, "frame": 300,
                                               "sample": 4, "samples": 40}]),
        "clock": outage_body("owed_clock", 42, [{"type": "clock_loss", "frame": 300, "sample": 8,
                                                 "outage_us": 400, "count_offset": 0,
                                                 "osc_ppm": 50}], data_frames=4),
        "gaps": outage_body("owed_gaps", 43, [{"type": "move_boundary", "frame": 300, "shift": 0,
                                               "count_offset": 3}]),
        "table": outage_body("owed_table", 44, [
            {"type": "move_boundary", "frame": 264 + 2 * number, "shift": 0, "count_offset": 100}
            for number in range(RUN_TABLE + 1)]),
    }
    body = bodies[kind]
    if kind == "clock":
        body["settings"]["return_stable"] = 4000
    case = scenario.build(body)
    sent, _ = board.Board(case.reset_settings).run(case)
    return frames_of(sent)


def owed_header(frames, count):
    packets = frames[count]
    assert list(packets) == [0], f"count {count} has packets {sorted(packets)}"
    fields = header_fields(packets[0])
    assert fields["flags"] & (FLAG_OVERFLOW | FLAG_LAST) == FLAG_OVERFLOW | FLAG_LAST
    assert (fields["words"], fields["clusters"]) == (0, 0)
    return fields


# RUNS AND THEIR TABLE
def frame(count):
    return SimpleNamespace(count=count, board_address=0)


def test_following_counts_join_and_others_open_a_run():
    # The specification's example: 2000 to 2011 dropped, then 1100 to 1104 after a count restart.
    runs = OwedRuns()
    first = runs.drop(frame(2000), False, 0x00, False)
    for count in range(2001, 2012):
        assert runs.drop(frame(count), False, 0x20 if count == 2005 else 0x00, False) is first
    second = runs.drop(frame(1100), True, 0x00, False)
    for count in range(1101, 1105):
        assert runs.drop(frame(count), False, 0x00, False) is second
    assert second is not first
    assert (first.length, second.length) == (12, 5)
    assert header_fields(runs.payload(first, first.frames[0]))["mask"] == 0x20
    assert header_fields(runs.payload(second, second.frames[0]))["flags"] == \
        FLAG_OVERFLOW | FLAG_LAST | FLAG_RESTART
    later = header_fields(runs.payload(second, second.frames[1]))
    assert later["flags"] == FLAG_OVERFLOW | FLAG_LAST


def test_a_restart_opens_a_run_even_when_its_count_follows():
    runs = OwedRuns()
    first = runs.drop(frame(500), False, 0, False)
    assert runs.drop(frame(501), True, 0, False) is not first


def test_a_run_sent_whole_is_not_joined():
    runs = OwedRuns()
    first = runs.drop(frame(700), False, 0x01, False)
    runs.write(first)
    second = runs.drop(frame(701), False, 0x02, False)
    assert second is not first
    assert second.mask == 0x02


def test_local_clock_flag_is_merged_over_a_run():
    runs = OwedRuns()
    run = runs.drop(frame(900), False, 0x00, False)
    runs.drop(frame(901), False, 0xFF, True)
    assert header_fields(runs.payload(run, run.frames[0]))["flags"] == \
        FLAG_OVERFLOW | FLAG_LAST | FLAG_LOCAL


def test_full_table_refuses_a_new_run_until_its_oldest_run_is_written():
    runs = OwedRuns()
    opened = [runs.drop(frame(100 * number), True, 0, False) for number in range(RUN_TABLE + 1)]
    assert None not in opened
    assert runs.drop(frame(5000), True, 0, False) is None
    assert runs.drop(frame(5001), False, 0, False) is None
    runs.write(opened[0])
    assert runs.drop(frame(5002), True, 0, False) is not None


def test_counts_are_written_oldest_run_first():
    runs = OwedRuns()
    runs.drop(frame(10), False, 0, False)
    newest = runs.drop(frame(20), False, 0, False)
    with pytest.raises(RuntimeError):
        runs.write(newest)


def test_a_run_longer_than_its_limit_is_refused():
    runs = OwedRuns(limit=4)
    for count in range(4):
        runs.drop(frame(count), False, 0, False)
    with pytest.raises(ValueError):
        runs.drop(frame(4), False, 0, False)


# OUTAGES OF EVERY PORT
def test_every_count_of_a_run_carries_a_link_lost_in_its_middle():
    # ASIC 5 loses sync in data frame 300, in the middle of the owed run, so every count of the
    # run carries mask bit 5, also those of frames that ended before the loss.
    frames = outage_packets("link")
    loss = DATA_ZERO + 300
    assert FIRST_OWED < loss < LAST_OWED
    for count in range(FIRST_OWED, LAST_OWED + 1):
        fields = owed_header(frames, count)
        assert fields["mask"] == 0x20, f"count {count} has mask {fields['mask']:02x}"
        assert fields["flags"] == FLAG_OVERFLOW | FLAG_LAST
    for count in range(DATA_ZERO + DOWN_FRAME + 1, NEVER_OWED):
        assert owed_header(frames, count)["mask"] == 0x00


def test_every_count_of_a_run_that_spans_a_clock_switch_carries_the_local_clock():
    # The clock is lost in data frame 300. The frame of the switch goes out with the local-clock
    # flag and every mask bit, and so does every count of the run, also those before the switch.
    frames = outage_packets("clock")
    switch = DATA_ZERO + 300
    assert FIRST_OWED < switch < LAST_OWED
    for count in range(FIRST_OWED, switch):
        fields = owed_header(frames, count)
        assert fields["flags"] == FLAG_OVERFLOW | FLAG_LAST | FLAG_LOCAL, f"count {count}"
        assert fields["mask"] == 0xFF, f"count {count}"
    for count in range(DATA_ZERO + DOWN_FRAME + 1, NEVER_OWED):
        fields = owed_header(frames, count)
        assert (fields["flags"], fields["mask"]) == (FLAG_OVERFLOW | FLAG_LAST, 0x00)


def test_gap_frames_of_a_run_leave_without_the_gap_flag():
    # The count steps on by 3 in data frame 300, so three gap frames are dropped with it.
    frames = outage_packets("gaps")
    step = DATA_ZERO + 300
    for count in range(step, step + 3):
        fields = owed_header(frames, count)
        assert not fields["flags"] & FLAG_GAP, f"count {count} has flags {fields['flags']:02x}"
        assert fields["flags"] == FLAG_OVERFLOW | FLAG_LAST
    assert owed_header(frames, step + 3)["flags"] == FLAG_OVERFLOW | FLAG_LAST


def test_a_restart_past_a_full_run_table_is_not_owed():
    # Seventeen count restarts among the dropped frames open a run each. With the first run that
    # makes 18, one more than the newest run and the 16 of the table, so the frames of the last
    # restart find the table full and send nothing.
    frames = outage_packets("table")
    starts = [DATA_ZERO + 264 + 2 * number + 100 * (number + 1) for number in range(RUN_TABLE + 1)]
    assert all(FIRST_OWED < start - 100 * (number + 1) < LAST_OWED
               for number, start in enumerate(starts))
    for start in starts[:-1]:
        assert owed_header(frames, start)["flags"] == FLAG_OVERFLOW | FLAG_LAST | FLAG_RESTART
        assert owed_header(frames, start + 1)["flags"] == FLAG_OVERFLOW | FLAG_LAST
    assert starts[-1] not in frames
