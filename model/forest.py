"""Boosted-tree forest: evaluation, register image and training."""

import json
import math
from dataclasses import dataclass, field

NUM_TREES = 32
DEPTH = 4
NUM_SPLITS = 15
NUM_LEAVES = 16
LEAF_MIN, LEAF_MAX = -2048, 2047
SCORE_MIN, SCORE_MAX = -512, 511
FOREST_BASE = 0x4000
BANK_STRIDE = 0x400
TREE_STRIDE = 0x20
PAD_THRESHOLD = 255
FEATURE_COUNTS = (8, 9)
QUALITY_FEATURE = 8
QUALITY_MAX = 15


@dataclass
class Tree:
    # feature and threshold are indexed by node 1..15, entry 0 is unused
    feature: list = field(default_factory=lambda: [0] * 16)
    threshold: list = field(default_factory=lambda: [0] * 16)
    leaf: list = field(default_factory=lambda: [0] * 16)


@dataclass
class Forest:
    trees: list = field(default_factory=lambda: [Tree() for _ in range(NUM_TREES)])
    features: int = 8


def tree_leaf(tree, features):
    node = 1
    for _ in range(DEPTH):
        index = tree.feature[node]
        value = features[index] if index < len(features) else 0
        node = 2 * node + (1 if value > tree.threshold[node] else 0)
    return tree.leaf[node - NUM_LEAVES]


def evaluate(forest, features):
    total = sum(tree_leaf(tree, features) for tree in forest.trees)
    return max(SCORE_MIN, min(SCORE_MAX, total))


def node_address(bank, tree, node):
    return FOREST_BASE + BANK_STRIDE * bank + TREE_STRIDE * tree + node


def to_register_words(forest, bank):
    # Leaves are written sign-extended to 32 bits, so a read returns the written word.
    words = []
    for index, tree in enumerate(forest.trees):
        for node in range(1, NUM_SPLITS + 1):
            words.append((node_address(bank, index, node), (tree.feature[node] << 8) | tree.threshold[node]))
        for leaf in range(NUM_LEAVES):
            words.append((node_address(bank, index, NUM_LEAVES + leaf), tree.leaf[leaf] & 0xFFFFFFFF))
    return words


def write_node(forest, tree, node, data):
    # Keep bits 11:0 of the word, as the table does, and sign-extend a leaf.
    target = forest.trees[tree]
    if 1 <= node <= NUM_SPLITS:
        target.feature[node] = (data >> 8) & 0xF
        target.threshold[node] = data & 0xFF
    elif node >= NUM_LEAVES:
        value = data & 0xFFF
        target.leaf[node - NUM_LEAVES] = value - 0x1000 if value & 0x800 else value


def check(forest):
    if len(forest.trees) != NUM_TREES:
        raise ValueError(f"a forest has {NUM_TREES} trees, not {len(forest.trees)}")
    for number, tree in enumerate(forest.trees):
        if len(tree.feature) != NUM_SPLITS + 1 or len(tree.threshold) != NUM_SPLITS + 1:
            raise ValueError(f"tree {number} needs {NUM_SPLITS} features and {NUM_SPLITS} thresholds")
        if len(tree.leaf) != NUM_LEAVES:
            raise ValueError(f"tree {number} needs {NUM_LEAVES} leaves")
        for node in range(1, NUM_SPLITS + 1):
            if not (0 <= tree.feature[node] <= 15 and 0 <= tree.threshold[node] <= 255):
                raise ValueError(f"tree {number} node {node}: split out of range")
        if not all(LEAF_MIN <= leaf <= LEAF_MAX for leaf in tree.leaf):
            raise ValueError(f"tree {number}: leaf out of the signed 12-bit range")


def check_features(forest):
    # Refuse an eight-feature forest with a quality split that can go right. Index 8 reads 0 on an
    # eight-feature scorer and the quality code on a nine-feature one, and the two agree only when
    # the threshold is 15 or above. Indices 9 to 15 read 0 on both builds.
    if forest.features not in FEATURE_COUNTS:
        raise ValueError(f"a forest file has 8 or 9 features, not {forest.features}")
    if forest.features > QUALITY_FEATURE:
        return
    for number, tree in enumerate(forest.trees):
        for node in range(1, NUM_SPLITS + 1):
            if tree.feature[node] == QUALITY_FEATURE and tree.threshold[node] < QUALITY_MAX:
                raise ValueError(f"tree {number} node {node} splits on feature 8 at threshold "
                                 f"{tree.threshold[node]}, which scores differently on the two builds "
                                 "of an eight-feature forest")


def check_trained(forest):
    # Hold the trainer to indices below its feature count
    for number, tree in enumerate(forest.trees):
        for node in range(1, NUM_SPLITS + 1):
            if tree.feature[node] >= forest.features:
                raise ValueError(f"tree {number} node {node} splits on feature {tree.feature[node]}, "
                                 f"but the forest has {forest.features} features")


