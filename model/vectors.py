"""Testbench vector writer."""

import argparse
import itertools
import os
import sys
from dataclasses import dataclass, field, replace

import numpy

from . import forest as forest_module
from .board import FOREST_SELECT, JET_CONE, TRACK_WINDOW, Config, empty_output_frames, lane_flags, process_event
from .event import NUM_LANES, event_to_frames
from .event_file import EventFileError, load as load_event_file
from .events import DIRECTED, KINDS, directed_event, generate_event
from .frames import PAYLOAD_BITS, SYNC_PATTERN, build_frame, crc16, frame_to_hex, parse_frame

OUTPUTS = ("lanes.hex", "control.txt", "forest.txt", "expect.txt", "dense.txt")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_FOREST = os.path.join(ROOT, "tests", "cases", "forest_default.json")
MAX_SKEW = 40
READ_SKEW = 8
LATE_SKEW = 16
MAX_UNCERTAIN = 4

# Directive arguments and their parsers
DIRECTIVES = {
    "crc": [("lane", int)],
    "tag": [("lane", int)],
    "tag_bit": [("lane", int)],
    "tag_crc": [("lane", int)],
    "tag_sync": [("lane", int)],
    "skew": [("lane", int), ("ui", int)],
    "drop": [("lane", int), ("count", int)],
    "reset": [("domain", str)],
    "reset_probe": [("domain", str)],
    "write": [("address", lambda text: int(text, 16)), ("data", lambda text: int(text, 16))],
    "select": [("bank", int)],
    "directed": [("name", str)],
    "clockloss": [("stop", int), ("silence", int)],
    "bx_gap": [("edges", int)],
    "pll_unlock": [("pll", str), ("time", int)],
    "stuck_bit": [("output", int), ("bit", int), ("value", int)],
    "late_word": [("output", int)],
    "mgmt_stop": [("time", int), ("mode", str)],
    "proc_stop": [("time", int), ("mode", str)],
    "control_checks": [],
    "dense_count": [],
}
RESTARTS = ("clockloss", "pll_unlock", "bx_gap")
# Frame errors that raise the crc and the tag flag together
TAG_ERRORS = ("tag_bit", "tag_crc", "tag_sync")
RESTART_BEFORE = 3
# A clk_bx stop of this length or more has put the processing domain in reset
# before a select sent in the same event reaches the management domain.
REFUSING_STOP_NS = 2000
RESET_DOMAINS = ("left", "right", "proc")
# The probes can also reset the output path, the control and the receive domain alone.
PROBE_DOMAINS = RESET_DOMAINS + ("output", "eth", "rx", "mgmt")
EVENT_NS = 450
# The bridge takes clk_proc as stopped after 256 clk_eth cycles (2.05 us).
PROC_STOP_EVENTS = 6

# Recovery windows in events
# The windows follow from the Specification's realignment time at the top-level
# testbench's default scan. A build with another scan needs a case that sets
# recover itself.
SCAN_TAPS = 4
SCAN_FRAMES = 1
LOSS_FRAMES = 4
TAP_PERIODS = SCAN_FRAMES + 12
REALIGN_PERIODS = SCAN_TAPS * TAP_PERIODS + 36
SPOILED_PASS_EVENTS = SCAN_TAPS * TAP_PERIODS + 8
RECOVER_EVENTS = LOSS_FRAMES + REALIGN_PERIODS + 2


class CaseError(Exception):
    pass


@dataclass
class Directive:
    event: int
    name: str
    args: dict
    text: str


@dataclass
class Case:
    seed: int = 0
    events: int = 0
    features: int = 8
    kind: str = "mixed"
    track_window: int = 32
    jet_cone: int = 128
    forests: list = field(default_factory=list)
    warmup: int = 0
    recover: int = RECOVER_EVENTS
    settle: int = 8
    restart: int = 150
    left: list = field(default_factory=lambda: list(range(18)))
    right: list = field(default_factory=lambda: list(range(18, 30)))
    directives: list = field(default_factory=list)
    file_events: dict = field(default_factory=dict)


def _lanes(text):
    lanes = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        lanes += range(int(low), int(high or low) + 1)
    return lanes


