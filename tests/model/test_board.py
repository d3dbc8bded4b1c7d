import functools
import os
import tempfile

import pytest
import yaml

from conftest import (FLAG_CANCEL, FLAG_GAP, FLAG_LAST, FLAG_LOCAL, FLAG_OVERFLOW, FLAG_RESTART,
                      board, frames_of, header_fields, run_body, run_file, scenario)
from tpcmodel.packets import parse_packet
from tpcmodel.settings import Settings

TRAIN_FRAMES = 8
FIRST_COUNT = 1000
# Data frame 0 follows 8 training frames and 256 / 64 learning frames.
DATA_FRAME_ZERO = FIRST_COUNT + 8 + 4


@functools.lru_cache(maxsize=None)
def case_packets(name):
    return tuple(run_file(name))


def fields_by_count(sent):
    return {count: {index: header_fields(payload) for index, payload in packets.items()}
            for count, packets in frames_of(sent).items()}


def check_whole_frames(sent):
    for count, packets in fields_by_count(sent).items():
        indices = sorted(packets)
        assert indices == list(range(len(indices))), f"count {count} has indices {indices}"
        last = [index for index, fields in packets.items() if fields["flags"] & FLAG_LAST]
        assert last == [indices[-1]], f"count {count} has the last flag on {last}"
        frame_flags = {fields["flags"] & ~FLAG_LAST for fields in packets.values()}
        masks = {fields["mask"] for fields in packets.values()}
        assert len(frame_flags) == 1 and len(masks) == 1, f"count {count} mixes flags or masks"
        assert all(fields["count"] == count for fields in packets.values())


def steady(body):
    """Reset values of a board built for frames of 512 samples, which the short board's first
    frame of 64 samples would otherwise cut."""
    return Settings.from_dict(body["settings"], Settings.short())


def single(sent, count):
    packets = fields_by_count(sent)[count]
    assert list(packets) == [0], f"count {count} has packets {sorted(packets)}"
    return packets[0]


def clock_loss_body(name, offset, seed=8, events=()):
    return {"name": name, "base": "short", "seed": seed, "first_count": FIRST_COUNT,
            "description": f"Timing clock lost in data frame 1 and back with count offset {offset}.",
            "signal": {"noise": 2.0, "pulse_rate": 0.004}, "data_frames": 3,
            "events": list(events) + [{"type": "clock_loss", "frame": 1, "sample": 40,
                                       "outage_us": 250, "count_offset": offset, "osc_ppm": 50}],
            "settings": {"return_stable": 4000}}


# HEADERS AND FRAMES
@pytest.mark.parametrize("name", ["crc_errors", "dead_link", "missing_heartbeats", "port_down",
                                  "full_hit_asic", "occupancy_20"])
def test_headers_and_whole_frames(name):
    sent = case_packets(name)
    assert sent
    for count, index, payload in sent:
        fields = header_fields(bytes(payload))
        assert (fields["magic"], fields["version"], fields["board"]) == (0x5450, 1, 0)
        assert (fields["count"], fields["index"]) == (count, index)
        assert len(payload) == 16 + 4 * fields["words"] <= 1472
        assert fields["flags"] & FLAG_CANCEL == 0
    check_whole_frames(sent)


@pytest.mark.parametrize("name", ["crc_errors", "dead_link", "missing_heartbeats", "port_down"])
def test_counts_contiguous_without_clock_loss(name):
    counts = sorted(frames_of(case_packets(name)))
    assert counts == list(range(FIRST_COUNT, counts[-1] + 1))
    flags = {fields["flags"] for frame in fields_by_count(case_packets(name)).values()
             for fields in frame.values()}
    assert not any(value & (FLAG_GAP | FLAG_RESTART | FLAG_LOCAL) for value in flags)


def test_training_after_reset():
    # Links enter service at the first boundary 8 x 64 samples after sample 0, so frames 1000
    # to 1007 are empty with every invalid bit set.
    sent = case_packets("dead_link")
    for count in range(FIRST_COUNT, FIRST_COUNT + TRAIN_FRAMES):
        fields = single(sent, count)
        assert (fields["mask"], fields["clusters"]) == (0xFF, 0)
    for count, packets in fields_by_count(sent).items():
        if count >= FIRST_COUNT + TRAIN_FRAMES:
            assert {fields["mask"] for fields in packets.values()} == {0x20}