def check_scorer(forest, nf):
    if forest.features > nf:
        raise ValueError(f"the forest needs {forest.features} features and the scorer has {nf}")


def parse(document):
    if not isinstance(document, dict) or not isinstance(document.get("trees"), list):
        raise ValueError("a forest file is an object with a trees list")
    features = document.get("features", 8)
    if isinstance(features, bool) or not isinstance(features, int):
        raise ValueError(f"a forest file has 8 or 9 features, not {features!r}")

    # check the types before building the trees
    trees = document["trees"]
    for number, entry in enumerate(trees):
        for name in ("feature", "threshold", "leaf"):
            values = entry.get(name) if isinstance(entry, dict) else None
            if not isinstance(values, list):
                raise ValueError(f"tree {number} has no {name} list")
            if not all(isinstance(value, int) and not isinstance(value, bool) for value in values):
                raise ValueError(f"tree {number} has a {name} entry that is not an integer")

    forest = Forest([Tree([0] + entry["feature"], [0] + entry["threshold"], list(entry["leaf"])) for entry in trees],
                    features)
    check(forest)
    check_features(forest)
    return forest


def save(forest, path, **info):
    check(forest)
    check_features(forest)
    check_trained(forest)
    # Write one line per tree to keep the file readable and its diffs small.
    trees = [json.dumps({"feature": tree.feature[1:], "threshold": tree.threshold[1:], "leaf": tree.leaf})
             for tree in forest.trees]
    with open(path, "w") as handle:
        handle.write("{\n")
        for key, value in {**info, "features": forest.features}.items():
            handle.write(f" {json.dumps(key)}: {json.dumps(value)},\n")
        handle.write(' "trees": [\n  ' + ",\n  ".join(trees) + "\n ]\n}\n")


def load(path):
    # Read a file without the features key as an eight-feature forest
    with open(path) as handle:
        return parse(json.load(handle))


def _walk(tree_model, sk_node, node, depth, out_feature, out_threshold, out_value):
    # Fill node `node` of the fixed-depth layout from node `sk_node` of a sklearn tree.
    left = tree_model.children_left[sk_node]
    if depth == DEPTH:
        out_value[node - NUM_LEAVES] = tree_model.value[sk_node][0][0]
        return
    if left == -1:
        # Pad a leaf above the last level with threshold 255, which always goes left.
        out_feature[node] = 0
        out_threshold[node] = PAD_THRESHOLD
        for child in (2 * node, 2 * node + 1):
            _walk(tree_model, sk_node, child, depth + 1, out_feature, out_threshold, out_value)
        return
    out_feature[node] = int(tree_model.feature[sk_node])
    out_threshold[node] = int(math.floor(tree_model.threshold[sk_node]))
    _walk(tree_model, left, 2 * node, depth + 1, out_feature, out_threshold, out_value)
    _walk(tree_model, tree_model.children_right[sk_node], 2 * node + 1, depth + 1,
          out_feature, out_threshold, out_value)


def expand_trees(classifier):
    # Return (features, thresholds, float leaf values) per tree, before scaling.
    expanded = []
    for estimator in classifier.estimators_[:, 0]:
        feature = [0] * 16
        threshold = [0] * 16
        value = [0.0] * 16
        _walk(estimator.tree_, 0, 1, 0, feature, threshold, value)
        expanded.append((feature, threshold, value))
    return expanded


def initial_score(classifier, x):
    staged = classifier.learning_rate * sum(estimator.predict(x[:1])[0] for estimator in classifier.estimators_[:, 0])
    return float(classifier.decision_function(x[:1])[0] - staged)


def quantize(classifier, x, scale):
    init = initial_score(classifier, x)
    rate = classifier.learning_rate
    trees = []
    for index, (feature, threshold, value) in enumerate(expand_trees(classifier)):
        offset = init if index == 0 else 0.0
        leaves = [max(LEAF_MIN, min(LEAF_MAX, math.floor(scale * (offset + rate * v) + 0.5))) for v in value]
        trees.append(Tree(feature, threshold, leaves))
    trees += [Tree() for _ in range(NUM_TREES - len(trees))]
    return Forest(trees, x.shape[1])


def choose_scale(classifier, x, quantile=0.995):
    # Map the 99.5 % quantile of |score| to the top of the 10-bit range.
    import numpy
    raw = numpy.abs(classifier.decision_function(x))
    return SCORE_MAX / float(numpy.quantile(raw, quantile))


def train(x, y, seed=1, n_estimators=NUM_TREES, max_depth=DEPTH, learning_rate=0.2):
    from sklearn.ensemble import GradientBoostingClassifier
    classifier = GradientBoostingClassifier(n_estimators=n_estimators, max_depth=max_depth,
                                            learning_rate=learning_rate, random_state=seed)
    classifier.fit(x, y)
    scale = choose_scale(classifier, x)
    return quantize(classifier, x, scale), classifier, scale


def copy(forest):
    return Forest([Tree(list(tree.feature), list(tree.threshold), list(tree.leaf)) for tree in forest.trees],
                  forest.features)
