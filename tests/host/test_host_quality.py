# Nine-feature forests through the host tools

import json
import re

import pytest

from conftest import FOREST_FILE, QUALITY_FILE
from fake_board import FakeBoard, Loopback, loaded_board
from model import forest as forest_module
from model.board import Config, process_event
from model.event import Event, event_to_frames
from model.frames import parse_frame
from model.records import Jet, Muon, Track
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


# file load rules

def edited_file(tmp_path, source, edit, features=None):
    document = json.loads(open(source).read())
    if features is None:
        document.pop("features", None)
    else:
        document["features"] = features
    edit(document)
    path = tmp_path / "edited.json"
    path.write_text(json.dumps(document))
    return str(path)


def set_split(tree, node, index, threshold):
    def edit(document):
        document["trees"][tree]["feature"][node - 1] = index
        document["trees"][tree]["threshold"][node - 1] = threshold
    return edit


# The refused word would send quality 11 to 15 right on a nine-feature build and never on an eight-feature one
EIGHT_FEATURE_FILES = [
    ("padded on feature 3", set_split(5, 8, 3, 255), True),
    ("padded on feature 8", set_split(2, 1, 8, 255), True),
    ("feature 15 at threshold 10", set_split(2, 1, 15, 10), True),
    ("feature 8 at threshold 10", set_split(2, 1, 8, 10), False),
]


@pytest.mark.parametrize("nf", [8, 9])
@pytest.mark.parametrize("name, edit, loads", EIGHT_FEATURE_FILES, ids=[entry[0] for entry in EIGHT_FEATURE_FILES])
def test_eight_feature_file_rules_on_both_builds(capsys, tmp_path, nf, name, edit, loads):
    board = FakeBoard(nf=nf)
    status, out, err = run(capsys, ["load-forest", edited_file(tmp_path, FOREST_FILE, edit)], board)
    print(f"{name} on NF {nf}: status {status}, {len(table_writes(board))} table writes")
    if loads:
        assert status == 0 and "8 features" in out and board.active_bank == 1
        assert len(table_writes(board)) == 992
    else:
        assert status == 2 and "splits on feature 8 at threshold 10" in err
        assert table_writes(board) == [] and board.active_bank == 0


@pytest.mark.parametrize("nf", [8, 9])
def test_loader_applies_the_rules_to_a_forest_object(nf, default_forest):
    model = forest_module.copy(default_forest)
    model.trees[2].feature[1], model.trees[2].threshold[1] = 8, 10
    board = FakeBoard(nf=nf)
    with pytest.raises(ForestError, match="splits on feature 8 at threshold 10, .* so no table was written"):
        load_forest(RegisterClient(Loopback(board)), model, log=lambda text: None)
    assert board.requests == []


def test_nine_feature_file_with_index_twelve_loads(capsys, tmp_path):
    # Index 12 reads 0 on the nine-feature build, the only one that takes the file
    board = FakeBoard(nf=9)
    status, _, _ = run(capsys, ["load-forest", edited_file(tmp_path, QUALITY_FILE, set_split(3, 4, 12, 10), 9)], board)
    assert status == 0 and board.tables[0x4400 + 0x20 * 3 + 4] == 0x0C0A


WRONG_SHAPES = [
    ("31 trees", lambda document: document["trees"].pop(), "32 trees, not 31"),
    ("14 thresholds", lambda document: document["trees"][6]["threshold"].pop(), "tree 6 needs 15 features"),
    ("17 leaves", lambda document: document["trees"][6]["leaf"].append(50), "tree 6 needs 16 leaves"),
]


@pytest.mark.parametrize("name, edit, message", WRONG_SHAPES, ids=[entry[0] for entry in WRONG_SHAPES])
def test_file_of_wrong_shape_writes_no_table_word(capsys, tmp_path, name, edit, message):
    board = FakeBoard(nf=9)
    status, _, err = run(capsys, ["load-forest", edited_file(tmp_path, FOREST_FILE, edit)], board)
    assert status == 2 and message in err
    assert writes(board) == []


@pytest.mark.parametrize("nf", [8, 9])
def test_index_of_nf_or_above_reads_back_as_written(nf, default_forest):
    model = forest_module.copy(default_forest)
    model.trees[0].feature[1], model.trees[0].threshold[1] = 15, 10
    board = FakeBoard(nf=nf)
    client = RegisterClient(Loopback(board))
    assert load_forest(client, model, log=lambda text: None) == 1
    assert client.read(0x4401) == 0x0F0A
    assert read_forest(client, 1).trees == model.trees


# spy comparison at the NF of BUILD

def split_forest():
    # Tree 0 sends quality 6 to 15 to leaf 24 (+100) and the rest to leaf 16 (-100)
    trees = [forest_module.Tree([0] * 16, [0] + [255] * 15, [0] * 16) for _ in range(32)]
    trees[0].feature[1], trees[0].threshold[1] = 8, 5
    trees[0].leaf = [-100] * 8 + [100] * 8
    return forest_module.Forest(trees, 9)


def split_records(forest, count=49):
    # Give every muon its own jet, so that the score never changes the rank order
    records = []
    for number in range(count):
        tag = (0x40 + number) & 0xFF
        qualities = [(5, 12)[(slot + number) % 2] for slot in range(8)]
        muons = [Muon(valid=1, pt=60 + 10 * slot, eta=0, phi=200 * slot + 100, charge=0, quality=quality)
                 for slot, quality in enumerate(qualities)]
        tracks = [Track(valid=1, pt=10, eta=3, phi=200 * slot + 101, d0=4, sigma=1) for slot in range(8)]
        jets = [Jet(valid=1, et=50, eta=0, phi=200 * slot + 102) for slot in range(8)]
        frames = event_to_frames(Event(tag=tag, tracks=tracks, muons=muons, jets=jets))
        result = process_event(frames, tag, Config(banks=[None, forest], active_bank=1, nf=9))
        records.append({"inputs": frames, "outputs": [parse_frame(frame).payload for frame in result.out_frames],
                        "bundle_tag": tag, "output_tag": tag, "mask": result.emptied_mask, "dense": int(result.dense)})
    assert {candidate.score for candidate in result.candidates} == {100, -100}
    return records


def test_spy_compare_takes_nf_from_build(capsys):
    forest = split_forest()
    records = split_records(forest)

    status, out, _ = run(capsys, ["spy-compare"], loaded_board(records[1:], forest, nf=9))
    assert status == 0 and "NF 9" in out and out.rstrip().endswith("result: PASS")

    # Forced to NF 8 the model scores every muon -100, which differs in score bits alone
    status, out, _ = run(capsys, ["spy-compare", "--nf", "8"], loaded_board(records[1:], forest, nf=9))
    assert status == 1 and out.rstrip().endswith("result: FAIL")
    named = re.findall(r"rank \d (\w+)\[?\d*\]?", out)
    print(f"fields with mismatches: {sorted(set(named))}")
    assert named and set(named) == {"score"}
