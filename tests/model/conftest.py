import os
import sys

import yaml

MODEL = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "model"))
CASES = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "cases"))
sys.path.insert(0, MODEL)

from tpcmodel import board, scenario  # noqa: E402

FLAG_LAST = 0x01
FLAG_OVERFLOW = 0x02
FLAG_LOCAL = 0x04
FLAG_GAP = 0x08
FLAG_RESTART = 0x10
FLAG_CANCEL = 0x20


def header_fields(payload):
    return {
        "magic": int.from_bytes(payload[0:2], "big"),
        "version": payload[2],
        "board": payload[3],
        "count": int.from_bytes(payload[4:8], "big"),
        "index": int.from_bytes(payload[8:10], "big"),
        "flags": payload[10],
        "mask": payload[11],
        "words": int.from_bytes(payload[12:14], "big"),
        "clusters": int.from_bytes(payload[14:16], "big"),
    }


def run_body(directory, body, reset_settings=None):
    path = os.path.join(directory, body["name"] + ".yaml")
    with open(path, "w") as stream:
        yaml.safe_dump(body, stream)
    case = scenario.load(path, reset_settings)
    sent, _ = board.Board(case.reset_settings).run(case)
    return sent


def run_file(name):
    case = scenario.load(os.path.join(CASES, name + ".yaml"))
    sent, _ = board.Board(case.reset_settings).run(case)
    return sent


def frames_of(sent):
    # Duplicates from a port that went down must be identical
    frames = {}
    for count, index, payload in sent:
        packets_of_count = frames.setdefault(count, {})
        if index in packets_of_count:
            assert packets_of_count[index] == bytes(payload), f"count {count} index {index} sent twice with different bytes"
        packets_of_count[index] = bytes(payload)
    return frames

