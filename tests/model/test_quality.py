# Quality feature and nine-feature forest tests

import json
import os

import numpy
import pytest

from model import board, event, forest, records, vectors
from model.events import generate_event

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
EIGHT_FEATURE_FILES = ("forest_default.json", "forest_shallow.json")
QUALITY_FILE = os.path.join(CASES, "forest_quality.json")
TAG = 0x5A


def flat_tree():
    return forest.Tree(feature=[0] * 16, threshold=[0] + [255] * 15, leaf=[0] * 16)


def quality_forest(threshold, index=8):
    # Every split of tree 0 reads one feature, so the leaf is 115 when it goes right and 100 when left.
    trees = [flat_tree() for _ in range(32)]
    trees[0] = forest.Tree(feature=[0] + [index] * 15, threshold=[0] + [threshold] * 15,
                           leaf=[100 + k for k in range(16)])
    return forest.Forest(trees=trees, features=9)


def expected_right(quality, threshold):
    return quality > threshold


def quality_event(qualities):
    muons = [records.Muon(valid=1, pt=40 + 10 * slot, eta=0, phi=200 * slot + 100, charge=0, quality=quality)
             for slot, quality in enumerate(qualities)]
    tracks = [records.Track(valid=1, pt=10, eta=3, phi=200 * slot + 101, d0=4, sigma=1) for slot in range(8)]
    jets = [records.Jet(valid=1, et=50, eta=0, phi=200 * slot + 102) for slot in range(8)]
    return event.event_to_frames(event.Event(tag=TAG, tracks=tracks, muons=muons, jets=jets))


def loaded_config(model, nf):
    config = board.Config(nf=nf)
    for address, data in forest.to_register_words(model, 1):
        assert not config.write(address, data)
    assert not config.write(board.FOREST_SELECT, 1)
    return config


def split_forest(word, features=9):
    # Send tree 0 right at its root to leaf 24 (+100) and left to leaf 16 (-100). Every other split is padding.
    padding = [0] + [forest.PAD_THRESHOLD] * 15
    trees = [forest.Tree(feature=[0] * 16, threshold=list(padding), leaf=[0] * 16) for _ in range(32)]
    trees[0].leaf = [-100] * 8 + [100] * 8
    trees[0].feature[1], trees[0].threshold[1] = word >> 8, word & 0xFF
    return forest.Forest(trees=trees, features=features)


def single_muon_scores(config, qualities, pt=200):
    # Score one muon per event, alone with its track and jet
    scores = []
    for quality in qualities:
        muon = records.Muon(valid=1, pt=pt, eta=0, phi=300, charge=0, quality=quality)
        frames = event.event_to_frames(event.Event(
            tag=TAG, tracks=[records.Track(valid=1, pt=10, eta=3, phi=301, d0=4, sigma=1)],
            muons=[muon], jets=[records.Jet(valid=1, et=50, eta=0, phi=302)]))
        result = board.process_event(frames, TAG, config)
        scores.append(result.candidates[0].score)
    return scores


@pytest.mark.parametrize("threshold", range(256))
def test_quality_split_every_threshold(threshold):
    model = quality_forest(threshold)
    for quality in range(16):
        score = forest.evaluate(model, [0] * 8 + [quality])
        assert score == (115 if expected_right(quality, threshold) else 100), (quality, threshold)
    if threshold >= 15:
        assert all(forest.evaluate(model, [255] * 8 + [quality]) == 100 for quality in range(16))


@pytest.mark.parametrize("quality, threshold, right", [(3, 0x20, False), (15, 0x10, False), (15, 14, True),
                                                     (1, 0, True), (0, 0, False), (15, 0xF0, False)])
def test_quality_threshold_is_never_truncated(quality, threshold, right):
    config = loaded_config(split_forest(0x0800 | threshold), nf=9)
    assert single_muon_scores(config, [quality]) == [100 if right else -100]