def _check_directive(directive, case):
    args = directive.args
    if "lane" in args and not 0 <= args["lane"] < NUM_LANES:
        raise CaseError(f"lane {args['lane']} out of range")
    if directive.name == "skew" and not 0 <= args["ui"] <= MAX_SKEW:
        raise CaseError(f"skew {args['ui']} UI out of range 0..{MAX_SKEW}")
    if directive.name == "drop" and args["count"] < 1:
        raise CaseError("drop count must be at least 1")
    if directive.name == "reset" and args["domain"] not in RESET_DOMAINS:
        raise CaseError(f"reset domain {args['domain']!r}")
    if directive.name == "reset_probe" and args["domain"] not in PROBE_DOMAINS:
        raise CaseError(f"reset probe domain {args['domain']!r}")
    if directive.name == "select" and args["bank"] not in (0, 1):
        raise CaseError(f"bank {args['bank']}")
    if directive.name == "directed" and args["name"] not in DIRECTED and args["name"] not in case.file_events:
        raise CaseError(f"directed event {args['name']!r}")
    if directive.name == "clockloss" and (args["stop"] < 1 or args["silence"] < 0):
        raise CaseError("clockloss needs a stop of at least 1 ns and a silence of 0 ns or more")
    if directive.name == "bx_gap" and args["edges"] < 1:
        raise CaseError("bx_gap needs at least one missing clk_bx edge")
    if directive.name == "pll_unlock" and (args["pll"] not in ("left", "right", "core") or args["time"] < 1):
        raise CaseError(f"pll_unlock {args['pll']!r} {args['time']}")
    if directive.name in ("stuck_bit", "late_word") and not 0 <= args["output"] < 4:
        raise CaseError(f"output lane {args['output']} out of range 0..3")
    if directive.name == "stuck_bit" and not (0 <= args["bit"] < PAYLOAD_BITS and args["value"] in (0, 1)):
        raise CaseError(f"stuck bit {args['bit']} at {args['value']}, payload bits are 0..{PAYLOAD_BITS - 1}")
    if directive.name == "mgmt_stop" and (args["time"] < 3000 or args["mode"] not in ("before", "during")):
        raise CaseError("mgmt_stop needs a stop of at least 3000 ns, before or during the request")
    if directive.name == "proc_stop" and (args["time"] < PROC_STOP_EVENTS * EVENT_NS or args["time"] % EVENT_NS
                                          or args["mode"] not in ("before", "during")):
        raise CaseError(f"proc_stop needs a whole number of {EVENT_NS} ns events, at least {PROC_STOP_EVENTS}, "
                        "before or during the request")
    if directive.name in ("stuck_bit", "late_word") and directive.event != 0:
        raise CaseError("an output fault is planted from event 0 on")
    if not 0 <= directive.event < case.events:
        raise CaseError(f"event {directive.event} outside the case's {case.events} events")


def parse_case(path):
    case = Case()
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                lines.append((number, text))
    for number, text in lines:
        words = text.split()
        try:
            key = words[0]
            if key in ("seed", "events", "track_window", "jet_cone", "warmup", "recover", "settle", "restart"):
                if len(words) != 2:
                    raise CaseError(f"{key} takes one number")
                setattr(case, key, int(words[1]))
            elif key == "features":
                if len(words) != 2 or words[1] not in ("8", "9"):
                    raise CaseError("features is 8 or 9, the NF of the testbench build")
                case.features = int(words[1])
            elif key == "kind":
                if len(words) != 2 or words[1] not in KINDS:
                    raise CaseError(f"kind must be one of {', '.join(KINDS)}")
                case.kind = words[1]
            elif key == "forest":
                if len(words) != 2 or len(case.forests) == 2:
                    raise CaseError("forest takes one path, at most twice")
                case.forests.append(words[1])
            elif key == "directed_file" and len(words) == 2:
                path = words[1] if os.path.isabs(words[1]) else os.path.join(ROOT, words[1])
                case.file_events.update(load_event_file(path))
            elif key == "lanes" and len(words) == 3 and words[1] in ("left", "right"):
                setattr(case, words[1], _lanes(words[2]))
            elif key == "at" and len(words) >= 3 and words[2] in DIRECTIVES:
                spec = DIRECTIVES[words[2]]
                if len(words) != 3 + len(spec):
                    raise CaseError(f"{words[2]} takes {len(spec)} arguments")
                args = {name: convert(word) for (name, convert), word in zip(spec, words[3:])}
                case.directives.append(Directive(int(words[1]), words[2], args, " ".join(words)))
            else:
                raise CaseError(f"cannot parse {text!r}")
        except (CaseError, EventFileError, ValueError) as error:
            raise CaseError(f"{path}:{number}: {error}") from None
    for directive in case.directives:
        try:
            _check_directive(directive, case)
        except CaseError as error:
            raise CaseError(f"{path}: {directive.text}: {error}") from None
    if case.events < 1:
        raise CaseError(f"{path}: no events")
    case.directives.sort(key=lambda directive: directive.event)
    return case


