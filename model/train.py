"""Forest training and tag efficiency."""

import argparse
import json
import os
import sys
import time
from multiprocessing import Pool

import numpy

from . import forest as forest_module
from .board import Config, score_slots
from .event import deal_tracks
from .events import generate_event

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRAIN_SEED = 1
TEST_SEED = 2
CHUNK_EVENTS = 200
TRAIN_CHUNKS = 80
TEST_CHUNKS = 40
MISTAG = 0.01
LOSS_LIMIT = 0.02
GAIN_ROUNDS = 200
GAIN_SEED = 3
# The generator gives every real muon a quality code of 6 or more, and fakes 0 to 9
LOWEST_REAL_QUALITY = 6


def sample_chunk(arguments):
    # Generate one chunk of events and return the features and labels of its valid muons.
    seed, chunk, kinds, nf = arguments
    rng = numpy.random.default_rng([seed, chunk])
    config = Config(nf=nf)
    rows, labels = [], []
    for number in range(CHUNK_EVENTS):
        event, truth = generate_event(rng, number % 256, kinds[number % len(kinds)])
        _, slot_features = score_slots(event.muons, deal_tracks(event.tracks), event.jets, config)
        for slot, values in enumerate(slot_features):
            if values is not None:
                rows.append(values)
                labels.append(truth[slot])
    return rows, labels


def sample(pool, seed, chunks, kinds, nf):
    rows, labels = [], []
    for chunk_rows, chunk_labels in pool.map(sample_chunk, [(seed, chunk, kinds, nf) for chunk in range(chunks)]):
        rows += chunk_rows
        labels += chunk_labels
    return numpy.array(rows, dtype=numpy.int64), numpy.array(labels, dtype=numpy.int64)


def score_rows(arguments):
    path, rows = arguments
    trained = forest_module.load(path)
    return [forest_module.evaluate(trained, list(row)) for row in rows]


def quantized_scores(pool, path, rows):
    parts = numpy.array_split(rows, 30)
    scores = pool.map(score_rows, [(path, part.tolist()) for part in parts])
    return numpy.array([score for part in scores for score in part])


def working_point(b_scores, light_scores, integer):
    # Place the cut so that at most 1 % of light-jet muons score above it.
    if integer:
        cut = int(numpy.quantile(light_scores, 1.0 - MISTAG, method="lower"))
        while numpy.mean(light_scores > cut) > MISTAG:
            cut += 1
    else:
        cut = float(numpy.quantile(light_scores, 1.0 - MISTAG, method="higher"))
    return {"cut": cut, "mistag": float(numpy.mean(light_scores > cut)),
            "efficiency": float(numpy.mean(b_scores > cut))}


def train_one(pool, name, depth, features, x_train, y_train, test, out_folder):
    started = time.time()
    x_train = x_train[:, :features]
    quantized, classifier, scale = forest_module.train(x_train, y_train, seed=TRAIN_SEED, max_depth=depth)
    path = os.path.join(out_folder, f"{name}.json")
    forest_module.save(quantized, path, name=name, scale=scale, depth=depth, seed=TRAIN_SEED)
    print(f"{name}: trained depth {depth} on {features} features in {time.time() - started:.1f} s, "
          f"leaf scale {scale:.3f}")

    figures = {"depth": depth, "features": features, "leaf_scale": scale,
               "max_abs_leaf": max(abs(leaf) for tree in quantized.trees for leaf in tree.leaf)}
    x_b, x_light = (rows[:, :features] for rows in test)
    scores = {"float": (classifier.decision_function(x_b), classifier.decision_function(x_light)),
              "quantized": (quantized_scores(pool, path, x_b), quantized_scores(pool, path, x_light))}
    figures["float"] = working_point(*scores["float"], False)
    figures["quantized"] = working_point(*scores["quantized"], True)
    b_scores, light_scores = scores["quantized"]
    figures["saturated_fraction"] = float(numpy.mean(numpy.abs(numpy.concatenate([b_scores, light_scores])) >= 511))
    figures["loss"] = figures["float"]["efficiency"] - figures["quantized"]["efficiency"]
    print(f"{name}: efficiency float {figures['float']['efficiency']:.4f}, "
          f"quantized {figures['quantized']['efficiency']:.4f}, loss {figures['loss']:.4f} "
          f"(limit {LOSS_LIMIT}), quantized cut {figures['quantized']['cut']}")
    return path, figures, scores


def gain_spread(without, with_quality, rounds=GAIN_ROUNDS):
    # Resample the test muons with replacement and return the standard deviation of the
    # efficiency gain for each kind of score. Both forests see the same resampled muons.
    rng = numpy.random.default_rng(GAIN_SEED)
    count_b, count_light = len(without["float"][0]), len(without["float"][1])
    gains = {"float": [], "quantized": []}
    for _ in range(rounds):
        pick_b = rng.integers(0, count_b, count_b)
        pick_light = rng.integers(0, count_light, count_light)
        for kind in gains:
            integer = kind == "quantized"
            efficiencies = [working_point(scores[kind][0][pick_b], scores[kind][1][pick_light], integer)["efficiency"]
                            for scores in (without, with_quality)]
            gains[kind].append(efficiencies[1] - efficiencies[0])
    return {kind: float(numpy.std(values)) for kind, values in gains.items()}