def test_crc_errors_leave_links_in_service():
    for count, packets in fields_by_count(case_packets("crc_errors")).items():
        if count >= FIRST_COUNT + TRAIN_FRAMES:
            assert {fields["mask"] for fields in packets.values()} == {0}


def test_disabled_link_never_in_service(tmp_path):
    body = {"name": "link_disabled", "base": "short", "seed": 12, "first_count": FIRST_COUNT,
            "description": "ASIC 2 disabled by register.",
            "signal": {"noise": 2.0, "pulse_rate": 0.006}, "data_frames": 2,
            "settings": {"link_enable": 0xFB}}
    sent = run_body(str(tmp_path), body)
    check_whole_frames(sent)
    clusters = 0
    for count, index, payload in sent:
        fields = header_fields(bytes(payload))
        assert fields["mask"] & 0x04
        if count >= FIRST_COUNT + TRAIN_FRAMES:
            assert fields["mask"] == 0x04
        for word, _ in parse_packet(payload)[1]:
            assert word >> 29 != 2, f"cluster of pad {word >> 24} from a disabled link"
            clusters += 1
    assert clusters > 0


def test_link_rejoins_after_rejoin_heartbeats():
    # ASIC 2 loses sync near sample 19 of data frame 1 and is ready well inside the 400-sample
    # training bound. With 8 rejoin heartbeats it enters service at the eighth boundary after
    # the loss and then learns for 256 samples (frames 1021 to 1024).
    sent = case_packets("retraining_link")
    check_whole_frames(sent)
    loss = DATA_FRAME_ZERO + 1
    frames = fields_by_count(sent)
    for count, packets in frames.items():
        if count >= FIRST_COUNT + TRAIN_FRAMES:
            expected = 0x04 if loss <= count < loss + 8 else 0
            assert {fields["mask"] for fields in packets.values()} == {expected}, f"count {count}"

    learning_hits = 0
    later_hits = 0
    for count, index, payload in sent:
        for word, samples in parse_packet(payload)[1]:
            if word >> 29 != 2:
                continue
            hits = sum(1 for value in samples if value & 0x4000)
            if loss + 8 <= count < loss + 12:
                learning_hits += hits
            elif count >= loss + 12:
                later_hits += hits
    assert learning_hits == 0
    assert later_hits > 0


def test_port_down_keeps_frames_whole():
    sent = case_packets("port_down")
    check_whole_frames(sent)
    assert sum(header_fields(bytes(payload))["clusters"] for _, _, payload in sent) > 0
    for packets in fields_by_count(sent).values():
        if any(fields["flags"] & FLAG_OVERFLOW for fields in packets.values()):
            assert list(packets) == [0] and packets[0]["clusters"] == 0


# HEARTBEAT COUNT RULES
@functools.lru_cache(maxsize=None)
def run_body_cached(name, offset):
    with tempfile.TemporaryDirectory() as directory:
        return tuple(run_body(directory, clock_loss_body(name, offset)))


def gap_counts(sent):
    return sorted(count for count, packets in fields_by_count(sent).items()
                  if any(fields["flags"] & FLAG_GAP for fields in packets.values()))


def test_count_ahead_sends_gap_frames():
    sent = case_packets("clock_loss_ahead")
    check_whole_frames(sent)
    counts = sorted(frames_of(sent))
    assert counts == list(range(FIRST_COUNT, counts[-1] + 1))
    gaps = gap_counts(sent)
    assert len(gaps) == 3
    assert gaps == list(range(gaps[0], gaps[0] + 3))
    for count in gaps:
        fields = single(sent, count)
        assert fields["clusters"] == 0 and fields["words"] == 0
        assert not fields["flags"] & (FLAG_RESTART | FLAG_OVERFLOW)
    assert gaps[-1] + 1 in counts


