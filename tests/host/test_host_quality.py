# Nine-feature forests through the host tools

import json

import pytest

from conftest import FOREST_FILE, QUALITY_FILE
from fake_board import FakeBoard, Loopback, loaded_board
from model import forest as forest_module
from tools.host.__main__ import main
from tools.host.forest_loader import ForestError, load_forest, read_forest
from tools.host.registers import RegisterClient


def run(capsys, arguments, board=None):
    status = main(arguments, None if board is None else Loopback(board))
    captured = capsys.readouterr()
    return status, captured.out, captured.err


def writes(board):
    return [(address, data) for operation, address, data in board.requests if operation == 0x02]


def table_writes(board):
    return [(address, data) for address, data in writes(board) if address >= 0x4000]


def quality_splits(board, bank):
    base = 0x4000 + 0x400 * bank
    return [address for address, word in board.tables.items()
            if base <= address < base + 0x400 and address % 0x20 < 16 and word >> 8 == 8]


def test_nine_feature_forest_loads_into_inactive_bank(quality_forest):
    board = FakeBoard(nf=9)
    client, messages = RegisterClient(Loopback(board)), []
    assert load_forest(client, quality_forest, log=messages.append) == 1
    assert "load-forest: scorer has 9 features, the forest needs 9" in messages
    assert len(table_writes(board)) == 992 and all(0x4400 <= address < 0x4800 for address, _ in table_writes(board))
    assert len(quality_splits(board, 1)) > 0
    assert read_forest(client, 1).trees == quality_forest.trees


def test_nine_feature_forest_is_refused_by_eight_feature_build(quality_forest):
    board = FakeBoard(nf=8)
    client, messages = RegisterClient(Loopback(board)), []
    with pytest.raises(ForestError, match="needs 9 features and the scorer has 8"):
        load_forest(client, quality_forest, log=messages.append)
    assert writes(board) == [] and board.tables == {} and board.active_bank == 0


@pytest.mark.parametrize("nf", [8, 9])
def test_eight_feature_forest_loads_on_both_builds(nf, default_forest):
    board = FakeBoard(nf=nf)
    client = RegisterClient(Loopback(board))
    assert load_forest(client, default_forest, log=lambda text: None) == 1
    assert table_writes(board) == forest_module.to_register_words(default_forest, 1)
    assert read_forest(client, 1) == default_forest and quality_splits(board, 1) == []


def test_command_line_load(capsys):
    board = FakeBoard(nf=9)
    status, out, _ = run(capsys, ["load-forest", QUALITY_FILE], board)
    assert status == 0 and board.active_bank == 1
    assert "forest_quality.json, 9 features" in out

    refusing = FakeBoard(nf=8)
    status, _, err = run(capsys, ["load-forest", QUALITY_FILE], refusing)
    assert status == 1 and "needs 9 features and the scorer has 8" in err
    assert writes(refusing) == []

    status, _, _ = run(capsys, ["load-forest", FOREST_FILE], refusing)
    assert status == 0 and refusing.active_bank == 1


def test_spy_round_trip_with_nine_features(capsys, tmp_path, quality_records49, quality_forest):
    path = tmp_path / "spy.json"
    board = loaded_board(quality_records49[1:], quality_forest, nf=9)
    status, out, _ = run(capsys, ["spy-dump", "--out", str(path)], board)
    assert status == 0 and "spy: NF 9" in out
    assert json.loads(path.read_text())["nf"] == 9

    status, out, _ = run(capsys, ["spy-compare", "--dump", str(path)])
    assert status == 0 and "NF 9" in out and out.rstrip().endswith("result: PASS")

    # The same outputs scored without the quality code must differ in score bits
    status, out, _ = run(capsys, ["spy-compare", "--dump", str(path), "--nf", "8"])
    assert status == 1 and "score[" in out and out.rstrip().endswith("result: FAIL")


def test_compare_refuses_nine_feature_forest_on_eight_feature_dump(capsys, tmp_path, records49, default_forest):
    path = tmp_path / "spy.json"
    run(capsys, ["spy-dump", "--out", str(path)], loaded_board(records49[1:], default_forest))
    status, _, err = run(capsys, ["spy-compare", "--dump", str(path), "--forest", QUALITY_FILE])
    assert status == 2 and "needs 9 features and the scorer has 8" in err
    status, out, _ = run(capsys, ["spy-compare", "--dump", str(path), "--forest", FOREST_FILE])
    assert status == 0 and out.rstrip().endswith("result: PASS")