def parse_options(argv):
    parser = argparse.ArgumentParser(prog="python3 -m model.train")
    parser.add_argument("--features", type=int, choices=forest_module.FEATURE_COUNTS, default=8,
                        help="9 also trains a board forest on the muon quality code")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1), help="worker processes")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "forest"), help="folder for the trained forests")
    return parser.parse_args(argv)


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    options = parse_options(argv)
    os.makedirs(options.out, exist_ok=True)
    started = time.time()

    # Train the eight-feature forests in every run, so that their files and figures stay comparable
    plan = [("forest_default", 4, 8), ("forest_shallow", 3, 8)]
    if options.features == 9:
        plan.append(("forest_quality", 4, 9))

    # generate the samples
    with Pool(options.jobs) as pool:
        nf = options.features
        x_train, y_train = sample(pool, TRAIN_SEED, TRAIN_CHUNKS, ("b", "light", "mixed"), nf)
        x_b, y_b = sample(pool, TEST_SEED, TEST_CHUNKS, ("b",), nf)
        x_light, y_light = sample(pool, TEST_SEED + 100, TEST_CHUNKS, ("light",), nf)
        if y_b.min() != 1 or y_light.max() != 0:
            raise SystemExit("test samples are not pure")
        print(f"samples: train {len(y_train)} muons ({int(y_train.sum())} from b), "
              f"test {len(y_b)} b muons and {len(y_light)} light-jet muons, {nf} features, "
              f"{time.time() - started:.1f} s")

        # train and score every forest of the plan
        figures = {"command": " ".join(["python3 -m model.train"] + argv), "train_seed": TRAIN_SEED,
                   "test_seeds": [TEST_SEED, TEST_SEED + 100], "mistag_target": MISTAG,
                   "train_muons": int(len(y_train)), "train_b_muons": int(y_train.sum()),
                   "test_b_muons": int(len(y_b)), "test_light_muons": int(len(y_light)), "forests": {}}
        paths, scores = {}, {}
        for name, depth, features in plan:
            paths[name], figures["forests"][name], scores[name] = train_one(
                pool, name, depth, features, x_train, y_train, (x_b, x_light), options.out)

    # compare the board forests with and without the quality code
    if "forest_quality" in figures["forests"]:
        without, with_quality = figures["forests"]["forest_default"], figures["forests"]["forest_quality"]
        spread = gain_spread(scores["forest_default"], scores["forest_quality"])
        figures["quality_gain"] = {kind: {"efficiency": with_quality[kind]["efficiency"] - without[kind]["efficiency"],
                                          "spread": spread[kind]}
                                   for kind in ("float", "quantized")}
        for kind, gain in figures["quality_gain"].items():
            print(f"quality gain at {MISTAG:.0%} mistag, {kind}: {gain['efficiency']:+.4f} "
                  f"(standard deviation {gain['spread']:.4f} over {GAIN_ROUNDS} resamples)")

        # count the light-jet muons above the quantized cut that can only be fakes
        low_quality = x_light[:, 8] < LOWEST_REAL_QUALITY
        figures["light_above_cut_low_quality"] = {}
        for name in ("forest_default", "forest_quality"):
            above = scores[name]["quantized"][1] > figures["forests"][name]["quantized"]["cut"]
            figures["light_above_cut_low_quality"][name] = {"above_cut": int(above.sum()),
                                                            "low_quality": int((above & low_quality).sum())}
            counts = figures["light_above_cut_low_quality"][name]
            print(f"{name}: {counts['above_cut']} light-jet muons above the quantized cut, "
                  f"{counts['low_quality']} of them with quality below {LOWEST_REAL_QUALITY}")

    # publish figures and the testbench copies
    figures["seconds"] = round(time.time() - started, 1)
    with open(os.path.join(ROOT, "runs", "forest", "figures.json"), "w") as handle:
        json.dump(figures, handle, indent=1)
        handle.write("\n")
    failed = [name for name, entry in figures["forests"].items() if entry["loss"] > LOSS_LIMIT]
    if failed:
        raise SystemExit(f"quantization loss above {LOSS_LIMIT}: {', '.join(failed)}, testbench forests not updated")
    for name, path in paths.items():
        with open(path) as handle:
            info = {key: value for key, value in json.load(handle).items() if key not in ("trees", "features")}
        forest_module.save(forest_module.load(path), os.path.join(ROOT, "tests", "cases", f"{name}.json"), **info)
    print(f"done in {figures['seconds']} s")


if __name__ == "__main__":
    main()