def _load_forest(name):
    path = DEFAULT_FOREST if name == "default" else name
    if not os.path.isabs(path) and not os.path.exists(path):
        path = os.path.join(ROOT, path)
    if not os.path.exists(path):
        raise CaseError(f"forest file {path} not found (python -m model.train writes the default)")
    try:
        return forest_module.load(path)
    except (ValueError, KeyError) as error:
        raise CaseError(f"forest file {path}: {error}") from None


def initial_setup(case):
    # Load the first forest into bank 1 and select it, because power-up leaves bank 0 active and refuses writes to it.
    forests = [_load_forest(name) for name in (case.forests or ["default"])]
    writes = [(TRACK_WINDOW, case.track_window), (JET_CONE, case.jet_cone)]
    writes += forest_module.to_register_words(forests[0], 1) + [(FOREST_SELECT, 1)]
    if len(forests) == 2:
        writes += forest_module.to_register_words(forests[1], 0)
    config = Config(nf=case.features)
    for name, forest in zip(case.forests or ["default"], forests):
        try:
            forest_module.check_scorer(forest, config.nf)
        except ValueError as error:
            raise CaseError(f"forest {name}: {error} (the case sets features {case.features})") from None
    for address, data in writes:
        if config.write(address, data):
            raise CaseError(f"initial write {address:04x} refused")
    return writes, config


def _window(mask_by_event, first, last, lanes, events):
    for event in range(max(0, first), min(events, last + 1)):
        mask_by_event[event] |= lanes


def lane_states(case):
    """Per event: certain emptied lanes, uncertain lanes, lanes sent with empty payloads."""
    certain = [0] * case.events
    uncertain = [0] * case.events
    zeroed = [0] * case.events
    processing = [False] * case.events

    # Take the reference lane to be one of the least skewed lanes at lock.
    skew = [0] * NUM_LANES
    changes = []
    for directive in case.directives:
        if directive.name == "skew":
            if directive.event == 0:
                skew[directive.args["lane"]] = directive.args["ui"]
            else:
                changes.append(directive)
    reference = min(skew)

    def skew_state(lane, ui, first, last):
        relative = ui - reference
        if relative > LATE_SKEW:
            _window(certain, first, last, 1 << lane, case.events)
        elif relative > READ_SKEW:
            _window(uncertain, first, last, 1 << lane, case.events)

    # follow each lane's skew, with a recovery window after every change
    for lane in range(NUM_LANES):
        start = 0
        ui = skew[lane]
        for change in (c for c in changes if c.args["lane"] == lane):
            skew_state(lane, ui, start, change.event - 2)
            _window(uncertain, change.event - 1, change.event + case.recover - 1, 1 << lane, case.events)
            start, ui = change.event + case.recover, change.args["ui"]
        skew_state(lane, ui, start, case.events - 1)

    # drops and resets
    for directive in case.directives:
        event = directive.event
        if directive.name == "drop":
            lane, count = directive.args["lane"], directive.args["count"]
            # A drop that ends frame lock may come back into a scan pass that it has spoiled.
            spoiled = SPOILED_PASS_EVENTS if count >= LOSS_FRAMES else 0
            _window(certain, event, event + count - 1, 1 << lane, case.events)
            _window(uncertain, event + count, event + count + spoiled + case.recover - 1, 1 << lane, case.events)
        elif directive.name in ("reset", "reset_probe") and directive.args["domain"] in ("left", "right"):
            lanes = sum(1 << lane for lane in getattr(case, directive.args["domain"]))
            _window(zeroed, event, event + case.recover - 1, lanes, case.events)
        elif directive.name in ("reset", "reset_probe") and directive.args["domain"] == "proc":
            for number in range(max(0, event - 2), min(case.events, event + case.settle)):
                processing[number] = True
    return certain, uncertain, zeroed, processing


def refused_select(case, directive):
    """Whether a select is sent after its event's clock loss has stopped clk_bx long enough to refuse it."""
    return directive.name == "select" and any(
        other.name == "clockloss" and other.event == directive.event and other.args["stop"] >= REFUSING_STOP_NS
        for other in case.directives)


def config_states(case, config):
    """Configurations after each write or select, in order, with the event the write is issued in."""
    states = [(None, config)]
    for directive in case.directives:
        if directive.name not in ("write", "select"):
            continue
        if directive.name == "write":
            address, data = directive.args["address"], directive.args["data"]
        else:
            address, data = FOREST_SELECT, directive.args["bank"]
        following = replace(states[-1][1], banks=[None if bank is None else forest_module.copy(bank)
                                                  for bank in states[-1][1].banks])
        if refused_select(case, directive):
            print(f"  event {directive.event}: select {data} refused, the clock loss has begun")
            states.append((directive.event, following))
            continue
        refused = following.write(address, data)
        print(f"  event {directive.event}: write {address:04x} {data:08x}{' refused' if refused else ''}")
        states.append((directive.event, following))
    return states