@pytest.mark.parametrize("nf", [8, 9])
@pytest.mark.parametrize("word", [0x080A, 0x0F0A])
def test_index_of_nf_or_above_reads_back_as_written(nf, word):
    config = loaded_config(split_forest(word), nf)
    assert forest.to_register_words(config.banks[1], 1)[0] == (0x4400 + 1, word)

    # Feature 0 is 100 at pt 200, so a stored index read as 0 would go right
    scores = single_muon_scores(config, range(16))
    if word >> 8 < nf:
        assert scores == [-100] * 11 + [100] * 5
    else:
        assert scores == [-100] * 16
    assert single_muon_scores(loaded_config(split_forest(0x000A), nf), [0]) == [100]


@pytest.mark.parametrize("threshold", [0, 1, 5, 9, 14, 15, 16, 17, 100, 128, 254, 255])
def test_quality_split_through_registers_and_frames(threshold):
    # Load the split through the register image and score muons carrying each quality code
    config = loaded_config(quality_forest(threshold), nf=9)
    for qualities in (range(8), range(8, 16)):
        result = board.process_event(quality_event(list(qualities)), TAG, config)
        scores = {candidate.quality: candidate.score for candidate in result.candidates if candidate.valid}
        assert sorted(scores) == list(qualities)
        for quality, score in scores.items():
            assert score == (115 if expected_right(quality, threshold) else 100), (quality, threshold)


def test_quality_split_reads_zero_with_eight_features():
    config = loaded_config(quality_forest(0), nf=8)
    result = board.process_event(quality_event(list(range(8, 16))), TAG, config)
    assert {candidate.score for candidate in result.candidates} == {100}


@pytest.mark.parametrize("nf", [8, 9])
@pytest.mark.parametrize("index", range(16))
def test_feature_index_at_or_above_nf_reads_zero(nf, index):
    model = quality_forest(0, index=index)
    values = [255] * 8 + [15]
    assert forest.evaluate(model, values[:nf]) == (115 if index < nf else 100)


def test_quality_is_feature_eight_only_with_nine_features():
    muon = records.Muon(valid=1, pt=80, eta=-40, phi=600, charge=1, quality=13)
    eight = board.score_slots([muon] + [records.Muon()] * 7, [records.Track()] * 96, [records.Jet()] * 12,
                              board.Config(nf=8))[1][0]
    nine = board.score_slots([muon] + [records.Muon()] * 7, [records.Track()] * 96, [records.Jet()] * 12,
                             board.Config(nf=9))[1][0]
    assert len(eight) == 8 and nine == eight + [13]


# eight-feature forests

@pytest.mark.parametrize("name", EIGHT_FEATURE_FILES)
def test_committed_eight_feature_forests(name):
    model = forest.load(os.path.join(CASES, name))
    assert model.features == 8
    assert max(tree.feature[node] for tree in model.trees for node in range(1, 16)) < 8


@pytest.mark.parametrize("name", EIGHT_FEATURE_FILES)
def test_file_without_features_key_loads_as_eight(name, tmp_path):
    with open(os.path.join(CASES, name)) as handle:
        document = json.load(handle)
    del document["features"]
    older = tmp_path / name
    older.write_text(json.dumps(document))
    assert forest.load(str(older)) == forest.load(os.path.join(CASES, name))


@pytest.mark.parametrize("name", EIGHT_FEATURE_FILES)
def test_eight_feature_forest_scores_alike_on_both_scorers(name):
    model = forest.load(os.path.join(CASES, name))
    rng = numpy.random.default_rng(21)
    eight = loaded_config(model, nf=8)
    nine = loaded_config(model, nf=9)
    seen = set()
    for number in range(40):
        frames = event.event_to_frames(generate_event(rng, number, "mixed")[0])
        result8 = board.process_event(frames, number, eight)
        result9 = board.process_event(frames, number, nine)
        assert result8.out_frames == result9.out_frames
        assert all(row9 is None or row9[:8] == row8 for row8, row9 in zip(result8.features, result9.features))
        seen |= {row[8] for row in result9.features if row is not None}
    assert len(seen) > 8


# nine-feature forest files

