"""Spy buffer readout and dump files."""

import json
from dataclasses import dataclass, field

from model import forest as forest_module
from model.event import NUM_LANES
from model.frames import FRAME_BITS, PAYLOAD_BITS
from model.records import unpack_payload

from .forest_loader import FOREST_SELECT, read_forest, scorer_features

TRACK_WINDOW = 0x0010
JET_CONE = 0x0011
SPY_CONTROL = 0x2000
SPY_LAST_INDEX = 0x2002

SPY_EVENTS = 48
NUM_OUT_LANES = 4
HALF_BITS = 18
HALF_MASK = (1 << HALF_BITS) - 1
EB_WORD_BITS = 36
EB_FRAME_WORDS = 6

INPUT_BASE = 0x8000
INPUT_SLOT_STRIDE = 0x200
INPUT_LANE_STRIDE = 0x10
OUTPUT_BASE = 0xE000
OUTPUT_SLOT_STRIDE = 0x40
LANE_RECORD_WORDS = 11
TAG_WORD = NUM_OUT_LANES * LANE_RECORD_WORDS
MASK_HIGH_WORD = TAG_WORD + 1
MASK_LOW_WORD = TAG_WORD + 2
RECORD_WORDS = TAG_WORD + 3

DUMP_FORMAT = "slt spy dump 1"


class SpyError(Exception):
    pass


@dataclass
class SpyEvent:
    slot: int
    bundle_tag: int
    output_tag: int
    emptied_mask: int
    inputs: list
    outputs: list
    dense: bool = False

    def candidates(self, lane):
        return unpack_payload("candidate", self.outputs[lane])


@dataclass
class SpyDump:
    nf: int
    track_window: int
    jet_cone: int
    active_bank: int
    forest: object
    frozen: bool
    frozen_tag: int
    last_slot: int
    recorded: int
    events: list = field(default_factory=list)


# Window addresses

def input_address(slot, lane, word, half):
    return INPUT_BASE + INPUT_SLOT_STRIDE * slot + INPUT_LANE_STRIDE * lane + 2 * word + half


def output_address(slot, word):
    return OUTPUT_BASE + OUTPUT_SLOT_STRIDE * slot + word


def slot_order(last_slot, recorded):
    # Oldest first, ending at the frozen event.
    return [(last_slot - recorded + 1 + index) % SPY_EVENTS for index in range(recorded)]


# Decoding

def _check_half(value, where):
    if value >> HALF_BITS:
        raise SpyError(f"{where}: 0x{value:x} has bits above bit 17")
    return value


def decode_input_frame(halves, where="input"):
    """Join twelve halves (word 0 half 0 first) into a 216-bit frame."""
    if len(halves) != 2 * EB_FRAME_WORDS:
        raise SpyError(f"{where}: {len(halves)} halves, a frame has {2 * EB_FRAME_WORDS}")
    frame = 0
    for half in halves:
        frame = (frame << HALF_BITS) | _check_half(half, where)
    return frame


def decode_output_record(words, where="output"):
    """Return the four payloads, bundle tag, output tag, emptied mask and dense flag of a record."""
    if len(words) != RECORD_WORDS:
        raise SpyError(f"{where}: {len(words)} words, a record has {RECORD_WORDS}")
    payloads = []
    for lane in range(NUM_OUT_LANES):
        padded = 0
        for word in words[LANE_RECORD_WORDS * lane:LANE_RECORD_WORDS * (lane + 1)]:
            padded = (padded << HALF_BITS) | _check_half(word, where)
        if padded >> PAYLOAD_BITS:
            raise SpyError(f"{where}: lane {lane} has bits above the 184-bit payload")
        payloads.append(padded)
    tag_word = _check_half(words[TAG_WORD], where)
    if tag_word >> 17:
        raise SpyError(f"{where}: tag word 0x{tag_word:05x} has bits above bit 16")
    mask_high = _check_half(words[MASK_HIGH_WORD], where)
    if mask_high >> (NUM_LANES - HALF_BITS):
        raise SpyError(f"{where}: mask word 0x{mask_high:05x} has bits above lane 29")
    mask = (mask_high << HALF_BITS) | _check_half(words[MASK_LOW_WORD], where)
    return payloads, (tag_word >> 8) & 0xFF, tag_word & 0xFF, mask, bool(tag_word >> 16)


# Readout

def freeze(client, polls=200, log=print):
    control = client.read(SPY_CONTROL)
    if control & 2:
        log(f"spy: already frozen at tag 0x{(control >> 8) & 0xFF:02x}")
        return control
    if control & 1:
        client.write(SPY_CONTROL, 1)
        log("spy: freeze sent")
    else:
        log("spy: freeze already in progress")
    for _ in range(polls):
        control = client.read(SPY_CONTROL)
        if control & 2:
            log(f"spy: frozen at tag 0x{(control >> 8) & 0xFF:02x}")
            return control
    raise SpyError(f"no freeze after {polls} polls of SPY_CONTROL, so no event has completed")