def possible_configs(states, event, settle):
    # Accept every prefix of the writes between the certainly applied ones and the issued ones.
    issued = sum(1 for start, _ in states[1:] if start <= event)
    applied = sum(1 for start, _ in states[1:] if start + settle <= event)
    return [states[index][1] for index in range(applied, issued + 1)]


def event_frames(case, rng, number, config):
    # Draw the generated event even when a directed one replaces it, so later events do not move.
    tag = number % 256
    event, _ = generate_event(rng, tag, case.kind)
    for directive in case.directives:
        if directive.event == number and directive.name == "directed" and directive.args["name"] in case.file_events:
            entry = case.file_events[directive.args["name"]]
            if (entry.window, entry.cone, entry.mask) != (config.track_window, config.jet_cone, 0):
                raise CaseError(f"event {number}: {entry.name} is written for window {entry.window}, cone "
                                f"{entry.cone} and mask {entry.mask:x}, the board has {config.track_window}, "
                                f"{config.jet_cone} and no emptied lane")
            event = entry.event(tag)
        elif directive.event == number and directive.name == "directed":
            event, _ = directed_event(directive.args["name"], tag, config.track_window, config.jet_cone)
    return event_to_frames(event)


def apply_errors(case, number, frames, zeroed, dropped):
    tag = number % 256
    sent = list(frames)
    for lane in range(NUM_LANES):
        if (zeroed >> lane) & 1:
            sent[lane] = build_frame(tag, 0)
    for directive in case.directives:
        if directive.event != number or directive.name not in ("crc", "tag") + TAG_ERRORS:
            continue
        lane = directive.args["lane"]
        payload_bit = 1 << (16 + (number * 37 + lane * 11) % PAYLOAD_BITS)
        if directive.name == "crc":
            # Flip a payload bit that moves with event and lane, so the CRC fails.
            sent[lane] ^= payload_bit
        elif directive.name == "tag":
            # Keep the frame slot (tag bits 2:0) and a good CRC, so only the tag flag is raised.
            sent[lane] = build_frame(tag ^ 0x80, parse_frame(sent[lane]).payload)
        elif directive.name == "tag_bit":
            # Flip one tag bit above the slot bits and leave the CRC as it was.
            sent[lane] ^= 1 << (200 + 3 + number % 5)
        elif directive.name == "tag_crc":
            sent[lane] = build_frame(tag ^ 0x80, parse_frame(sent[lane]).payload) ^ payload_bit
        else:
            # Break one sync bit and compute the CRC over the broken header, so only the sync fails.
            covered = (((SYNC_PATTERN ^ (1 << number % 8)) << 192) | ((tag ^ 0x80) << 184)
                       | parse_frame(sent[lane]).payload)
            sent[lane] = (covered << 16) | crc16(covered, 200)
    for lane in range(NUM_LANES):
        if (dropped >> lane) & 1:
            sent[lane] = 0
    return sent


def check_tag_errors(case, number, sent):
    # The testbench counts each of these frames as a CRC error and a tag error.
    flags = lane_flags(sent, number % 256)
    for directive in case.directives:
        if directive.event == number and directive.name in TAG_ERRORS:
            flag = flags[directive.args["lane"]]
            if not (flag.crc and flag.tag):
                raise CaseError(f"event {number}: {directive.text} gives the crc flag {flag.crc} and the tag flag "
                                f"{flag.tag}, where the testbench expects both")


def dropped_lanes(case, number):
    mask = 0
    for directive in case.directives:
        if directive.name == "drop" and directive.event <= number < directive.event + directive.args["count"]:
            mask |= 1 << directive.args["lane"]
    return mask


def alternatives(sent, tag, configs, certain, uncertain, zeroed, processing, dense=None):
    loose = uncertain & ~zeroed
    lanes = [lane for lane in range(NUM_LANES) if (loose >> lane) & 1]
    if len(lanes) > MAX_UNCERTAIN:
        raise CaseError(f"{len(lanes)} uncertain lanes in one event, the writer takes {MAX_UNCERTAIN}")
    found = []
    for config in configs:
        for chosen in itertools.product((0, 1), repeat=len(lanes)):
            unaligned = sum(bit << lane for bit, lane in zip(chosen, lanes))
            result = process_event(sent, tag, config, unaligned_mask=unaligned, late_mask=certain)
            if dense is not None:
                dense.add(int(result.dense))
            label = "*" if zeroed else f"{result.emptied_mask:08x}"
            entry = (label, tuple(result.out_frames))
            if entry not in found:
                found.append(entry)
    if processing:
        entry = ("*", tuple(empty_output_frames(tag)))
        if entry not in found:
            found.append(entry)
    return found


