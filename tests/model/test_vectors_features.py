# Vector writer at eight and nine features

import dataclasses
import os

import numpy
import pytest

from model import forest, vectors
from model.board import process_event

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
QUALITY_CASE = os.path.join(CASES, "quality.txt")
QUALITY_FILE = os.path.join(CASES, "forest_quality.json")
PADDED_FILE = os.path.join(CASES, "forest_padded.json")
SHALLOW_FILE = os.path.join(CASES, "forest_shallow.json")


def write_case(tmp_path, text, name="case.txt"):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def read_outputs(folder):
    return {name: open(os.path.join(folder, name)).read() for name in vectors.OUTPUTS}


def case_features(case, bank):
    # Features of the valid muons in the events that only the given bank scores
    _, config = vectors.initial_setup(case)
    states = vectors.config_states(case, config)
    rng = numpy.random.default_rng(case.seed)
    rows = []
    for number in range(case.events):
        frames = vectors.event_frames(case, rng, number, config)
        configs = vectors.possible_configs(states, number, case.settle)
        if number < case.warmup or [state.active_bank for state in configs] != [bank]:
            continue
        result = process_event(frames, number % 256, configs[0])
        rows += [values for values in result.features if values is not None]
    return rows


def quality_splits(rows, scorer):
    # Follow each candidate down every tree and count the quality splits it reaches
    right = left = 0
    for values in rows:
        for tree in scorer.trees:
            node = 1
            for _ in range(forest.DEPTH):
                goes_right = values[tree.feature[node]] > tree.threshold[node]
                if tree.feature[node] == forest.QUALITY_FEATURE:
                    right += goes_right
                    left += not goes_right
                node = 2 * node + goes_right
    return right, left


# case line

def test_features_line_sets_the_scorer(tmp_path):
    case = vectors.parse_case(write_case(tmp_path, "events 2\nfeatures 9\n"))
    assert case.features == 9
    assert vectors.initial_setup(case)[1].nf == 9
    case = vectors.parse_case(write_case(tmp_path, "events 2\n"))
    assert case.features == 8
    assert vectors.initial_setup(case)[1].nf == 8


@pytest.mark.parametrize("line", ["features 10", "features 7", "features", "features 9 9", "features nine"])
def test_features_line_refused(tmp_path, line):
    with pytest.raises(vectors.CaseError, match="features is 8 or 9"):
        vectors.parse_case(write_case(tmp_path, f"events 2\n{line}\n"))


# forest refusal follows the case's count

def test_nine_feature_forest_refused_only_at_eight(tmp_path):
    text = f"events 2\nforest default\nforest {QUALITY_FILE}\n"
    eight = vectors.parse_case(write_case(tmp_path, text))
    with pytest.raises(vectors.CaseError, match="needs 9 features and the scorer has 8"):
        vectors.initial_setup(eight)
    nine = vectors.parse_case(write_case(tmp_path, "features 9\n" + text))
    writes, config = vectors.initial_setup(nine)
    assert config.banks[0].trees == forest.load(QUALITY_FILE).trees and config.active_bank == 1
    assert len(writes) == 2 + 2 * 992 + 1


def test_refusal_leaves_no_vectors(tmp_path):
    out = tmp_path / "out"
    path = write_case(tmp_path, f"events 2\nforest {QUALITY_FILE}\n")
    assert vectors.main(["--case", path, "--out", str(out)]) == 1
    assert not any((out / name).exists() for name in vectors.OUTPUTS)


# the feature count travels with the vectors

@pytest.mark.parametrize("count", [8, 9])
def test_control_file_states_the_feature_count(tmp_path, count):
    path = write_case(tmp_path, f"features {count}\nevents 6\nat 5 select 0\n")
    assert vectors.main(["--case", path, "--out", str(tmp_path / "out")]) == 0
    lines = (tmp_path / "out" / "control.txt").read_text().splitlines()
    assert lines == [f"features {count}", "at 5 select 0"]


# eight-feature vectors do not depend on the build

def test_smoke_case_alike_at_both_counts(tmp_path):
    folders = []
    for name in ("smoke", "smoke_nf9"):
        folder = tmp_path / name
        assert vectors.main(["--case", os.path.join(CASES, f"{name}.txt"), "--out", str(folder)]) == 0
        folders.append(read_outputs(folder))
    eight, nine = folders
    assert eight["control.txt"].startswith("features 8\n") and nine["control.txt"].startswith("features 9\n")
    eight["control.txt"] = eight["control.txt"].split("\n", 1)[1]
    nine["control.txt"] = nine["control.txt"].split("\n", 1)[1]
    assert eight == nine


# the padded file is the shallow forest with its padding on index 8