def read_event(client, slot):
    addresses = [input_address(slot, lane, word, half)
                 for lane in range(NUM_LANES) for word in range(EB_FRAME_WORDS) for half in (0, 1)]
    addresses += [output_address(slot, word) for word in range(RECORD_WORDS)]
    values = client.read_many(addresses)
    step = 2 * EB_FRAME_WORDS
    inputs = [decode_input_frame(values[step * lane:step * (lane + 1)], f"slot {slot} lane {lane}")
              for lane in range(NUM_LANES)]
    payloads, bundle_tag, output_tag, mask, dense = decode_output_record(values[step * NUM_LANES:],
                                                                         f"slot {slot} record")
    return SpyEvent(slot, bundle_tag, output_tag, mask, inputs, payloads, dense)


def read_spy(client, freeze_first=True, log=print):
    control = freeze(client, log=log) if freeze_first else client.read(SPY_CONTROL)
    frozen = bool(control & 2)
    if not frozen:
        log("spy: not frozen, so the contents can change while they are read")

    # settings the model needs
    nf = scorer_features(client)
    track_window = client.read(TRACK_WINDOW) & 0xFF
    jet_cone = client.read(JET_CONE) & 0xFF
    active_bank = client.read(FOREST_SELECT) & 1
    log(f"spy: NF {nf}, TRACK_WINDOW {track_window}, JET_CONE {jet_cone}, bank {active_bank} active")
    forest = read_forest(client, active_bank)
    log(f"spy: read the forest of bank {active_bank}")

    last_index = client.read(SPY_LAST_INDEX)
    last_slot, recorded = last_index & 0x3F, (last_index >> 8) & 0x3F
    if last_slot >= SPY_EVENTS or recorded > SPY_EVENTS:
        raise SpyError(f"SPY_LAST_INDEX 0x{last_index:04x} out of range")
    log(f"spy: {recorded} events recorded, frozen event in slot {last_slot}")

    dump = SpyDump(nf, track_window, jet_cone, active_bank, forest, frozen,
                   (control >> 8) & 0xFF, last_slot, recorded)
    for count, slot in enumerate(slot_order(last_slot, recorded), 1):
        dump.events.append(read_event(client, slot))
        if count % 8 == 0 or count == recorded:
            log(f"spy: read {count} of {recorded} events")
    return dump


# Dump files

def _forest_entries(forest):
    return [{"feature": tree.feature[1:], "threshold": tree.threshold[1:], "leaf": tree.leaf}
            for tree in forest.trees]


def save_dump(dump, path):
    document = {
        "format": DUMP_FORMAT,
        "nf": dump.nf, "track_window": dump.track_window, "jet_cone": dump.jet_cone,
        "active_bank": dump.active_bank, "frozen": dump.frozen, "frozen_tag": dump.frozen_tag,
        "last_slot": dump.last_slot, "recorded": dump.recorded,
        "forest": _forest_entries(dump.forest),
        "events": [{"slot": event.slot, "bundle_tag": event.bundle_tag, "output_tag": event.output_tag,
                    "emptied_mask": f"{event.emptied_mask:08x}", "dense": int(event.dense),
                    "inputs": [f"{frame:054x}" for frame in event.inputs],
                    "outputs": [f"{payload:046x}" for payload in event.outputs]}
                   for event in dump.events],
    }
    with open(path, "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")


def _hex(text, bits, where):
    value = int(text, 16)
    if value >> bits:
        raise SpyError(f"{where}: {text} does not fit {bits} bits")
    return value


def _flag(value, where):
    if value not in (0, 1):
        raise SpyError(f"{where}: dense flag {value!r} is neither 0 nor 1")
    return bool(value)


def load_dump(path):
    with open(path) as handle:
        document = json.load(handle)
    if document.get("format") != DUMP_FORMAT:
        raise SpyError(f"{path}: not a spy dump (format {document.get('format')!r})")
    try:
        trees = [forest_module.Tree([0] + entry["feature"], [0] + entry["threshold"], list(entry["leaf"]))
                 for entry in document["forest"]]
        forest = forest_module.Forest(trees)
        forest_module.check(forest)
        dump = SpyDump(document["nf"], document["track_window"], document["jet_cone"], document["active_bank"],
                       forest, document["frozen"], document["frozen_tag"], document["last_slot"],
                       document["recorded"])
        for number, entry in enumerate(document["events"]):
            where = f"{path}: event {number}"
            if len(entry["inputs"]) != NUM_LANES or len(entry["outputs"]) != NUM_OUT_LANES:
                raise SpyError(f"{where}: expected {NUM_LANES} inputs and {NUM_OUT_LANES} outputs")
            dump.events.append(SpyEvent(
                entry["slot"], entry["bundle_tag"], entry["output_tag"], _hex(entry["emptied_mask"], NUM_LANES, where),
                [_hex(text, FRAME_BITS, where) for text in entry["inputs"]],
                [_hex(text, PAYLOAD_BITS, where) for text in entry["outputs"]], _flag(entry["dense"], where)))
    except (KeyError, TypeError, ValueError) as error:
        raise SpyError(f"{path}: malformed dump ({error})") from None
    return dump
