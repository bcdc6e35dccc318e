# Spy comparison tests on model-generated events

import pytest

from conftest import CRC_EVENT, CRC_LANE, DENSE_EVENTS, LATE_EVENTS, LATE_LANE, TAG_EVENT, TAG_LANE
from tools.host.compare import bit_name, compare, report_lines
from tools.host.spy import SpyDump, SpyEvent, slot_order

LAST_SLOT = 30


def dump_of(records, forest):
    slots = slot_order(LAST_SLOT, len(records))
    events = [SpyEvent(slot, record["bundle_tag"], record["output_tag"], record["mask"],
                       list(record["inputs"]), list(record["outputs"]), bool(record["dense"]))
              for slot, record in zip(slots, records)]
    return SpyDump(8, 32, 128, 1, forest, True, records[-1]["bundle_tag"], LAST_SLOT, len(records), events)


def bit(value, position):
    return (value >> position) & 1


def test_bit_names():
    assert bit_name(0, 183) == "rank 0 valid"
    assert bit_name(1, 168) == "rank 2 score[2]"
    assert bit_name(0, 145) == "rank 0 phi[10]"
    assert bit_name(2, 91) == "rank 5 valid"
    assert bit_name(3, 0) == "rank 7 reserved[0]"


def test_no_fault(records49, default_forest):
    result = compare(dump_of(records49[1:], default_forest))
    assert result.passed
    assert (result.events, result.bit_mismatches, result.mismatched_events) == (48, 0, 0)
    assert result.tag_mismatches == [] and result.mask_errors == [] and result.notes == []
    lines = report_lines(result)
    assert lines[-1] == "result: PASS"
    assert "Mismatches per output bit" not in lines


def test_stuck_at_one_counts_only_that_bit(records49, default_forest):
    records = [dict(record, outputs=list(record["outputs"])) for record in records49[1:]]
    for record in records:
        record["outputs"][1] |= 1 << 168
    expected = sum(1 for record in records49[1:] if not bit(record["outputs"][1], 168))
    assert 0 < expected

    result = compare(dump_of(records, default_forest))
    assert not result.passed
    assert result.nonzero_bits() == [(1, 168, expected)]
    assert result.mismatched_events == expected
    assert result.bit_verdicts == {(1, 168): "stuck at 1"}
    rows = [line for line in report_lines(result) if "rank 2 score[2]" in line]
    assert len(rows) == 1 and rows[0].split()[:2] == ["1", "168"]
    assert rows[0].split()[-4:] == [str(expected), "stuck", "at", "1"]


def test_stuck_at_zero_counts_only_that_bit(records49, default_forest):
    records = [dict(record, outputs=list(record["outputs"])) for record in records49[1:]]
    for record in records:
        record["outputs"][0] &= ~(1 << 145)
    expected = sum(bit(record["outputs"][0], 145) for record in records49[1:])
    assert 0 < expected < 48

    result = compare(dump_of(records, default_forest))
    assert result.nonzero_bits() == [(0, 145, expected)]
    assert result.bit_verdicts == {(0, 145): "stuck at 0"}
    assert report_lines(result)[-1] == "result: FAIL"


def test_one_late_bit(records49, default_forest):
    # Bit 145 of lane 0 carries the previous event's value, every other bit is on time.
    records = [dict(record, outputs=list(record["outputs"])) for record in records49[1:]]
    for index, record in enumerate(records):
        previous = bit(records49[index]["outputs"][0], 145)
        record["outputs"][0] = record["outputs"][0] & ~(1 << 145) | previous << 145
    expected = sum(1 for index in range(48) if bit(records49[index]["outputs"][0], 145)
                   != bit(records49[index + 1]["outputs"][0], 145))
    result = compare(dump_of(records, default_forest))
    assert result.nonzero_bits() == [(0, 145, expected)]
    assert result.bit_verdicts == {(0, 145): "late"}
    assert any(line.split()[:2] == ["0", "145"] and line.endswith("late") for line in report_lines(result))


