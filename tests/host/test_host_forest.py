# Forest loading tests against the fake board

import pytest

from fake_board import FakeBoard, Loopback
from model import forest as forest_module
from tools.host.forest_loader import FOREST_SELECT, ForestError, bank_addresses, load_forest, read_forest
from tools.host.registers import BusError, RegisterClient


def setup(board=None):
    board = board or FakeBoard()
    messages = []
    return board, RegisterClient(Loopback(board)), messages


def forest_writes(board):
    return [(address, data) for operation, address, data in board.requests
            if operation == 0x02 and 0x4000 <= address < 0x4800]


def test_load_into_inactive_bank_and_select(default_forest):
    board, client, messages = setup()
    assert load_forest(client, default_forest, log=messages.append) == 1
    assert board.active_bank == 1
    writes = forest_writes(board)
    assert len(writes) == 32 * 31 and all(0x4400 <= address < 0x4800 for address, _ in writes)

    # split and leaf words as the interface document lays them out
    tree = default_forest.trees[3]
    assert board.tables[0x4400 + 3 * 0x20 + 1] == (tree.feature[1] << 8) | tree.threshold[1]
    assert board.tables[0x4400 + 3 * 0x20 + 16 + 5] == tree.leaf[5] & 0xFFF
    assert any("read back 992 words" in message for message in messages)

    # the next load goes to bank 0
    assert load_forest(client, default_forest, log=messages.append) == 0
    assert board.active_bank == 0


def test_read_forest_returns_loaded_forest(default_forest):
    board, client, messages = setup()
    load_forest(client, default_forest, log=messages.append)
    assert read_forest(client, 1) == default_forest
    assert len(bank_addresses(0)) == 992


def test_active_bank_is_refused_before_any_write(default_forest):
    board, client, messages = setup()
    with pytest.raises(ForestError, match="bank 0 is active"):
        load_forest(client, default_forest, bank=0, log=messages.append)
    assert forest_writes(board) == []


def test_board_refuses_writes_to_active_bank():
    board, client, messages = setup()
    with pytest.raises(BusError) as caught:
        client.write_many([(0x4401, 0x0105), (0x4001, 0x0105)])
    assert [request.address for request, _ in caught.value.failures] == [0x4001]


class CorruptingBoard(FakeBoard):
    # Store one leaf with bit 3 flipped.
    def table_access(self, write, address, data):
        answer = super().table_access(write, address, data)
        if write and address == 0x4400 + 7 * 0x20 + 20:
            self.tables[address] ^= 0x8
        return answer


def test_read_back_difference_stops_before_select(default_forest):
    board, client, messages = setup(CorruptingBoard())
    with pytest.raises(ForestError, match="1 words read back differently: 0x44f4"):
        load_forest(client, default_forest, log=messages.append)
    assert board.active_bank == 0


def test_stalled_select_is_repeated(default_forest):
    board, client, messages = setup()
    board.stalled_selects = 2
    assert load_forest(client, default_forest, log=messages.append) == 1
    assert sum("not acknowledged" in message for message in messages) == 2
    assert client.read(FOREST_SELECT) == 1


def test_select_that_never_switches_fails(default_forest):
    board, client, messages = setup()
    board.stalled_selects = 100
    with pytest.raises(ForestError, match="not selected after 4 attempts"):
        load_forest(client, default_forest, log=messages.append)


def test_pending_select_is_found_first(default_forest):
    board, client, messages = setup()
    board.requested_bank = 1
    board.stalled_selects = 100
    with pytest.raises(ForestError, match="still pending"):
        load_forest(client, default_forest, log=messages.append)
    assert forest_writes(board) == []


def test_no_select_keeps_active_bank(default_forest):
    board, client, messages = setup()
    load_forest(client, default_forest, select=False, log=messages.append)
    assert board.active_bank == 0 and len(board.tables) == 992


def test_bad_forest_is_refused_before_any_request(default_forest):
    board, client, messages = setup()
    broken = forest_module.copy(default_forest)
    broken.trees[0].leaf[0] = 5000
    with pytest.raises(ForestError, match="leaf out of the signed 12-bit range, so no table was written"):
        load_forest(client, broken, log=messages.append)
    assert board.requests == []