def restart_windows(case):
    """Events left unchecked around every restart, output path probe and clk_proc stop."""
    unchecked = [False] * case.events
    for directive in case.directives:
        if directive.name in RESTARTS or (directive.name == "reset_probe" and directive.args["domain"] == "mgmt"):
            first, last = directive.event - RESTART_BEFORE, directive.event + case.restart
        elif directive.name == "proc_stop" or (directive.name == "reset_probe"
                                               and directive.args["domain"] == "output"):
            first, last = directive.event - RESTART_BEFORE, directive.event + case.recover
        else:
            continue
        for number in range(max(0, first), min(case.events, last)):
            unchecked[number] = True
    return unchecked


def write_vectors(case, out_folder):
    os.makedirs(out_folder, exist_ok=True)
    setup, config = initial_setup(case)
    with open(os.path.join(out_folder, "forest.txt"), "w") as handle:
        for address, data in setup:
            handle.write(f"{address:04x} {data:08x}\n")
    with open(os.path.join(out_folder, "control.txt"), "w") as handle:
        handle.write(f"features {case.features}\n")
        for directive in case.directives:
            handle.write(directive.text + "\n")

    certain, uncertain, zeroed, processing = lane_states(case)
    restarting = restart_windows(case)
    states = config_states(case, config)
    rng = numpy.random.default_rng(case.seed)
    counts = {"alternatives": 0, "checked": 0}
    with open(os.path.join(out_folder, "lanes.hex"), "w") as lanes_file, \
            open(os.path.join(out_folder, "expect.txt"), "w") as expect_file, \
            open(os.path.join(out_folder, "dense.txt"), "w") as dense_file:
        for number in range(case.events):
            tag = number % 256
            issued = [state for start, state in states[1:] if start <= number]
            frames = event_frames(case, rng, number, issued[-1] if issued else config)
            sent = apply_errors(case, number, frames, zeroed[number], dropped_lanes(case, number))
            check_tag_errors(case, number, sent)
            for frame in sent:
                lanes_file.write(frame_to_hex(frame) + "\n")

            if restarting[number]:
                expect_file.write(f"E {number} {tag} 0\n")
                dense_file.write(f"{number} -\n")
                continue
            if number < case.warmup:
                # Give the flags of a warm-up event too, because DENSE_EVENTS counts it.
                dense = set()
                try:
                    alternatives(sent, tag, possible_configs(states, number, case.settle), certain[number],
                                 uncertain[number], zeroed[number], processing[number], dense)
                except CaseError:
                    dense = set()
                expect_file.write(f"E {number} {tag} 0\n")
                dense_file.write(f"{number} {''.join(str(value) for value in sorted(dense)) or '-'}\n")
                continue
            configs = possible_configs(states, number, case.settle)
            dense = set()
            try:
                found = alternatives(sent, tag, configs, certain[number], uncertain[number], zeroed[number],
                                     processing[number], dense)
            except CaseError as error:
                raise CaseError(f"event {number}: {error}") from None
            expect_file.write(f"E {number} {tag} {len(found)}\n")
            dense_file.write(f"{number} {''.join(str(value) for value in sorted(dense))}\n")
            for label, out_frames in found:
                expect_file.write(f"M {label}\n")
                for frame in out_frames:
                    expect_file.write(frame_to_hex(frame) + "\n")
            counts["checked"] += 1
            counts["alternatives"] += len(found)
            if number % 20 == 0:
                print(f"  event {number}: {len(found)} alternative{'s' if len(found) > 1 else ''}")
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m model.vectors")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args(argv)
    try:
        case = parse_case(options.case)
        print(f"{options.case}: {case.events} events, seed {case.seed}, kind {case.kind}, warmup {case.warmup}, "
              f"NF {case.features}")
        counts = write_vectors(case, options.out)
    except (CaseError, OSError) as error:
        # Remove partial outputs, so that a testbench run cannot pick them up.
        for name in OUTPUTS:
            path = os.path.join(options.out, name)
            if os.path.exists(path):
                os.remove(path)
        print(f"error: {error}", file=sys.stderr)
        return 1
    print(f"wrote {options.out}: {case.events} events, {counts['checked']} checked, "
          f"{counts['alternatives']} alternatives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