def test_count_ahead_at_gap_limit():
    sent = run_body_cached("gap_limit", 64)
    check_whole_frames(sent)
    gaps = gap_counts(sent)
    assert gaps == list(range(gaps[0], gaps[0] + 64))
    flags = [fields["flags"] for frame in fields_by_count(sent).values() for fields in frame.values()]
    assert not any(value & FLAG_RESTART for value in flags)


def test_count_behind_repeats_nothing():
    sent = case_packets("clock_loss_behind")
    check_whole_frames(sent)
    counts = sorted(frames_of(sent))
    assert counts == list(range(FIRST_COUNT, counts[-1] + 1))
    assert gap_counts(sent) == []
    flags = [fields["flags"] for frame in fields_by_count(sent).values() for fields in frame.values()]
    assert not any(value & FLAG_RESTART for value in flags)


def restart_packets(sent):
    return [(position, count) for position, (count, _, payload) in enumerate(sent)
            if header_fields(bytes(payload))["flags"] & FLAG_RESTART]


def test_count_restart_ahead():
    # The board expects e = M + 1 after the frame M in which it switched back, and the message
    # brings e + 65.
    sent = run_body_cached("restart_ahead", 65)
    restarts = restart_packets(sent)
    assert len(restarts) == 1
    position, count = restarts[0]
    before = max(packet[0] for packet in sent[:position])
    assert count == before + 1 + 65
    assert gap_counts(sent) == []
    later = sorted(frames_of(sent[position:]))
    assert later == list(range(count, later[-1] + 1))
    assert len(later) > 10


def test_count_restart_behind():
    # Nothing is held back: counts already sent are sent again after the restart.
    sent = run_body_cached("restart_behind", -65)
    restarts = restart_packets(sent)
    assert len(restarts) == 1
    position, count = restarts[0]
    before = max(packet[0] for packet in sent[:position])
    assert count == before + 1 - 65
    later = sorted(frames_of(sent[position:]))
    assert later[:10] == list(range(count, count + 10))


# CLOCK SWITCH WITH A DEAD LINK
def test_training_after_clock_switch_with_dead_link(tmp_path):
    body = clock_loss_body("dead_link_clock_loss", 0, seed=31,
                           events=[{"type": "dead_link", "asic": 5}])
    sent = run_body(str(tmp_path), body)
    check_whole_frames(sent)
    frames = fields_by_count(sent)
    counts = sorted(frames)
    assert counts == list(range(FIRST_COUNT, counts[-1] + 1))

    def frame_flags(count):
        return frames[count][0]["flags"] & ~FLAG_LAST

    def frame_mask(count):
        return frames[count][0]["mask"]

    def frame_clusters(count):
        return sum(fields["clusters"] for fields in frames[count].values())

    # Loss at sample 40 of data frame 1 is detected in that frame. The training time ends at the
    # eighth frame start after the switch, so the loss frame and the seven after it are empty.
    loss = DATA_FRAME_ZERO + 1
    local = [count for count in counts if frame_flags(count) & FLAG_LOCAL]
    assert local[0] == loss
    for count in range(loss, loss + 8):
        assert (frame_flags(count), frame_mask(count), frame_clusters(count)) == (FLAG_LOCAL, 0xFF, 0)

    # The seven live links come back on the oscillator with ASIC 5 flagged.
    on_oscillator = [count for count in range(loss + 8, counts[-1] + 1) if frame_mask(count) != 0xFF]
    back = [count for count in on_oscillator if frame_flags(count) & FLAG_LOCAL]
    assert back[0] == loss + 8
    assert all(frame_mask(count) == 0x20 for count in on_oscillator)
    assert sum(frame_clusters(count) for count in back) > 0

    # Return: the switch frame and the training time after it are empty, then data again.
    forced = [count for count in range(back[-1] + 1, counts[-1] + 1) if frame_mask(count) == 0xFF]
    assert forced == list(range(back[-1] + 1, back[-1] + 1 + len(forced)))
    assert len(forced) in (8, 9)
    assert all(frame_flags(count) == FLAG_LOCAL for count in forced)
    after = list(range(forced[-1] + 1, counts[-1] + 1))
    assert after
    assert all(frame_flags(count) == 0 and frame_mask(count) == 0x20 for count in after)
    assert sum(frame_clusters(count) for count in after) > 0


