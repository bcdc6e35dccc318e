# Spy readout tests against the fake board

import json

import pytest

from fake_board import FakeBoard, FakeSpy, Loopback, loaded_board
from model.frames import parse_frame
from tools.host import spy
from tools.host.registers import RegisterClient
from tools.host.spy import SpyError


def test_window_addresses():
    assert spy.input_address(0, 0, 0, 0) == 0x8000
    assert spy.input_address(47, 29, 5, 1) == 0x8000 + 0x200 * 47 + 0x10 * 29 + 2 * 5 + 1 == 0xDFDB
    assert spy.output_address(17, 44) == 0xE000 + 0x40 * 17 + 44


def test_slot_order_ends_at_frozen_slot():
    assert spy.slot_order(17, 48)[:2] == [18, 19] and spy.slot_order(17, 48)[-1] == 17
    assert sorted(spy.slot_order(17, 48)) == list(range(48))
    assert spy.slot_order(5, 3) == [3, 4, 5]
    assert spy.slot_order(1, 4) == [46, 47, 0, 1]


def test_input_halves_hand_value():
    # sync 0xB2, tag 0x5A and payload bits 199:198 = 10 fill the first half
    frame = spy.decode_input_frame([0x2C96A] + [0] * 10 + [0x3FFFF])
    assert frame >> 198 == 0x2C96A and frame & 0x3FFFF == 0x3FFFF
    parsed = parse_frame(frame)
    assert (parsed.sync, parsed.tag, parsed.payload >> 182) == (0xB2, 0x5A, 0b10)


def test_output_record_hand_value():
    words = [0] * 47
    words[0] = 0x8             # payload bit 183 of lane 0, the valid bit of rank 0
    words[3 * 11 + 10] = 0x1   # payload bit 0 of lane 3
    words[44] = 0x15A5B        # dense flag set
    words[45] = 0x800          # lane 29
    words[46] = 0x1            # lane 0
    payloads, bundle_tag, output_tag, mask, dense = spy.decode_output_record(words)
    assert payloads == [1 << 183, 0, 0, 1]
    assert (bundle_tag, output_tag, mask, dense) == (0x5A, 0x5B, (1 << 29) | 1, True)
    words[44] = 0x05A5B
    assert spy.decode_output_record(words)[4] is False
    event = spy.SpyEvent(0, bundle_tag, output_tag, mask, [], payloads, dense)
    assert event.candidates(0)[0].valid == 1 and event.candidates(1)[0].valid == 0


@pytest.mark.parametrize("index, value, reason", [
    (0, 0x10, "above the 184-bit payload"),
    (5, 0x40000, "above bit 17"),
    (44, 0x20000, "above bit 16"),
    (45, 0x1000, "above lane 29"),
])
def test_output_record_rejects_stray_bits(index, value, reason):
    words = [0] * 47
    words[index] = value
    with pytest.raises(SpyError, match=reason):
        spy.decode_output_record(words)


def test_input_frame_rejects_stray_bits():
    with pytest.raises(SpyError, match="above bit 17"):
        spy.decode_input_frame([0] * 11 + [0x40000])


def test_readout_matches_stored_records(records49, default_forest):
    records = records49[1:]
    board = loaded_board(records, default_forest, last_slot=17)
    board.track_window = 40
    messages = []
    dump = spy.read_spy(RegisterClient(Loopback(board)), log=messages.append)

    assert (dump.nf, dump.track_window, dump.jet_cone, dump.active_bank) == (8, 40, 128, 1)
    assert dump.forest == default_forest
    assert dump.frozen and dump.frozen_tag == records[-1]["bundle_tag"]
    assert (dump.last_slot, dump.recorded) == (17, 48)
    assert [event.slot for event in dump.events] == spy.slot_order(17, 48)
    for event, record in zip(dump.events, records):
        assert event.inputs == record["inputs"]
        assert event.outputs == record["outputs"]
        assert (event.bundle_tag, event.output_tag, event.emptied_mask, event.dense) == \
            (record["bundle_tag"], record["output_tag"], record["mask"], bool(record["dense"]))
    assert sum(event.dense for event in dump.events) == 2
    assert "spy: freeze sent" in messages and "spy: read 48 of 48 events" in messages


def test_partial_spy_after_rearm(records49, default_forest):
    board = loaded_board(records49[:5], default_forest, last_slot=2)
    dump = spy.read_spy(RegisterClient(Loopback(board)), log=lambda text: None)
    assert [event.slot for event in dump.events] == [46, 47, 0, 1, 2]
    assert [event.bundle_tag for event in dump.events] == [record["bundle_tag"] for record in records49[:5]]


def test_freeze_that_never_completes():
    board = FakeBoard(FakeSpy([], 0, freeze_reads=10 ** 6))
    with pytest.raises(SpyError, match="no freeze after 200 polls"):
        spy.freeze(RegisterClient(Loopback(board)), log=lambda text: None)


def test_frozen_spy_gets_no_freeze_command(records49, default_forest):
    board = loaded_board(records49[:3], default_forest)
    board.spy.state = "frozen"
    spy.read_spy(RegisterClient(Loopback(board)), log=lambda text: None)
    assert not any(operation == 0x02 and address == 0x2000 for operation, address, _ in board.requests)


def test_dump_file_round_trip(tmp_path, records49, default_forest):
    board = loaded_board(records49[25:35], default_forest)
    dump = spy.read_spy(RegisterClient(Loopback(board)), log=lambda text: None)
    assert [event.dense for event in dump.events].count(True) == 2
    path = tmp_path / "spy.json"
    spy.save_dump(dump, path)
    assert spy.load_dump(path) == dump


@pytest.mark.parametrize("change, reason", [
    (lambda entry: entry.pop("dense"), "malformed"),
    (lambda entry: entry.update(dense=2), "neither 0 nor 1"),
])
def test_dump_needs_dense_flags(tmp_path, records49, default_forest, change, reason):
    board = loaded_board(records49[:3], default_forest)
    dump = spy.read_spy(RegisterClient(Loopback(board)), log=lambda text: None)
    path = tmp_path / "spy.json"
    spy.save_dump(dump, path)
    document = json.loads(path.read_text())
    change(document["events"][1])
    path.write_text(json.dumps(document))
    with pytest.raises(SpyError, match=reason):
        spy.load_dump(path)


def test_bad_dump_files(tmp_path):
    path = tmp_path / "other.json"
    path.write_text('{"format": "something else"}')
    with pytest.raises(SpyError, match="not a spy dump"):
        spy.load_dump(path)
    path.write_text('{"format": "slt spy dump 1", "nf": 8}')
    with pytest.raises(SpyError, match="malformed"):
        spy.load_dump(path)
