import math

import pytest

from conftest import scenario
from tpcmodel.board import LANE_BAD_SYNC, TRAIN_MAX_SAMPLES

FIRST_COUNT = 1000
RESET_PERIOD = 64                 # HB_PERIOD of the short testbench's board


def short_case(period, train=8, data_frames=4, rejoin=2):
    body = {"name": f"period_{period}", "base": "short", "seed": 5, "first_count": FIRST_COUNT,
            "description": "Settings written before the first boundary.",
            "signal": {"noise": 2.0, "pulse_rate": 0.0}, "data_frames": data_frames,
            "settings": {"hb_period": period, "train_heartbeats": train,
                         "rejoin_heartbeats": rejoin}}
    return scenario.build(body)


def frames_by_count(case):
    return {frame.count: frame for frame in case.result()[2] if not frame.gap}


# FIRST FRAME
@pytest.mark.parametrize("period", [16, 32])
def test_the_first_frame_runs_with_the_reset_period(period):
    # The write of HB_PERIOD executes in the first processing frame and loads at the next
    # boundary. The message of count 1001 comes after the case's period and cuts the first
    # frame, and the new numbering follows from the reset period.
    frames = frames_by_count(short_case(period))
    assert (frames[FIRST_COUNT].start_sample, frames[FIRST_COUNT].period) == (0, RESET_PERIOD)
    assert frames[FIRST_COUNT + 1].start_pass == period
    assert frames[FIRST_COUNT + 1].start_sample == RESET_PERIOD
    assert frames[FIRST_COUNT + 1].moved
    assert frames[FIRST_COUNT + 2].start_sample == RESET_PERIOD + period
    assert all(frames[count].period == period for count in range(FIRST_COUNT + 1, FIRST_COUNT + 20))


def test_training_counts_frames_with_the_value_in_force():
    # TRAIN_HEARTBEATS = 1 loads at the second boundary, where the generator still compares with
    # the reset value of 8, so the training time ends at the next frame start.
    frames = frames_by_count(short_case(RESET_PERIOD, train=1))
    assert frames[FIRST_COUNT + 1].mask == 0xFF
    assert frames[FIRST_COUNT + 2].mask == 0x00


@pytest.mark.parametrize("period, train", [(16, 32), (32, 8)])
def test_training_ends_at_the_frame_start_that_reaches_its_count(period, train):
    frames = frames_by_count(short_case(period, train=train))
    assert frames[FIRST_COUNT + train - 1].mask == 0xFF
    assert frames[FIRST_COUNT + train].mask == 0x00


# LINK SERVICE AT SHORT FRAMES
def test_a_link_lost_at_a_sample_leaves_and_rejoins_in_the_board_numbering():
    # At HB_PERIOD 16 frame 1001 starts at sample 64, so the samples of count c are numbered from
    # 64 + 16 (c - 1001). ASIC 5 sends bad sync words for 40 samples from sample 4 of data frame 4.
    period = 16
    case = short_case(period, train=32, data_frames=44, rejoin=32)

    def start_of(count):
        return RESET_PERIOD + period * (count - FIRST_COUNT - 1)

    data_zero = FIRST_COUNT + 32 + math.ceil(256 / period)
    first_bad = start_of(data_zero + 4) + 4
    row = first_bad - case.first_sample
    case.status[row:row + 40, 5, :] = LANE_BAD_SYNC

    # The link leaves on the fourth bad word, is ready 400 samples after the last one, and
    # rejoins 32 boundaries after the loss.
    lost = data_zero + 4
    back = lost + 32
    ready = first_bad + 40 + TRAIN_MAX_SAMPLES
    assert ready <= start_of(back)
    frames = frames_by_count(case)
    flagged = [count for count in range(data_zero, data_zero + 44) if frames[count].mask & 0x20]
    assert flagged == list(range(lost, back))

    # The scenario places events of data frames in the same numbering.
    assert first_bad == case.data_start + 4 * period + 4