# CANCEL
def test_cancel_when_every_port_goes_down(tmp_path):
    # A frame of about 60 KB at 20% occupancy is on its way when all three ports go down for
    # 30 us, so its remaining packets can no longer leave in time.
    body = {"name": "ports_down", "base": "short", "seed": 30, "first_count": 2000,
            "description": "All ports down while a large frame is sent.",
            "signal": {"noise": 2.0, "pulse_rate": 0.0216, "pulse_rise": 4.0}, "data_frames": 2,
            "events": [{"type": "port_down", "frame": 1, "sample": 100, "port": port,
                        "duration_us": 30} for port in range(3)],
            "settings": {"hb_period": 512, "train_heartbeats": 1}}
    sent = run_body(str(tmp_path), body, steady(body))
    frames = fields_by_count(sent)
    cancels = [(count, index) for count, packets in frames.items()
               for index, fields in packets.items() if fields["flags"] & FLAG_CANCEL]
    assert len(cancels) == 1
    count, index = cancels[0]
    cancel = frames[count][index]
    assert cancel["flags"] == FLAG_CANCEL | FLAG_OVERFLOW | FLAG_LAST
    assert (cancel["words"], cancel["clusters"]) == (0, 0)
    others = {number: fields for number, fields in frames[count].items() if number != index}
    assert others, "no packet of the cancelled frame left before the cancel"
    assert index > max(others)
    assert not any(fields["flags"] & FLAG_LAST for fields in others.values())

    # Every other frame is whole.
    check_whole_frames([packet for packet in sent if packet[0] != count])


def test_every_count_leaves_when_every_port_is_down(tmp_path):
    # Every port is down for 1 ms at the shortest heartbeat period, which is more frames than
    # the frame queue and the descriptor buffer hold. Every count still goes out, a frame that
    # cannot leave by its deadline goes out empty with the overflow flag, and no frame with data
    # leaves late.
    body = {"name": "ports_down_long", "base": "short", "seed": 31, "first_count": 3000,
            "description": "Every port down for 1 ms at the shortest heartbeat period.",
            "signal": {"noise": 2.0, "pulse_rate": 0.0108, "pulse_rise": 4.0}, "data_frames": 320,
            "events": [{"type": "port_down", "frame": 20, "sample": 8, "port": port,
                        "duration_us": 1000} for port in range(3)],
            "settings": {"hb_period": 16, "train_heartbeats": 1}}
    path = tmp_path / "ports_down_long.yaml"
    with open(path, "w") as stream:
        yaml.safe_dump(body, stream)
    case = scenario.load(str(path))
    model = board.Board(case.reset_settings)
    sent, _ = model.run(case)
    frames = fields_by_count(sent)
    assert sorted(frames) == list(range(min(frames), max(frames) + 1))
    empty = [count for count, packets in frames.items() if packets[0]["flags"] & FLAG_OVERFLOW]
    assert len(empty) >= 240
    for count in empty:
        assert single(sent, count)["words"] == 0
    deadline_ns = case.settings.deadline_us * 1000.0
    late = [frame.count for frame in model.frames
            if not frame.overflow and frame.finish_time is not None
            and frame.finish_time > frame.last_sample_time + deadline_ns]
    assert late == []



