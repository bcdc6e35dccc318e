"""Spied outputs against the model."""

from dataclasses import dataclass, field

import numpy

from model.frames import PAYLOAD_BITS
from model.records import CANDIDATE_LAYOUT

from .model_adapter import board_config, content_flags, expected_dense, expected_payloads
from .spy import NUM_OUT_LANES

CANDIDATE_BITS = sum(width for _, width, _ in CANDIDATE_LAYOUT)
PAYLOAD_BYTES = PAYLOAD_BITS // 8
STUCK_EVENTS = 4


@dataclass
class Comparison:
    events: int = 0
    first_tag: int = 0
    last_tag: int = 0
    bit_counts: numpy.ndarray = field(default_factory=lambda: numpy.zeros((NUM_OUT_LANES, PAYLOAD_BITS), numpy.int64))
    lane_events: list = field(default_factory=lambda: [0] * NUM_OUT_LANES)
    mismatched_events: int = 0
    timing_checked: list = field(default_factory=lambda: [0] * NUM_OUT_LANES)
    late: list = field(default_factory=lambda: [0] * NUM_OUT_LANES)
    early: list = field(default_factory=lambda: [0] * NUM_OUT_LANES)
    either: list = field(default_factory=lambda: [0] * NUM_OUT_LANES)
    tag_mismatches: list = field(default_factory=list)
    tags_behind: int = 0
    tags_ahead: int = 0
    mask_errors: list = field(default_factory=list)
    dense_mismatches: list = field(default_factory=list)
    dense_events: int = 0
    readout_errors: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    bit_verdicts: dict = field(default_factory=dict)

    @property
    def bit_mismatches(self):
        return int(self.bit_counts.sum())

    @property
    def passed(self):
        return (self.events > 0 and self.bit_mismatches == 0 and not self.tag_mismatches
                and not self.mask_errors and not self.dense_mismatches and not self.readout_errors)

    def nonzero_bits(self, order="bit"):
        """(lane, bit, count) of every bit with a mismatch, bit 183 of the payload first."""
        found = [(lane, bit, int(self.bit_counts[lane, bit]))
                 for lane in range(NUM_OUT_LANES) for bit in range(PAYLOAD_BITS - 1, -1, -1)
                 if self.bit_counts[lane, bit]]
        if order == "count":
            found.sort(key=lambda entry: -entry[2])
        return found


def bit_name(lane, bit):
    """Name payload bit `bit` (183 sent first) of an output lane by rank and candidate field."""
    rank_in_lane = 0 if bit >= CANDIDATE_BITS else 1
    position = bit - CANDIDATE_BITS * (1 - rank_in_lane)
    top = CANDIDATE_BITS
    for name, width, _ in CANDIDATE_LAYOUT:
        top -= width
        if position >= top:
            label = name or "reserved"
            suffix = f"[{position - top}]" if width > 1 else ""
            return f"rank {2 * lane + rank_in_lane} {label}{suffix}"
    raise ValueError(f"bit {bit} outside the payload")


def _bits(value):
    # Payload bits as an array indexed by bit number.
    packed = numpy.frombuffer(value.to_bytes(PAYLOAD_BYTES, "big"), numpy.uint8)
    return numpy.unpackbits(packed)[::-1].astype(numpy.int64)


def compare(dump, config=None):
    if config is None:
        config = board_config(dump.track_window, dump.jet_cone, dump.forest, dump.nf)
    result = Comparison()
    events = list(dump.events)
    if not events:
        result.readout_errors.append("the spy holds no events")
        return result

    # check the readout itself
    if dump.frozen and events[-1].bundle_tag != dump.frozen_tag:
        result.readout_errors.append(f"newest event has tag 0x{events[-1].bundle_tag:02x}, "
                                     f"SPY_CONTROL froze tag 0x{dump.frozen_tag:02x}")
    for previous, event in zip(events, events[1:]):
        if event.bundle_tag != (previous.bundle_tag + 1) & 0xFF:
            result.notes.append(f"tag jumps from 0x{previous.bundle_tag:02x} to 0x{event.bundle_tag:02x} "
                                f"between slots {previous.slot} and {event.slot}")

    expected = [expected_payloads(event.inputs, event.emptied_mask, config) for event in events]

    # The output side keeps an older record when the frozen event's output never arrived.
    compared = len(events)
    newest = events[-1]
    if dump.frozen and newest.output_tag != newest.bundle_tag:
        compared -= 1
        result.notes.append(f"newest event (slot {newest.slot}, tag 0x{newest.bundle_tag:02x}) skipped, "
                            f"its output record holds tag 0x{newest.output_tag:02x}")

    for index, event in enumerate(events[:compared]):
        if event.output_tag != event.bundle_tag:
            result.tag_mismatches.append((index, event.bundle_tag, event.output_tag))
            result.tags_behind += index > 0 and event.output_tag == events[index - 1].bundle_tag
            result.tags_ahead += index + 1 < len(events) and event.output_tag == events[index + 1].bundle_tag
        missing = content_flags(event.inputs, event.bundle_tag) & ~event.emptied_mask
        if missing:
            result.mask_errors.append((index, event.bundle_tag, missing))

        # dense flag, compared like one more output bit
        dense = expected_dense(event.inputs, event.emptied_mask, config)
        result.dense_events += dense
        if event.dense != dense:
            result.dense_mismatches.append((index, event.bundle_tag, event.dense))

        mismatched = event.dense != dense
        for lane in range(NUM_OUT_LANES):
            spied = event.outputs[lane]
            difference = spied ^ expected[index][lane]
            if not difference:
                continue
            mismatched = True
            result.lane_events[lane] += 1
            result.bit_counts[lane] += _bits(difference)

            # Look for the neighbouring events' outputs, where both neighbours were spied. Equal
            # neighbours, such as two empty lanes, say nothing about the direction and are counted apart.
            if 0 < index < len(events) - 1:
                previous = spied == expected[index - 1][lane]
                following = spied == expected[index + 1][lane]
                result.timing_checked[lane] += 1
                result.late[lane] += previous and not following
                result.early[lane] += following and not previous
                result.either[lane] += previous and following
        result.mismatched_events += mismatched

    result.events = compared
    if not compared:
        result.readout_errors.append("no event left to compare")
        return result
    result.first_tag, result.last_tag = events[0].bundle_tag, events[compared - 1].bundle_tag
    spied_bits = numpy.array([[_bits(value) for value in event.outputs] for event in events[:compared]])
    model_bits = numpy.array([[_bits(value) for value in payloads] for payloads in expected])
    result.bit_verdicts = bit_verdicts(spied_bits, model_bits, result.bit_counts)
    return result