def test_padded_file_scores_as_the_shallow_forest():
    padded, shallow = forest.load(PADDED_FILE), forest.load(SHALLOW_FILE)
    assert padded.features == 8
    moved = 0
    for padded_tree, shallow_tree in zip(padded.trees, shallow.trees):
        assert padded_tree.threshold == shallow_tree.threshold and padded_tree.leaf == shallow_tree.leaf
        for node in range(1, forest.NUM_SPLITS + 1):
            if padded_tree.feature[node] != shallow_tree.feature[node]:
                assert padded_tree.feature[node] == forest.QUALITY_FEATURE
                assert padded_tree.threshold[node] == forest.PAD_THRESHOLD
                moved += 1
    assert moved == 256
    rows = case_features(vectors.parse_case(QUALITY_CASE), 1)
    assert {values[forest.QUALITY_FEATURE] for values in rows} == set(range(16))
    for values in rows:
        assert forest.evaluate(padded, values) == forest.evaluate(shallow, values)


# the quality case

def test_quality_case_switches_to_the_nine_feature_bank():
    case = vectors.parse_case(QUALITY_CASE)
    assert case.features == 9
    _, config = vectors.initial_setup(case)
    assert config.banks[0].trees == forest.load(QUALITY_FILE).trees
    assert config.banks[1].trees == forest.load(PADDED_FILE).trees
    selects = [(directive.event, directive.args["bank"]) for directive in case.directives
               if directive.name == "select"]
    assert selects[0][1] == 0 and selects[0][0] > case.warmup + case.settle
    assert selects[-1][1] == 1 and selects[-1][0] + case.settle < case.events


def test_quality_case_sends_quality_splits_both_ways():
    case = vectors.parse_case(QUALITY_CASE)
    quality_forest = forest.load(QUALITY_FILE)
    rows = case_features(case, 0)
    qualities = {values[forest.QUALITY_FEATURE] for values in rows}
    assert qualities == set(range(16))

    right, left = quality_splits(rows, quality_forest)
    assert right >= 1000 and left >= 1000

    # the quality forest scores differently once the quality code reads 0
    changed = sum(forest.evaluate(quality_forest, values) != forest.evaluate(quality_forest, values[:8])
                  for values in rows)
    assert changed >= len(rows) // 2


def test_quality_case_checks_events_of_both_forests():
    case = vectors.parse_case(QUALITY_CASE)
    assert len(case_features(case, 0)) >= 300 and len(case_features(case, 1)) >= 100


# the CI and release cases at NF 9, the quality forest in bank 1 and, where
# the eight-feature case loads a second forest, the padded forest in bank 0

COPIES = ["errors_nf9", "resets_nf9", "domain_resets_nf9", "control_udp_nf9", "reset_probes_nf9", "mgmt_reset_nf9",
          "dense_nf9", "clockloss_nf9", "clockloss_skew_nf9", "steer_timeout_nf9", "spy_stuck_nf9", "spy_late_nf9",
          "clockloss_full_nf9", "skew_window_nf9", "tag_errors_nf9", "bx_gap1_nf9", "bx_gap8_nf9"]

# Quality splits are counted over the first events only, because the restart
# cases run to 17,500 events
COUNTED_EVENTS = 600


@pytest.mark.parametrize("name", COPIES)
def test_nine_feature_case_scores_with_the_quality_forest(name):
    case = vectors.parse_case(os.path.join(CASES, f"{name}.txt"))
    eight = vectors.parse_case(os.path.join(CASES, f"{name.removesuffix('_nf9')}.txt"))
    assert case.features == 9 and case.forests[0] == os.path.relpath(QUALITY_FILE, ROOT)
    if len(eight.forests) == 2:
        assert case.forests[1] == os.path.relpath(PADDED_FILE, ROOT)
    assert dataclasses.replace(case, features=8, forests=eight.forests) == eight

    # codes on both sides of every quality threshold reach the scorer, and its splits go both ways
    quality_forest = forest.load(QUALITY_FILE)
    rows = case_features(dataclasses.replace(case, events=min(case.events, COUNTED_EVENTS)), 1)
    codes = {values[forest.QUALITY_FEATURE] for values in rows}
    thresholds = {tree.threshold[node] for tree in quality_forest.trees for node in range(1, forest.NUM_SPLITS + 1)
                  if tree.feature[node] == forest.QUALITY_FEATURE}
    assert thresholds and all(min(codes) <= threshold < max(codes) for threshold in thresholds)
    right, left = quality_splits(rows, quality_forest)
    assert right >= 100 and left >= 100
    print(f"{name}: {len(rows)} muons, {len(codes)} codes, thresholds {sorted(thresholds)}, "
          f"quality splits {right} right and {left} left")