@pytest.mark.parametrize("restarts", [4, 16])
def test_every_run_leaves_across_count_restarts_while_every_port_is_down(tmp_path, restarts):
    # The timing system restarts the count 4 or 16 times in the second half of a 1 ms outage at
    # the shortest heartbeat period, where the builder owes the frames it drops. Every count of
    # every run still goes out, oldest run first, and the first count after each restart carries
    # the restart flag.
    events = [{"type": "port_down", "frame": 20, "sample": 8, "port": port, "duration_us": 1000}
              for port in range(3)]
    spacing = 96 // restarts
    events += [{"type": "move_boundary", "frame": 160 + spacing * number, "shift": 0, "count_offset": 10000}
               for number in range(restarts)]
    body = {"name": f"restarts_{restarts}", "base": "short", "seed": 31, "first_count": 3000,
            "description": "Count restarts while every port is down.",
            "signal": {"noise": 2.0, "pulse_rate": 0.0, "pulse_rise": 4.0}, "data_frames": 320,
            "events": events, "settings": {"hb_period": 16, "train_heartbeats": 1}}
    path = tmp_path / "restarts.yaml"
    with open(path, "w") as stream:
        yaml.safe_dump(body, stream)
    case = scenario.load(str(path))
    sent, _ = board.Board(case.reset_settings).run(case)
    frames = fields_by_count(sent)
    runs = []
    for count in sorted(frames):
        if runs and count == runs[-1][-1] + 1:
            runs[-1].append(count)
        else:
            runs.append([count])
    assert len(runs) == restarts + 1
    for run in runs[1:]:
        assert frames[run[0]][0]["flags"] & FLAG_RESTART
        assert len(run) >= spacing
    order = [count for count, _, _ in sent]
    assert [min(order.index(count) for count in run) for run in runs] == sorted(
        min(order.index(count) for count in run) for run in runs)


# CLOSE DECISIONS
CROWDED = {"name": "crowded", "base": "short", "seed": 3, "first_count": 1000,
           "description": "Derandomizer full at 18% occupancy.",
           "signal": {"noise": 2.0, "pulse_rate": 0.02, "pulse_rise": 4.0}, "data_frames": 12,
           "settings": {"hb_period": 512, "train_heartbeats": 1}}


def crowded_outcomes():
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, "crowded.yaml")
        with open(path, "w") as stream:
            yaml.safe_dump(CROWDED, stream)
        case = scenario.load(path, steady(CROWDED))
        model = board.Board(case.reset_settings)
        model.run(case)
    return {frame.count: (frame.overflow, frame.marginal) for frame in model.frames}


@functools.lru_cache(maxsize=None)
def crowded_expected():
    return crowded_outcomes()


@pytest.mark.parametrize("change", [-1024, -512, 512, 1024])
def test_may_overflow_covers_a_close_decision_and_the_frame_after(monkeypatch, change):
    # Above the sustained occupancy the derandomizer fills, and which frame finds it full can
    # turn on a few hundred bytes. A derandomizer up to 1 KB larger or smaller stands for the
    # RTL's own timing, and a frame whose outcome it changes must be listed as may overflow.
    # A frame kept where the model drops it leaves less room for the next one, which must be
    # listed too.
    expected = crowded_expected()
    assert sum(overflow for overflow, _ in expected.values()) >= 3
    monkeypatch.setattr(board, "DERANDOMIZER_BYTES", board.DERANDOMIZER_BYTES + change)
    other = crowded_outcomes()
    turned = [count for count in expected if expected[count][0] != other[count][0]]
    unlisted = [count for count in turned if not expected[count][1]]
    assert unlisted == []


# CLOCK SWITCH WINDOW
# With frames of 16 samples the loss at position p is taken at position p + 2, and every link
# is out of service from seven samples before that. A loss at position 4 reaches the last
# sample of the frame before, one at position 5 leaves that frame whole.
@pytest.mark.parametrize("position, mask", [(4, 0xFF), (5, 0x00)])
def test_links_leave_service_seven_samples_before_a_switch(tmp_path, position, mask):
    body = {"name": f"switch_window_{position}", "base": "short", "seed": 8, "first_count": FIRST_COUNT,
            "description": "Timing clock lost early in a frame of 16 samples.",
            "signal": {"noise": 2.0, "pulse_rate": 0.004}, "data_frames": 40,
            "events": [{"type": "clock_loss", "frame": 8, "sample": position, "outage_us": 250,
                        "count_offset": 0, "osc_ppm": 50}],
            "settings": {"return_stable": 4000, "hb_period": 16, "train_heartbeats": 32}}
    frames = fields_by_count(run_body(str(tmp_path), body))
    loss = min(count for count in frames if frames[count][0]["flags"] & FLAG_LOCAL)
    assert frames[loss][0]["mask"] == 0xFF
    assert frames[loss - 1][0]["flags"] & ~FLAG_LAST == 0
    assert frames[loss - 1][0]["mask"] == mask