def bit_verdicts(spied, model, counts):
    """Call a mismatching bit stuck when the spied bit never changes over four events or more,
    and late or early when two or more mismatches between spied neighbours all repeat the
    neighbour's model bit."""
    compared = len(spied)
    ones = spied.sum(axis=0)
    stop = min(compared, len(model) - 1)
    wrong = (spied[1:stop] != model[1:stop]).sum(axis=0)
    late = ((spied[1:stop] != model[1:stop]) & (spied[1:stop] == model[0:stop - 1])).sum(axis=0)
    early = ((spied[1:stop] != model[1:stop]) & (spied[1:stop] == model[2:stop + 1])).sum(axis=0)
    verdicts = {}
    for lane, bit in zip(*numpy.nonzero(counts)):
        lane, bit = int(lane), int(bit)
        if compared >= STUCK_EVENTS and ones[lane, bit] in (0, compared):
            verdicts[lane, bit] = f"stuck at {int(ones[lane, bit] == compared)}"
        elif wrong[lane, bit] >= 2 and late[lane, bit] == wrong[lane, bit] > early[lane, bit]:
            verdicts[lane, bit] = "late"
        elif wrong[lane, bit] >= 2 and early[lane, bit] == wrong[lane, bit] > late[lane, bit]:
            verdicts[lane, bit] = "early"
    return verdicts


def _first(lines, count=10):
    return lines[:count] + ([f"  and {len(lines) - count} more"] if len(lines) > count else [])


def report_lines(result, order="bit"):
    lines = [f"spy-compare: {result.events} events compared, tags 0x{result.first_tag:02x} "
             f"to 0x{result.last_tag:02x}"]
    lines += [f"spy-compare: note: {note}" for note in result.notes]

    bits = result.nonzero_bits(order)
    if bits:
        lines += ["", "Mismatches per output bit",
                  f"  {'lane':>4}  {'bit':>3}  {'field':<22} {'count':>6}  verdict"]
        lines += [f"  {lane:>4}  {bit:>3}  {bit_name(lane, bit):<22} {count:>6}  "
                  f"{result.bit_verdicts.get((lane, bit), '')}".rstrip() for lane, bit, count in bits]

    # late and early outputs
    timing = []
    for lane in range(NUM_OUT_LANES):
        either = f", and both neighbours in {result.either[lane]}" if result.either[lane] else ""
        if result.late[lane]:
            timing.append(f"  lane {lane} is late: it matches the previous event's model in {result.late[lane]} "
                          f"of {result.timing_checked[lane]} mismatching events{either}")
        if result.early[lane]:
            timing.append(f"  lane {lane} is early: it matches the next event's model in {result.early[lane]} "
                          f"of {result.timing_checked[lane]} mismatching events{either}")
    if result.tags_behind:
        timing.append(f"  output tags are the previous event's in {result.tags_behind} of "
                      f"{len(result.tag_mismatches)} tag mismatches")
    if result.tags_ahead:
        timing.append(f"  output tags are the next event's in {result.tags_ahead} of "
                      f"{len(result.tag_mismatches)} tag mismatches")
    if timing:
        lines += ["", "Output timing"] + timing

    # other faults, the first few of each kind
    problems = _first([f"  event {index} (tag 0x{bundle:02x}): output tag 0x{output:02x}"
                       for index, bundle, output in result.tag_mismatches])
    problems += _first([f"  event {index} (tag 0x{bundle:02x}): lanes 0x{lanes:08x} fail CRC, sync or tag "
                        "but are not in the emptied mask" for index, bundle, lanes in result.mask_errors])
    problems += _first([f"  event {index} (tag 0x{bundle:02x}): dense flag {int(spied)}, the model gives {int(not spied)}"
                        for index, bundle, spied in result.dense_mismatches])
    problems += [f"  {text}" for text in result.readout_errors]
    if problems:
        lines += ["", "Other faults"] + problems

    lines += ["", "Summary",
              f"  events compared         {result.events}",
              f"  events with a mismatch  {result.mismatched_events}",
              f"  bit mismatches          {result.bit_mismatches} in {len(bits)} bits",
              f"  lanes, events each      {' '.join(str(count) for count in result.lane_events)}",
              f"  output tag mismatches   {len(result.tag_mismatches)}",
              f"  emptied mask faults     {len(result.mask_errors)}",
              f"  dense events, model     {result.dense_events}",
              f"  dense flag mismatches   {len(result.dense_mismatches)}",
              f"  late lanes              {sum(1 for count in result.late if count)}",
              f"  early lanes             {sum(1 for count in result.early if count)}",
              f"  readout faults          {len(result.readout_errors)}",
              f"result: {'PASS' if result.passed else 'FAIL'}"]
    return lines
