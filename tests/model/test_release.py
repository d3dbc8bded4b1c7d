from types import SimpleNamespace

import pytest

from conftest import FLAG_OVERFLOW, board, header_fields  # noqa: F401  (board puts the model on the path)
from tpcmodel.board import RELEASE_CHECK_NS, Frame, _Run
from tpcmodel.settings import Settings


def quiet_run():
    case = SimpleNamespace(dead_links=0, register_writes=[], setup_writes=[], watch_pads=[], resets=[],
                           reset_settings=Settings.short(), phy_events=[])
    return _Run(Settings.short(), case)


def released(spare_ns):
    # An empty frame on three idle ports, released spare_ns before its whole deadline.
    run = quiet_run()
    frame = Frame(count=9, start_pass=0, start_sample=0, end_pass=10)
    frame.last_sample_time = run.ports.now - run.settings.deadline_us * 1000.0 + spare_ns
    run._release(frame)
    return frame


# RELEASE CHECK AGAINST RELEASE_MARGIN
def test_release_margin_is_57_units_of_256_ns():
    assert RELEASE_CHECK_NS == 14592.0


@pytest.mark.parametrize("spare_ns", [2000.0, 9000.0, 14000.0])
def test_frame_inside_the_margin_goes_empty(spare_ns):
    frame = released(spare_ns)
    assert frame.overflow and frame.marginal
    assert frame.slack_ns < 0
    assert frame.slack_ns > spare_ns - RELEASE_CHECK_NS - 1000.0
    assert header_fields(frame.packets[0])["flags"] & FLAG_OVERFLOW


@pytest.mark.parametrize("spare_ns", [16000.0, 40000.0])
def test_frame_beyond_the_margin_leaves_as_built(spare_ns):
    frame = released(spare_ns)
    assert not frame.overflow
    assert frame.packets == frame.whole