def test_quality_forest_file_round_trip(tmp_path):
    model = forest.load(QUALITY_FILE)
    assert model.features == 9
    assert any(tree.feature[node] == 8 for tree in model.trees for node in range(1, 16))

    # save and load again
    path = tmp_path / "copy.json"
    forest.save(model, str(path), name="copy")
    assert json.loads(path.read_text())["features"] == 9
    assert forest.load(str(path)) == model

    # rebuild it from its register words
    rebuilt = forest.Forest(features=9)
    for address, data in forest.to_register_words(model, 0):
        offset = address - forest.FOREST_BASE
        forest.write_node(rebuilt, offset // forest.TREE_STRIDE, offset % forest.TREE_STRIDE, data)
    assert rebuilt == model


def test_quality_forest_needs_nine_feature_scorer():
    model = forest.load(QUALITY_FILE)
    with pytest.raises(ValueError, match="needs 9 features and the scorer has 8"):
        forest.check_scorer(model, 8)
    forest.check_scorer(model, 9)
    forest.check_scorer(forest.load(os.path.join(CASES, "forest_default.json")), 9)


@pytest.mark.parametrize("features, index", [(8, 8), (8, 15), (9, 9), (9, 15)])
def test_trainer_never_writes_index_beyond_its_features(features, index, tmp_path):
    source = QUALITY_FILE if features == 9 else os.path.join(CASES, "forest_default.json")
    model = forest.copy(forest.load(source))
    model.trees[4].feature[6], model.trees[4].threshold[6] = index, 255
    with pytest.raises(ValueError, match=f"tree 4 node 6 splits on feature {index}"):
        forest.save(model, str(tmp_path / "bad.json"))


def edited_file(tmp_path, features, tree, node, index, threshold):
    source = QUALITY_FILE if features == 9 else os.path.join(CASES, "forest_default.json")
    document = json.loads(open(source).read())
    document.pop("features")
    if features == 9:
        document["features"] = 9
    document["trees"][tree]["feature"][node - 1] = index
    document["trees"][tree]["threshold"][node - 1] = threshold
    path = tmp_path / "edited.json"
    path.write_text(json.dumps(document))
    return str(path)


# Eight-feature files are refused only for a quality split that can go right on a nine-feature scorer.
# A nine-feature file loads only on a nine-feature scorer, where indices 9 to 15 read 0.
LOAD_RULES = [
    (8, 5, 8, 3, 255, True),
    (8, 2, 1, 8, 255, True),
    (8, 2, 1, 8, 15, True),
    (8, 2, 1, 8, 10, False),
    (8, 2, 1, 8, 14, False),
    (8, 2, 1, 8, 0, False),
    (8, 2, 1, 9, 10, True),
    (8, 2, 1, 15, 0, True),
    (9, 2, 1, 12, 10, True),
    (9, 2, 1, 8, 0, True),
]


# Every split of every tree is held to the rule, the last ones of the table included
@pytest.mark.parametrize("node", range(1, 16))
@pytest.mark.parametrize("tree", (0, 31))
def test_quality_split_refused_at_every_node(tree, node, tmp_path):
    with pytest.raises(ValueError, match=f"tree {tree} node {node} splits on feature 8 at threshold 14"):
        forest.load(edited_file(tmp_path, 8, tree, node, 8, 14))


@pytest.mark.parametrize("features, tree, node, index, threshold, loads", LOAD_RULES)
def test_load_rules_of_feature_index(features, tree, node, index, threshold, loads, tmp_path):
    path = edited_file(tmp_path, features, tree, node, index, threshold)
    if loads:
        model = forest.load(path)
        assert (model.trees[tree].feature[node], model.trees[tree].threshold[node]) == (index, threshold)
    else:
        with pytest.raises(ValueError, match=f"tree {tree} node {node} splits on feature 8 at threshold"):
            forest.load(path)


def test_padded_quality_splits_score_alike_on_both_scorers(tmp_path):
    # Move every padded split of the default forest to index 8, and add a quality split at threshold 15
    document = json.loads(open(os.path.join(CASES, "forest_default.json")).read())
    moved = 0
    for tree in document["trees"]:
        for node, threshold in enumerate(tree["threshold"]):
            if threshold == 255:
                tree["feature"][node] = 8
                moved += 1
    document["trees"][31]["feature"][0], document["trees"][31]["threshold"][0] = 8, 15
    path = tmp_path / "padded.json"
    path.write_text(json.dumps(document))
    model = forest.load(str(path))
    print(f"moved {moved} padded splits to index 8")
    assert moved > 0 and model.features == 8

    # score random events on both builds
    eight, nine = loaded_config(model, nf=8), loaded_config(model, nf=9)
    rng = numpy.random.default_rng(33)
    qualities = set()
    for number in range(40):
        frames = event.event_to_frames(generate_event(rng, number, "mixed")[0])
        result8, result9 = board.process_event(frames, number, eight), board.process_event(frames, number, nine)
        assert result8.out_frames == result9.out_frames
        qualities |= {row[8] for row in result9.features if row is not None}
    assert 15 in qualities


STRUCTURE_FAULTS = [
    ("31 trees", lambda document: document["trees"].pop(), "32 trees, not 31"),
    ("33 trees", lambda document: document["trees"].append(document["trees"][0]), "32 trees, not 33"),
    ("14 thresholds", lambda document: document["trees"][7]["threshold"].pop(), "tree 7 needs 15 features and 15 thresholds"),
    ("16 features", lambda document: document["trees"][7]["feature"].append(0), "tree 7 needs 15 features and 15 thresholds"),
    ("15 leaves", lambda document: document["trees"][7]["leaf"].pop(), "tree 7 needs 16 leaves"),
    ("17 leaves", lambda document: document["trees"][7]["leaf"].append(0), "tree 7 needs 16 leaves"),
    ("no leaf list", lambda document: document["trees"][7].pop("leaf"), "tree 7 has no leaf list"),
    ("text threshold", lambda document: document["trees"][7]["threshold"].__setitem__(3, "9"), "not an integer"),
    ("fractional leaf", lambda document: document["trees"][7]["leaf"].__setitem__(3, 2.5), "not an integer"),
    ("no trees", lambda document: document.pop("trees"), "trees list"),
]


@pytest.mark.parametrize("name, fault, message", STRUCTURE_FAULTS, ids=[fault[0] for fault in STRUCTURE_FAULTS])
def test_forest_file_of_wrong_shape_is_refused(name, fault, message, tmp_path):
    document = json.loads(open(os.path.join(CASES, "forest_default.json")).read())
    fault(document)
    path = tmp_path / "bad.json"
    path.write_text(json.dumps(document))
    with pytest.raises(ValueError, match=message):
        forest.load(str(path))


@pytest.mark.parametrize("features", [0, 7, 10, 16, "9"])
def test_feature_count_other_than_eight_or_nine_is_refused(features, tmp_path):
    document = json.loads(open(os.path.join(CASES, "forest_default.json")).read())
    document["features"] = features
    (tmp_path / "bad.json").write_text(json.dumps(document))
    with pytest.raises(ValueError, match="8 or 9 features"):
        forest.load(str(tmp_path / "bad.json"))


def test_vectors_refuse_quality_forest_for_eight_feature_testbench():
    case = vectors.Case(events=1, forests=["default", QUALITY_FILE])
    with pytest.raises(vectors.CaseError, match="needs 9 features and the scorer has 8"):
        vectors.initial_setup(case)
    vectors.initial_setup(vectors.Case(events=1, forests=["default", "tests/cases/forest_shallow.json"]))


def test_training_on_nine_features_splits_on_quality():
    # Label muons by quality alone, so the trained forest must split on feature 8
    rng = numpy.random.default_rng(5)
    x = rng.integers(0, 256, size=(600, 9))
    x[:, 8] = rng.integers(0, 16, size=600)
    y = (x[:, 8] > 9).astype(int)
    model, _, _ = forest.train(x, y, n_estimators=4, max_depth=2)
    assert model.features == 9
    assert model.trees[0].feature[1] == 8 and model.trees[0].threshold[1] == 9
    scores = [forest.evaluate(model, list(row)) for row in x]
    assert all((score > 0) == bool(label) for score, label in zip(scores, y))
