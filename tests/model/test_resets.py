import functools
import os
import tempfile

import pytest
import yaml

from conftest import FLAG_LAST, FLAG_OVERFLOW, frames_of, header_fields
from tpcmodel import scenario

FIRST_COUNT = 1000
RESET_FRAME = FIRST_COUNT + 13         # data frame 1 of a short case, where the reset executes


def body(name, value, register="domain_reset", sample=32, data_frames=4, signal=None,
         settings=None, frame=0):
    spec = {"name": name, "base": "short", "seed": 3, "first_count": FIRST_COUNT,
            "signal": signal or {"noise": 2.0, "pulse_rate": 0.006}, "data_frames": data_frames,
            "events": []}
    if value is not None:
        spec["events"].append({"type": "register", "frame": frame, "sample": sample,
                               "name": register, "value": value})
    if settings:
        spec["settings"] = settings
    return spec


@functools.lru_cache(maxsize=None)
def run(text):
    spec = yaml.safe_load(text)
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, spec["name"] + ".yaml")
        with open(path, "w") as stream:
            stream.write(text)
        case = scenario.load(path)
        sent, _, frames = case.result()
    return case, sent, {frame.count: frame for frame in frames if not frame.gap}


def run_spec(spec):
    return run(yaml.safe_dump(spec))


def flags_of(sent, count):
    packets = frames_of(sent).get(count, {})
    return [header_fields(payload) for _, payload in sorted(packets.items())]


# CORE
def test_core_reset_restarts_numbering_and_training():
    spec = body("core", 0x04, data_frames=16, signal={"noise": 2.0, "pulse_rate": 0.01})
    case, sent, frames = run_spec(spec)
    counts = {count for count, _, _ in sent}
    # the frame not yet handed over and the frame in progress send nothing
    assert RESET_FRAME - 1 not in counts and RESET_FRAME not in counts
    assert frames[RESET_FRAME - 1].dropped and not frames[RESET_FRAME - 1].free
    assert frames[RESET_FRAME].dropped and not frames[RESET_FRAME].free
    restart = frames[RESET_FRAME + 1]
    assert restart.start_sample == 0 and restart.offset == 14 * 64
    training = [frames[RESET_FRAME + 1 + k].mask for k in range(8)]
    assert training == [0xFF] * 8
    assert frames[RESET_FRAME + 9].mask == 0
    assert case.board.replies_dropped == 1
    # learning again, then data
    assert not frames[RESET_FRAME + 9].clusters
    assert frames[RESET_FRAME + 14].clusters


def test_core_reset_keeps_frames_already_handed():
    spec = body("core_handed", 0x04, data_frames=16, signal={"noise": 2.0, "pulse_rate": 0.01})
    _, sent, frames = run_spec(spec)
    before = frames[RESET_FRAME - 2]
    assert before.handed and not before.free and before.clusters
    assert len(flags_of(sent, RESET_FRAME - 2)) == len(before.packets)


def test_core_reset_off_the_tag_period_is_refused():
    # a reset in data frame 2 restarts at sample 960, which is not a multiple of 128
    spec = body("core_odd", 0x04, frame=1, data_frames=16)
    with pytest.raises(ValueError, match="multiple of 128"):
        run_spec(spec)


def test_core_reset_close_to_a_message_is_refused():
    # with 28-sample frames the next message starts 3.2 us after the write window
    spec = body("core_late", 0x04, sample=20, data_frames=64, settings={"hb_period": 28})
    with pytest.raises(ValueError, match="message"):
        run_spec(spec)


def test_reset_request_inside_a_write_window_is_refused():
    spec = body("window", 0x01, sample=12, data_frames=14, settings={"rejoin_heartbeats": 8})
    with pytest.raises(ValueError, match="write windows"):
        run_spec(spec)


# TX CLOCK
def test_tx_reset_sends_collected_frame_empty_with_overflow():
    spec = body("tx", 0x08, signal={"noise": 2.0, "pulse_rate": 0.0108, "pulse_rise": 4.0})
    _, sent, frames = run_spec(spec)
    collected = frames[RESET_FRAME - 1]
    assert collected.overflow and not collected.free and collected.clusters
    headers = flags_of(sent, RESET_FRAME - 1)
    assert len(headers) == 1
    assert headers[0]["flags"] == FLAG_OVERFLOW | FLAG_LAST and headers[0]["words"] == 0
    # the open frame may have a cluster or two written, so either form is accepted
    assert frames[RESET_FRAME].marginal and not frames[RESET_FRAME].overflow
    after = frames[RESET_FRAME + 1]
    assert not after.overflow and not after.free and len(flags_of(sent, RESET_FRAME + 1)) > 1


# LINKS
@pytest.mark.parametrize("register,value,mask", [("domain_reset", 0x01, 0x0F),
                                                 ("domain_reset", 0x02, 0xF0),
                                                 ("link_reset", 0x20, 0x20)])
def test_link_resets_take_links_out_until_rejoin(register, value, mask):
    spec = body(f"links_{value}", value, register=register, data_frames=14,
                settings={"rejoin_heartbeats": 8})
    _, _, frames = run_spec(spec)
    assert frames[RESET_FRAME].free
    for count in range(RESET_FRAME + 1, RESET_FRAME + 8):
        assert frames[count].mask == mask and not frames[count].free
    assert frames[RESET_FRAME + 8].mask == 0
    assert not any(frames[count].free for count in frames if count > RESET_FRAME)


def test_reset_never_executed_is_refused():
    spec = body("late", 0x01, frame=3, data_frames=3, settings={"rejoin_heartbeats": 8})
    with pytest.raises(ValueError, match="not executed"):
        run_spec(spec)


# RECEIVE CLOCKS
@pytest.mark.parametrize("value", [0x10, 0x20, 0x40])
def test_rx_reset_leaves_packets_and_replies_alone(value):
    signal = {"noise": 2.0, "pulse_rate": 0.0108, "pulse_rise": 4.0}
    case, reset_sent, _ = run_spec(body(f"rx_{value}", value, signal=signal))
    _, plain_sent, _ = run_spec(body("rx_none", None, signal=signal))
    assert frames_of(reset_sent) == frames_of(plain_sent)
    assert case.board.replies_dropped == 0


def test_reset_registers_are_written_to_the_stimulus(tmp_path):
    spec = body("stimulus", 0x04, data_frames=16)
    path = tmp_path / "stimulus.yaml"
    path.write_text(yaml.safe_dump(spec))
    case = scenario.load(str(path))
    scenario.write_stimulus(case, str(tmp_path / "out"))
    summary = scenario.write_expected(case, str(tmp_path / "out"))
    lines = (tmp_path / "out" / "resets.txt").read_text().split()
    assert lines[0] == "domain_reset" and lines[2] == "00000004"
    # executed at the write window, nine samples into the next frame
    window_start = (4000 * 25.0) + (13 * 64 + 9) * 250.0
    assert int(lines[3]) == window_start
    assert summary["replies_dropped"] == 1
    registers = (tmp_path / "out" / "registers.txt").read_text()
    assert " 00000074 00000004" in registers