def test_output_one_event_late(records49, default_forest):
    records = [dict(record, outputs=records49[index]["outputs"], output_tag=records49[index]["bundle_tag"])
               for index, record in enumerate(records49[1:])]
    result = compare(dump_of(records, default_forest))
    assert not result.passed

    # The newest record carries the older tag, so it is skipped, and every other tag is behind.
    assert result.events == 47 and len(result.tag_mismatches) == 47 and result.tags_behind == 46
    assert any("skipped" in note for note in result.notes)
    assert result.lane_events[0] > 0
    for lane in range(4):
        assert result.late[lane] + result.either[lane] == result.timing_checked[lane]
        assert result.timing_checked[lane] >= result.lane_events[lane] - 2
        assert result.early[lane] == 0
    assert result.late[0] > 0
    text = "\n".join(report_lines(result))
    assert "lane 0 is late: it matches the previous event's model" in text
    assert "is early" not in text


def test_output_one_event_early(records49, default_forest):
    records = [dict(record, outputs=records49[index + 1]["outputs"]) for index, record in enumerate(records49[:48])]
    result = compare(dump_of(records, default_forest))
    assert result.early[0] == result.timing_checked[0] > 0
    for lane in range(4):
        assert result.early[lane] + result.either[lane] == result.timing_checked[lane]
    assert sum(result.late) == 0
    assert "lane 0 is early" in "\n".join(report_lines(result))


def test_spied_mask_is_applied(records49, default_forest):
    # Only the mask tells the model about a late lane, so dropping it must show.
    records = [dict(record) for record in records49[1:]]
    for number in LATE_EVENTS:
        records[number - 1]["mask"] &= ~(1 << LATE_LANE)
    result = compare(dump_of(records, default_forest))
    assert result.bit_mismatches > 0 and result.mask_errors == []


@pytest.mark.parametrize("number, lane", [(CRC_EVENT, CRC_LANE), (TAG_EVENT, TAG_LANE)])
def test_flagged_lane_missing_from_mask(records49, default_forest, number, lane):
    records = [dict(record) for record in records49[1:]]
    assert records[number - 1]["mask"] >> lane & 1
    records[number - 1]["mask"] &= ~(1 << lane)
    result = compare(dump_of(records, default_forest))
    assert result.mask_errors == [(number - 1, records[number - 1]["bundle_tag"], 1 << lane)]
    assert not result.passed


def test_wrong_frozen_tag_is_a_readout_fault(records49, default_forest):
    dump = dump_of(records49[1:], default_forest)
    dump.frozen_tag ^= 1
    result = compare(dump)
    assert not result.passed and "SPY_CONTROL froze tag" in result.readout_errors[0]


def test_empty_spy_fails(default_forest):
    dump = SpyDump(8, 32, 128, 1, default_forest, True, 0, 0, 0, [])
    result = compare(dump)
    assert not result.passed and report_lines(result)[-1] == "result: FAIL"


def test_other_forest_mismatches(records49, default_forest):
    from model import forest as forest_module
    other = forest_module.copy(default_forest)
    for tree in other.trees:
        tree.leaf = [value + 7 for value in tree.leaf]
    result = compare(dump_of(records49[1:], other))
    assert result.bit_mismatches > 0


def test_wrong_output_tag_alone_fails(records49, default_forest):
    records = [dict(record) for record in records49[1:]]
    records[10]["output_tag"] ^= 0x40
    result = compare(dump_of(records, default_forest))
    assert result.bit_mismatches == 0
    assert result.tag_mismatches == [(10, records[10]["bundle_tag"], records[10]["bundle_tag"] ^ 0x40)]
    assert not result.passed and report_lines(result)[-1] == "result: FAIL"


# Dense flag

def test_dense_events_agree(records49, default_forest):
    records = records49[1:]
    assert [number for number, record in enumerate(records49) if record["dense"]] == list(DENSE_EVENTS)
    result = compare(dump_of(records, default_forest))
    assert result.passed and result.dense_events == 2 and result.dense_mismatches == []
    assert "  dense events, model     2" in report_lines(result)


@pytest.mark.parametrize("value", [0, 1])
def test_stuck_dense_flag(records49, default_forest, value):
    records = [dict(record, dense=value) for record in records49[1:]]
    result = compare(dump_of(records, default_forest))
    wrong = [index for index, record in enumerate(records49[1:]) if record["dense"] != value]
    assert not result.passed
    assert [index for index, _, _ in result.dense_mismatches] == wrong
    assert all(spied == bool(value) for _, _, spied in result.dense_mismatches)
    assert result.bit_mismatches == 0 and result.mismatched_events == len(wrong)
    lines = report_lines(result)
    assert f"  dense flag mismatches   {len(wrong)}" in lines and lines[-1] == "result: FAIL"
    assert any(f"dense flag {value}, the model gives {1 - value}" in line for line in lines)
