# Model-generated events for the host tool tests

import os

import numpy
import pytest

from model import forest as forest_module
from model.board import Config, process_event
from model.event import event_to_frames
from model.events import directed_event, generate_event
from model.frames import build_frame, parse_frame

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FOREST_FILE = os.path.join(ROOT, "tests", "cases", "forest_default.json")
QUALITY_FILE = os.path.join(ROOT, "tests", "cases", "forest_quality.json")
FIRST_TAG = 0xF0
CRC_EVENT, CRC_LANE = 5, 3
TAG_EVENT, TAG_LANE = 9, 26
LATE_EVENTS, LATE_LANE = range(12, 20), 28
DENSE_EVENTS = (30, 31)


def make_records(count, seed=11, forest_file=FOREST_FILE, nf=8):
    """Board records of `count` events, tags wrapping through 0, with three kinds of emptied lane."""
    rng = numpy.random.default_rng(seed)
    forest = forest_module.load(forest_file)
    config = Config(banks=[None, forest], active_bank=1, nf=nf)
    records = []
    for number in range(count):
        tag = (FIRST_TAG + number) & 0xFF
        event, _ = generate_event(rng, tag, "mixed")
        if number in DENSE_EVENTS:
            event, _ = directed_event(("dense_cut", "dense_window")[number - DENSE_EVENTS[0]], tag)
        frames = event_to_frames(event)

        # plant a CRC error, a tag error and a late lane
        late = 0
        if number == CRC_EVENT:
            frames[CRC_LANE] ^= 1 << 77
        if number == TAG_EVENT:
            frames[TAG_LANE] = build_frame(tag ^ 0x80, parse_frame(frames[TAG_LANE]).payload)
        if number in LATE_EVENTS:
            late = 1 << LATE_LANE

        result = process_event(frames, tag, config, late_mask=late)
        records.append({"inputs": frames, "outputs": [parse_frame(frame).payload for frame in result.out_frames],
                        "bundle_tag": tag, "output_tag": tag, "mask": result.emptied_mask,
                        "dense": int(result.dense)})
    return records


@pytest.fixture(scope="session")
def default_forest():
    return forest_module.load(FOREST_FILE)


@pytest.fixture(scope="session")
def records49():
    print("generating 49 events with the model")
    return make_records(49)


@pytest.fixture(scope="session")
def quality_forest():
    return forest_module.load(QUALITY_FILE)


@pytest.fixture(scope="session")
def quality_records49():
    print("generating 49 events with the model and the nine-feature forest")
    return make_records(49, forest_file=QUALITY_FILE, nf=9)
