#!/usr/bin/env python3
"""Unit testbench vectors."""

import argparse
import os
import sys
from dataclasses import replace

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import forest as forest_module  # noqa: E402
from model.board import Config, lane_flags, score_slots  # noqa: E402
from model.event import NUM_JETS, NUM_MUONS, NUM_TRACKS, Event, event_to_frames, frames_to_objects  # noqa: E402
from model.events import DIRECTED, directed_event, generate_event  # noqa: E402
from model.frames import build_frame, frame_to_hex, parse_frame  # noqa: E402
from model.event_file import EventFileError, load as load_event_file  # noqa: E402
from model.matcher import match_track, scan_cut, sector_info  # noqa: E402
from model.ranking import rank  # noqa: E402
from model.records import Candidate, Jet, Muon, Track, pack_candidate, pack_jet, pack_muon, pack_payload  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
DENSE_EVENTS = os.path.join(CASES, "dense_scan.events")
MUON_LANES = 0xF << 24

# η of random tracks up to 1.7, as the event generator places pile-up
ETA_RANGE = 554


class VectorError(Exception):
    pass


def list_word(track):
    # Pack valid, eta, phi, d0 and sigma as the 36-bit list word
    return ((track.valid << 35) | ((track.eta & 0x7FF) << 24) | (track.phi << 13)
            | ((track.d0 & 0x1FF) << 4) | track.sigma)


def rng_choice(rng, values):
    return values[int(rng.integers(0, len(values)))]


# Matcher events

def pileup_track(rng):
    return Track(1, int(rng.integers(1, 20)), int(rng.integers(-ETA_RANGE, ETA_RANGE + 1)),
                 int(rng.integers(0, 2048)), int(rng.integers(-256, 256)), int(rng.integers(0, 16)))


def near_track(rng, eta, phi, spread):
    return Track(1, int(rng.integers(1, 60)), max(-1024, min(1023, eta + int(rng.integers(-spread, spread + 1)))),
                 (phi + int(rng.integers(-spread, spread + 1))) % 2048, int(rng.integers(-256, 256)),
                 int(rng.integers(0, 16)))


def random_muon(rng, eta=None, phi=None):
    eta = int(rng.integers(-ETA_RANGE, ETA_RANGE + 1)) if eta is None else max(-1024, min(1023, eta))
    phi = int(rng.integers(0, 2048)) if phi is None else phi % 2048
    return Muon(1, int(rng.integers(1, 512)), eta, phi, int(rng.integers(0, 2)), int(rng.integers(0, 16)))


def random_jet(rng, eta=None, phi=None):
    eta = int(rng.integers(-ETA_RANGE, ETA_RANGE + 1)) if eta is None else max(-1024, min(1023, eta))
    phi = int(rng.integers(0, 2048)) if phi is None else phi % 2048
    return Jet(1, int(rng.integers(1, 128)), eta, phi)


def padded(items, count, cls):
    items = list(items)[:count]
    return items + [cls() for _ in range(count - len(items))]


def generated_event(rng, number):
    kind = ("b", "light", "mixed")[number % 3]
    event, _ = generate_event(rng, number % 256, kind)

    # fill with pile-up, to 96 tracks in most events
    target = NUM_TRACKS if rng.random() < 0.7 else int(rng.integers(len(event.tracks), NUM_TRACKS + 1))
    tracks = event.tracks + [pileup_track(rng) for _ in range(target - len(event.tracks))]

    mask = 0
    if rng.random() < 0.2:
        for _ in range(int(rng.integers(1, 4))):
            mask |= 1 << int(rng.integers(0, 30))
    window = 32 if rng.random() < 0.6 else rng_choice(rng, (0, 1, 8, 16, 24, 48, 64, 100, 128, 200, 254, 255))
    cone = 128 if rng.random() < 0.6 else rng_choice(rng, (0, 1, 16, 64, 100, 127, 128, 129, 200, 255))
    return "generated", tracks, event.muons, event.jets, mask, window, cone


def random_event(rng):
    count = int(rng.integers(0, NUM_TRACKS + 1))
    tracks = [pileup_track(rng) for _ in range(count)]
    muons = []
    for _ in range(NUM_MUONS):
        if tracks and rng.random() < 0.6:
            host = tracks[int(rng.integers(0, len(tracks)))]
            muons.append(random_muon(rng, host.eta + int(rng.integers(-20, 21)), host.phi + int(rng.integers(-20, 21))))
        else:
            muons.append(random_muon(rng))
        if rng.random() < 0.15:
            muons[-1] = replace(muons[-1], valid=0)
    jets = [random_jet(rng) if rng.random() < 0.6 else Jet() for _ in range(NUM_JETS)]
    window = int(rng.integers(0, 256))
    cone = int(rng.integers(0, 256))
    return "random", tracks, muons, jets, 0, window, cone


def saturation_events():
    # Probe deltas at and beyond the saturation limit, with the largest window and cone.
    events = []
    offsets = [(254, 0), (-254, 0), (255, 0), (-255, 0), (256, 0), (0, 254), (0, -255), (0, 256),
               (180, 180), (181, 180), (-180, -180), (0, 1023), (0, 1024), (0, -1024)]
    for first in range(0, len(offsets), 7):
        group = offsets[first:first + 7]
        muons, tracks, jets = [], [], []
        for index, (deta, dphi) in enumerate(group):
            eta, phi = (-300 + 100 * index), (100 + 290 * index) % 2048
            muons.append(Muon(1, 100 + index, eta, phi, index % 2, index))
            tracks.append(Track(1, 20, eta - deta, (phi - dphi) % 2048, 10 * index - 30, index))
            jets.append(Jet(1, 10 + index, max(-1024, eta - deta), (phi - dphi) % 2048))
        events.append(("saturation", tracks, muons, jets, 0, 255, 255))

    # η at both ends of its range
    muons = [Muon(1, 300, 1023, 500, 0, 1), Muon(1, 301, -1024, 900, 1, 2), Muon(1, 302, 1023, 1300, 0, 3)]
    tracks = [Track(1, 20, -1024, 500, 100, 3), Track(1, 20, 1023, 900, -100, 3), Track(1, 20, 768, 1300, 7, 3)]
    jets = [Jet(1, 50, -1024, 500), Jet(1, 51, 1023, 900), Jet(1, 52, 769, 1300)]
    events.append(("eta_ends", tracks, muons, jets, 0, 255, 255))
    return events


def tie_events(rng):
    # Put equal-distance tracks and jets around each muon, spread over sectors by dense fillers.
    events = []
    ring25 = [(3, 4), (4, 3), (-3, 4), (-4, -3), (5, 0), (0, 5), (0, -5), (-5, 0)]
    ring625 = [(0, 25), (25, 0), (7, 24), (-15, 20), (20, -15), (-24, -7), (0, -25), (-25, 0)]
    for ring, window, fill in ((ring25, 32, 0), (ring25, 8, 60), (ring625, 40, 60), (ring625, 255, 80)):
        center_eta, center_phi = 50, 1000
        tracks = [Track(1, 10, center_eta + deta, (center_phi + dphi) % 2048, 11 * k - 40, k % 16)
                  for k, (deta, dphi) in enumerate(ring)]
        tracks += [replace(tracks[0], d0=99)]
        tracks += [near_track(rng, center_eta + 80, center_phi, 30) for _ in range(fill)]
        tracks += [pileup_track(rng) for _ in range(NUM_TRACKS - len(tracks))]
        muons = [Muon(1, 77, center_eta, center_phi, 0, 5), Muon(1, 60, center_eta + 1, center_phi, 1, 6)]
        muons += [random_muon(rng, t.eta, t.phi) for t in tracks[10:16]]
        jets = [Jet() for _ in range(NUM_JETS)]
        for index, (deta, dphi) in zip((1, 7, 4, 5, 0, 11, 6, 2), ring):
            jets[index] = Jet(1, 20 + index, center_eta + deta, (center_phi + dphi) % 2048)
        events.append(("ties", tracks, muons, jets, 0, window, 32))

    # identical jets in both halves of the jet list
    tracks = [pileup_track(rng) for _ in range(60)]
    muons = [Muon(1, 90, 0, 600, 0, 9)] + [random_muon(rng) for _ in range(7)]
    jets = [Jet(1, 30 + index, 10, 610) for index in range(NUM_JETS)]
    events.append(("ties", tracks, muons, jets, 0, 32, 64))
    return events


def count_events(rng):
    # Track counts around the 48-track limit of a full scan
    events = []
    for count in (0, 1, 5, 6, 7, 12, 42, 47, 48, 49, 53, 54, 55, 90, 96):
        tracks = [pileup_track(rng) for _ in range(count)]
        muons = [random_muon(rng, t.eta + 2, t.phi - 3) for t in tracks[:6]]
        muons += [random_muon(rng) for _ in range(NUM_MUONS - len(muons))]
        jets = [random_jet(rng) for _ in range(int(rng.integers(0, NUM_JETS + 1)))]
        events.append((f"tracks{count}", tracks, muons, jets, 0, rng_choice(rng, (32, 100, 255)), 128))
    return events


def window_events(rng):
    # Dense tracks around the muon, so that the window holds up to 48 scanned tracks
    events = []
    for window, spread in ((255, 150), (255, 40), (200, 100), (64, 30), (0, 10), (1, 0)):
        center = int(rng.integers(0, 2048))
        tracks = [near_track(rng, 0, center, spread) for _ in range(NUM_TRACKS)]
        muons = [Muon(1, 200, 0, center, 0, 15)] + [random_muon(rng, 0, center + int(rng.integers(-40, 41)))
                                                   for _ in range(NUM_MUONS - 1)]
        jets = [random_jet(rng, 0, center + int(rng.integers(-100, 101))) for _ in range(NUM_JETS)]
        events.append((f"window{window}", tracks, muons, jets, 0, window, window))
    return events


def wrap_events(rng):
    # Muons near φ = 0 with tracks on both sides and windows across zero
    events = []
    for window in (16, 32, 100, 255):
        tracks = [near_track(rng, 0, 0, 60) for _ in range(30)] + [pileup_track(rng) for _ in range(66)]
        muons = [random_muon(rng, 0, phi) for phi in (0, 2047, 1, 2040, 8, window, 2048 - window, 1024)]
        jets = [random_jet(rng, 0, phi) for phi in (2047, 0, 5, 2030, 20, 1020, 1030)]
        events.append(("wrap", tracks, muons, jets, 0, window, 100))
    return events


def boundary_events(rng):
    events = []

    # φ_low exactly on a boundary, and just below it
    tracks = [Track(1, 10, 0, 20 * k + 7, 0, 1) for k in range(NUM_TRACKS)]
    muons = [random_muon(rng, 0, 120 * a + 7 + 32 + shift) for a, shift in
             ((1, 0), (2, -1), (5, 0), (9, -1), (12, 0), (15, 0), (15, -1), (0, 0))]
    events.append(("boundary", tracks, muons, [random_jet(rng) for _ in range(4)], 0, 32, 128))

    # φ_low below every boundary, so the scan starts at the highest present sector
    tracks = [Track(1, 10, 0, 100 + 15 * k, 0, 1) for k in range(NUM_TRACKS)]
    muons = [random_muon(rng, 0, phi) for phi in (110, 100, 131, 132, 133, 60, 1600, 1530)]
    events.append(("low_wrap", tracks, muons, [random_jet(rng, 0, 100)], 0, 32, 128))

    # windows that reach more than three sectors below the muon's own sector
    tracks = [Track(1, 10, 0, 10 * k, k % 9 - 4, k % 16) for k in range(NUM_TRACKS)]
    muons = [Muon(1, 100, 0, phi, 0, 0) for phi in (500, 520, 700, 300, 940, 260, 5, 2040)]
    events.append(("scan_start", tracks, muons, [], 0, 255, 128))

    # emptied lanes that remove whole sectors, and lanes that move a boundary to a later list
    for mask in (0x3F, 0x3, 0xFFF000, 0x555555, 0xFFFFFE):
        tracks = [pileup_track(rng) for _ in range(NUM_TRACKS)]
        muons = [random_muon(rng, t.eta, t.phi + 4) for t in tracks[:NUM_MUONS]]
        jets = [random_jet(rng) for _ in range(6)]
        events.append((f"lanes{mask:06x}", tracks, muons, jets, mask, 64, 128))

    # duplicate φ values, sorted stably by the sender
    tracks = [Track(1, 10, 13 * k % 300 - 150, 700 + k // 8, k % 9 - 4, k % 16) for k in range(NUM_TRACKS)]
    muons = [random_muon(rng, 0, 700 + k) for k in range(NUM_MUONS)]
    events.append(("same_phi", tracks, muons, [random_jet(rng, 0, 705)], 0, 64, 128))
    return events


def invalid_muon_events(rng):
    events = []
    tracks = [pileup_track(rng) for _ in range(NUM_TRACKS)]
    muons = [random_muon(rng, t.eta, t.phi) for t in tracks[:NUM_MUONS]]
    jets = [random_jet(rng) for _ in range(NUM_JETS)]
    events.append(("muon_lanes_emptied", tracks, muons, jets, MUON_LANES, 64, 128))
    events.append(("muon_lanes_partly", tracks, muons, jets, 0x5 << 24, 64, 128))
    events.append(("invalid_fields", tracks, [replace(m, valid=0) for m in muons], jets, 0, 64, 128))
    events.append(("empty", [], [random_muon(rng) for _ in range(NUM_MUONS)], [], 0, 32, 128))
    events.append(("no_jets", tracks, muons, [], 0, 32, 128))
    events.append(("jet_lanes_emptied", tracks, muons, jets, 0x3 << 28, 32, 128))
    return events


def model_directed_events():
    events = []
    for window, cone in ((32, 128), (255, 255), (100, 64)):
        for name in DIRECTED:
            event, _ = directed_event(name, 0, window, cone)
            events.append((name, event.tracks, event.muons, event.jets, 0, window, cone))
    return events


def file_events():
    # Check the hand-worked flag and match of every slot against the model
    events = []
    for name, entry in load_event_file(DENSE_EVENTS).items():
        tracks96, muons8, _ = frames_to_objects(event_to_frames(entry.event(0)), entry.mask)
        for slot, (flag, rank) in entry.expected.items():
            model_flag = int(scan_cut(muons8[slot], tracks96, entry.window))
            model_rank = match_track(muons8[slot], tracks96, entry.window)[0]
            if (model_flag, model_rank) != (flag, rank):
                raise VectorError(f"{name} slot {slot}: the model gives scan_cut {model_flag} track {model_rank}, "
                                  f"the event file {flag} and {rank}")
        events.append((name, entry.tracks, entry.muons, entry.jets, entry.mask, entry.window, entry.cone))
    print(f"  {len(events)} events from {DENSE_EVENTS} agree with the model")
    return events


def matcher_bundle(number, source, nf):
    name, tracks, muons, jets, mask, window, cone = source
    event = Event(number % 256, list(tracks), padded(muons, NUM_MUONS, Muon), padded(jets, NUM_JETS, Jet))
    tracks96, muons8, jets12 = frames_to_objects(event_to_frames(event), mask)
    boundary, present, count = sector_info(tracks96)
    candidates, slot_features = score_slots(muons8, tracks96, jets12, Config(track_window=window, jet_cone=cone, nf=nf))
    cuts = [int(scan_cut(muon, tracks96, window)) for muon in muons8]

    present_bits = sum(1 << a for a in range(16) if present[a])
    lines = [f"event {number} {name} {number % 2} {window} {cone} {count} {present_bits:04x}",
             "boundary " + " ".join(f"{b:03x}" for b in boundary),
             "muon " + " ".join(f"{pack_muon(m):023x}" for m in muons8),
             "jet " + " ".join(f"{pack_jet(j):08x}" for j in jets12),
             "list " + " ".join(f"{list_word(t):09x}" for t in tracks96)]
    for slot in range(NUM_MUONS):
        values = slot_features[slot] or [0] * nf
        lines.append(f"slot {slot} {muons8[slot].valid} {cuts[slot]} " + " ".join(str(v) for v in values)
                     + f" {pack_candidate(candidates[slot]):023x}")
    return lines


def write_matcher(folder, seed, count, nf):
    rng = numpy.random.default_rng(seed)
    sources = []
    sources += model_directed_events()
    sources += saturation_events()
    sources += tie_events(rng)
    sources += count_events(rng)
    sources += window_events(rng)
    sources += wrap_events(rng)
    sources += boundary_events(rng)
    sources += invalid_muon_events(rng)
    sources += file_events()
    directed = len(sources)
    for number in range(count):
        sources.append(generated_event(rng, number) if number % 4 else random_event(rng))

    path = os.path.join(folder, f"matcher_nf{nf}.txt")
    with open(path, "w") as handle:
        handle.write(f"matcher {nf} {len(sources)}\n")
        for number, source in enumerate(sources):
            handle.write("\n".join(matcher_bundle(number, source, nf)) + "\n")
            if number % 100 == 0:
                print(f"  matcher event {number}")
    print(f"wrote {path}: {directed} directed and {count} generated events")


# Scorer operations

class ForestTarget:
    """Expected state of the forest register target."""

    def __init__(self, nf):
        self.nf = nf
        self.words = [{}, {}]
        self.active = 0
        self.request = 0
        self.lines = []
        self.events = 0
        self.operations = 0

    def address(self, bank, tree, node):
        return forest_module.node_address(bank, tree, node)

    def refused(self, write, node, bank):
        return node == 0 or (write and (bank == self.active or self.request != self.active))

    def write(self, bank, tree, node, data):
        address = self.address(bank, tree, node)
        refused = self.refused(True, node, bank)
        if not refused:
            self.words[bank][(tree, node)] = data & 0xFFF
        self.lines.append(f"W {address:04x} {data:08x} {int(refused)}")
        self.operations += 1

    def read(self, bank, tree, node):
        address = self.address(bank, tree, node)
        refused = node == 0
        if not refused and (tree, node) not in self.words[bank]:
            raise VectorError(f"read of unwritten entry {address:04x}")
        stored = 0 if refused else self.words[bank][(tree, node)]
        if node >= 16 and stored & 0x800:
            stored |= 0xFFFFF000
        self.lines.append(f"R {address:04x} {stored:08x} {int(refused)}")
        self.operations += 1

    def quiet(self, address):
        self.lines.append(f"Q {address:04x}")
        self.operations += 1

    def select(self, bank):
        self.request = bank
        self.lines.append(f"B {bank}")

    def reset(self, cycles):
        self.active = self.request
        self.lines.append(f"X {cycles}")

    def load(self, forest, bank, between=None):
        for number, (address, data) in enumerate(forest_module.to_register_words(forest, bank)):
            offset = address - forest_module.FOREST_BASE
            self.write(bank, (offset % forest_module.BANK_STRIDE) // forest_module.TREE_STRIDE,
                       offset % forest_module.TREE_STRIDE, data)
            if between and number % 64 == 63:
                between()

    def forest(self, bank):
        # Rebuild the bank from the accepted words, as the tables hold them
        forest = forest_module.Forest()
        for (tree, node), data in self.words[bank].items():
            forest_module.write_node(forest, tree, node, data)
        return forest

    def event(self, features8):
        previous = self.active
        self.active = self.request
        forest = self.forest(self.active)
        scores = [forest_module.evaluate(forest, values) for values in features8]
        self.lines.append(f"E {self.events} {previous} {self.active}")
        for slot, values in enumerate(features8):
            self.lines.append(f"F {slot} " + " ".join(str(v) for v in values))
        self.lines.append("S " + " ".join(str(s) for s in scores))
        self.events += 1


def random_forest(rng, nf, leaf_range):
    forest = forest_module.Forest()
    for tree in forest.trees:
        for node in range(1, 16):
            tree.feature[node] = int(rng.integers(0, nf)) if rng.random() < 0.75 else int(rng.integers(nf, 16))
            tree.threshold[node] = rng_choice(rng, (0, 255, 254, 1, 15, 16)) if rng.random() < 0.3 \
                else int(rng.integers(0, 256))
        tree.leaf = [int(rng.integers(-leaf_range, leaf_range + 1)) for _ in range(16)]
        if rng.random() < 0.2:
            tree.leaf[int(rng.integers(0, 16))] = rng_choice(rng, (-2048, 2047))
    return forest


def random_features(rng, nf):
    values = []
    for index in range(nf):
        if index == 8:
            # Feature 8 is the 4-bit quality code
            values.append(int(rng.integers(0, 16)))
        elif rng.random() < 0.25:
            values.append(rng_choice(rng, (0, 255, 1, 254)))
        else:
            values.append(int(rng.integers(0, 256)))
    return values


def model_features(rng, nf, count):
    # Features of generated events, so the trained forest sees realistic inputs
    rows = []
    number = 0
    while len(rows) < count:
        event, _ = generate_event(rng, number % 256, ("b", "light", "mixed")[number % 3])
        number += 1
        tracks96, muons8, jets12 = frames_to_objects(event_to_frames(event))
        _, slot_features = score_slots(muons8, tracks96, jets12, Config(nf=nf))
        rows += [values for values in slot_features if values is not None]
    return rows[:count]


QUALITY_WEIGHTS = [1 << bit for bit in range(9)] + [-512]


def sweep_forest(thresholds):
    # Every split but the roots of the weighted trees always goes left, so a
    # right root reaches leaf 8 and the score holds one bit per root decision
    forest = forest_module.Forest()
    for tree in forest.trees:
        tree.threshold = [forest_module.PAD_THRESHOLD] * 16
        tree.leaf = [0] * 16
    for tree, (weight, threshold) in zip(forest.trees, zip(QUALITY_WEIGHTS, thresholds)):
        tree.feature[1] = forest_module.QUALITY_FEATURE
        tree.threshold[1] = threshold
        tree.leaf[8] = weight
    return forest


def quality_sweep(target, rng, nf):
    # Test every quality code against every threshold of a quality split, ten
    # thresholds per select, with the root words rewritten in the idle bank
    loaded = set()
    group = len(QUALITY_WEIGHTS)
    for first in range(0, 256, group):
        thresholds = [min(255, first + offset) for offset in range(group)]
        bank = 1 - target.active
        if bank in loaded:
            for tree, threshold in enumerate(thresholds):
                target.write(bank, tree, 1, (forest_module.QUALITY_FEATURE << 8) | threshold)
        else:
            target.load(sweep_forest(thresholds), bank)
            loaded.add(bank)
        target.read(bank, 0, 1)
        target.select(bank)
        for half in range(2):
            rows = [random_features(rng, nf) for _ in range(NUM_MUONS)]
            if nf > forest_module.QUALITY_FEATURE:
                for slot, values in enumerate(rows):
                    values[forest_module.QUALITY_FEATURE] = half * NUM_MUONS + slot
            target.event(rows)


def index_word_case(target, rng, nf):
    # Roots of 0x0F0A in trees 0 to 15 and 0x080A in trees 16 to 31, read back
    # as written. Feature 0 is 100 and every other feature above 10, so a root
    # whose index of NF or above does not read as 0 goes right.
    forest = forest_module.Forest()
    for number, tree in enumerate(forest.trees):
        tree.threshold = [forest_module.PAD_THRESHOLD] * 16
        tree.feature[1] = 15 if number < 16 else forest_module.QUALITY_FEATURE
        tree.threshold[1] = 10
        tree.leaf = [0] * 16
        tree.leaf[0], tree.leaf[8] = (2, 30) if number < 16 else (-1, 20)
    bank = 1 - target.active
    target.load(forest, bank)
    for tree in (0, 15, 16, 31):
        target.read(bank, tree, 1)
    target.select(bank)

    # score every quality code, two events of eight muons
    for half in range(2):
        rows = []
        for slot in range(NUM_MUONS):
            values = [100] + [int(rng.integers(11, 256)) for _ in range(nf - 1)]
            if nf > forest_module.QUALITY_FEATURE:
                values[forest_module.QUALITY_FEATURE] = half * NUM_MUONS + slot
            rows.append(values)
        target.event(rows)


def write_scorer(folder, seed, nf):
    rng = numpy.random.default_rng(seed + nf)
    target = ForestTarget(nf)
    trained = forest_module.load(os.path.join(CASES, "forest_default.json"))
    shallow = forest_module.load(os.path.join(CASES, "forest_shallow.json"))

    def events(count, source):
        for _ in range(count):
            if source == "model":
                rows = model_features(rng, nf, NUM_MUONS)
            else:
                rows = [random_features(rng, nf) for _ in range(NUM_MUONS)]
            target.event(rows)

    # addresses of other targets, and node 0
    for address in (0x0000, 0x0010, 0x0023, 0x3FFF, 0x4800, 0x8000, 0xC000):
        target.quiet(address)
    for bank in (0, 1):
        target.read(bank, 0, 0)
        target.write(bank, 5, 0, 0x123)

    # load the trained forest into bank 1 while bank 0 is active
    target.load(trained, 1)
    target.write(0, 0, 1, 0x0105)
    target.write(0, 3, 20, 0x7FF)
    target.read(1, 0, 1)
    target.read(1, 31, 31)

    # select bank 1, and refuse every table write until the next event start
    target.select(1)
    target.write(1, 2, 3, 0x0000)
    target.write(0, 2, 3, 0x0000)
    target.read(1, 2, 3)
    events(1, "model")
    target.read(1, 2, 3)
    events(30, "model")
    events(10, "random")

    # load the shallow forest into bank 0 while events run
    target.load(shallow, 0, between=lambda: events(1, "random"))

    # writes to the active bank change nothing
    for tree, node in ((0, 1), (7, 9), (31, 15), (4, 16), (30, 31)):
        target.write(1, tree, node, 0x0F00 | (tree + node))
        target.read(1, tree, node)
    events(4, "model")

    # switch to bank 0, then reset with bank 1 requested
    target.select(0)
    events(1, "random")
    events(12, "model")
    target.reset(3)
    target.read(0, 9, 17)
    events(2, "model")
    target.select(1)
    target.reset(5)
    target.read(1, 9, 17)
    events(3, "model")

    # random forests, alternating banks, with reads of both banks
    for index in range(6):
        bank = 1 - target.active
        leaf_range = (2047, 300, 60, 2047, 120, 20)[index]
        forest = random_forest(rng, nf, leaf_range)
        target.load(forest, bank)

        # Bits above 11 are dropped, so a read returns the stored part of the word
        target.write(bank, 1 + index, 1 + index, 0xFFFF0000 | (forest.trees[1 + index].feature[1 + index] << 8)
                     | forest.trees[1 + index].threshold[1 + index])
        target.write(bank, 2 + index, 16 + index, 0xABCDE000 | (forest.trees[2 + index].leaf[index] & 0xFFF))
        for tree, node in ((index, 1), (1 + index, 1 + index), (2 + index, 16 + index), (31, 31)):
            target.read(bank, tree, node)
            target.read(1 - bank, tree, node)
        target.select(bank)
        target.write(bank, 0, 1, 0)
        events(20, "random")
        if index == 2:
            events(10, "model")

    index_word_case(target, rng, nf)
    quality_sweep(target, rng, nf)

    path = os.path.join(folder, f"scorer_nf{nf}.txt")
    with open(path, "w") as handle:
        commands = sum(1 for line in target.lines if line[0] in "ERWQBX")
        handle.write(f"scorer {nf} {commands} {target.events} {target.operations}\n")
        handle.write("\n".join(target.lines) + "\n")
    print(f"wrote {path}: {target.events} events and {target.operations} register operations")


# Ranker events

def random_candidate(rng, slot, jets, scores):
    valid = int(rng.random() < 0.8)
    candidate = Candidate(valid, slot, rng_choice(rng, jets), 0, int(rng.integers(0, 512)),
                          int(rng.integers(-1024, 1024)), int(rng.integers(0, 2048)), int(rng.integers(0, 16)),
                          int(rng.integers(0, 2)), int(rng.integers(0, 512)), int(rng.integers(0, 256)),
                          int(rng.integers(0, 128)), int(rng.integers(0, 49)))
    if not valid and rng.random() < 0.5:
        candidate = Candidate()
    return candidate, rng_choice(rng, scores)


def write_ranker(folder, seed, count):
    rng = numpy.random.default_rng(seed + 100)
    path = os.path.join(folder, "ranker.txt")
    with open(path, "w") as handle:
        handle.write(f"ranker {count}\n")
        for number in range(count):
            # Few jets and scores give many equal keys
            if number % 3 == 0:
                jets, scores = (0, 15), (0, 5)
            elif number % 3 == 1:
                jets, scores = (0, 1, 2, 15), (-512, -1, 0, 1, 511)
            else:
                jets, scores = tuple(range(16)), tuple(range(-512, 512))
            drawn = [random_candidate(rng, slot, jets, scores) for slot in range(NUM_MUONS)]
            if number == 0:
                drawn = [(Candidate(), 0) for _ in range(NUM_MUONS)]
            elif number == 1:
                drawn = [(Candidate(1, slot, 3, 0, 100, 0, 0, 0, 0, 0, 0, 0, 0), 7) for slot in range(NUM_MUONS)]

            # The ranker takes the score from the scorer, and an invalid candidate leaves as zeros
            scored = [replace(candidate, score=score) if candidate.valid else Candidate()
                      for candidate, score in drawn]
            ranked = rank(scored)
            payloads = [pack_payload("candidate", ranked[2 * lane:2 * lane + 2]) for lane in range(4)]
            handle.write(f"event {number}\n")
            for candidate, score in drawn:
                handle.write(f"candidate {pack_candidate(candidate):023x} {score}\n")
            handle.write("payload " + " ".join(f"{p:046x}" for p in payloads) + "\n")
    print(f"wrote {path}: {count} events")


# Assembler events

ACCEPT_CYCLES = 2
RELOCK_EVENTS = 8


def restart_stages(skews, late_lanes):
    """Lanes aligned at each stage of the two restarts, as (event, lanes, reset kind)."""
    early = sorted(lane for lane in range(30) if skews[lane] == 0)
    middle = sorted(lane for lane in range(30) if skews[lane] == 1)
    if len(early) < 2 or not middle:
        raise VectorError(f"skews give {len(early)} lanes at 0 and {len(middle)} at 1 cycle, "
                          "the restarts need two and one")
    every = set(range(30))

    # The first restart locks on a late lane alone. Lanes five and then six
    # cycles ahead of it align later, each time moving the reference, and the
    # lowest lane of the earliest group aligns last, a tie that moves nothing.
    # The second restart locks one cycle behind the phase stored before it,
    # which only a cleared phase gives.
    return (
        (170, {late_lanes[0]}, 2),
        (184, {late_lanes[0]} | set(middle), 0),
        (196, every - {early[0], late_lanes[1]}, 0),
        (208, every - {late_lanes[1]}, 0),
        (212, every, 0),
        (232, set(middle) | set(late_lanes), 2),
        (248, every, 0),
    )


def reference_schedule(count, skews, stages):
    """Expected reference lane of every event and the events after whose R it must move."""
    def first_lane(lanes):
        return min(lanes, key=lambda lane: (skews[lane], lane))

    every = set(range(30))
    aligned = every
    reference = first_lane(every)
    early_since = None
    references = []
    relocks = set()
    stage_at = {event: (lanes, kind) for event, lanes, kind in stages}
    for number in range(count):
        if number in stage_at:
            aligned, kind = stage_at[number]
            if kind == 2:
                reference = first_lane(aligned)
        ahead = [lane for lane in aligned if skews[lane] < skews[reference]]
        if not ahead:
            early_since = None
        elif early_since is None:
            early_since = number
        references.append(reference)

        # The timeline gives up the reference after R of the eighth event, and
        # takes the earliest lane of the next event
        if early_since is not None and number - early_since == RELOCK_EVENTS - 1:
            relocks.add(number)
            reference = first_lane(aligned)
            early_since = None
    return references, relocks


def write_assembler(folder, seed, count, warmup=8):
    rng = numpy.random.default_rng(seed + 200)

    # Give each lane a fixed arrival skew of 0 or 1 cycle, and hold one track lane and one muon lane late
    skews = [int(rng.integers(0, 2)) for _ in range(30)]
    late_lanes = (13, 26)
    for lane in late_lanes:
        skews[lane] = 6
    directed = {warmup + 3 + 5 * k: name for k, name in enumerate(DIRECTED)}
    dropped = {}

    # Move every lane together: two cycles early and back, which the timeline must
    # follow without a relock, then 13 cycles and back, which must relock it.
    # A processing reset falls between the two large moves.
    moves = ((40, -2), (60, 0), (80, 13), (140, 0))
    reset_events = (110,)
    stages = restart_stages(skews, late_lanes)
    if count < 300:
        raise VectorError(f"{count} events, the relock cases need 300")
    quiet = [range(start - 2, start + 24) for start, _ in moves[2:]]
    quiet += [range(start - 2, start + 12) for start in reset_events]
    quiet += [range(stages[0][0] - 4, stages[4][0] + 20), range(stages[5][0] - 4, count)]
    references, relocks = reference_schedule(count, skews, stages)
    stage_at = {event: (lanes, kind) for event, lanes, kind in stages}
    aligned = set(range(30))
    shift = 0

    path = os.path.join(folder, "assembler.txt")
    with open(path, "w") as handle:
        handle.write(f"assembler {count} {warmup}\n")
        for number in range(count):
            tag = number % 256
            if number in directed:
                event, _ = directed_event(directed[number], tag)
            else:
                source = generated_event(rng, number)
                event = Event(tag, source[1], padded(source[2], NUM_MUONS, Muon), padded(source[3], NUM_JETS, Jet))
            frames = event_to_frames(event)

            # lane faults, none during warm-up or a relock
            for start, amount in moves:
                if number == start:
                    shift = amount
            reset = 1 if number in reset_events else 0
            if number in stage_at:
                aligned, reset = stage_at[number]
            unaligned = sum(1 << lane for lane in range(30) if lane not in aligned)
            crc = tag_error = 0
            if number >= warmup and not any(number in span for span in quiet):
                for _ in range(int(rng.integers(0, 3)) if rng.random() < 0.3 else 0):
                    choice = rng.random()
                    lane = int(rng.integers(0, 30))
                    if choice < 0.3:
                        crc |= 1 << lane
                    elif choice < 0.6:
                        tag_error |= 1 << lane
                    elif choice < 0.85:
                        unaligned |= 1 << lane
                    elif lane not in dropped:
                        dropped[lane] = number + int(rng.integers(1, 4))
            for lane, until in list(dropped.items()):
                if number >= until:
                    del dropped[lane]

            sent = list(frames)
            for lane in range(30):
                if (crc >> lane) & 1:
                    sent[lane] ^= 1 << (16 + int(rng.integers(0, 184)))
                if (tag_error >> lane) & 1:
                    sent[lane] = build_frame(tag ^ 0x80, parse_frame(sent[lane]).payload)

            # A lane more than two cycles behind the reference misses R
            reference = references[number]
            late = sum(1 << lane for lane in range(30) if skews[lane] > skews[reference] + ACCEPT_CYCLES)
            arriving = [None if lane in dropped else sent[lane] for lane in range(30)]

            # expected bundle
            flags = lane_flags(arriving, tag, unaligned_mask=unaligned, late_mask=late)
            mask = sum(1 << lane for lane, flag in enumerate(flags) if flag.emptied)
            tracks96, muons8, jets12 = frames_to_objects(sent, mask)
            boundary, present, sectors = sector_info(tracks96)

            handle.write(f"event {number} {tag} {shift} {reset} {reference} {int(number in relocks)}\n")
            for lane in range(30):
                skew = -1 if lane in dropped else skews[lane]
                handle.write(f"lane {lane} {skew} {0 if (unaligned >> lane) & 1 else 1} "
                             f"{int(parse_frame(sent[lane]).crc_ok)} {frame_to_hex(sent[lane])}\n")
            present_bits = sum(1 << a for a in range(16) if present[a])
            handle.write(f"expect {mask:08x} {present_bits:04x} {sectors}\n")
            handle.write("boundary " + " ".join(f"{b:03x}" for b in boundary) + "\n")
            handle.write("muon " + " ".join(f"{pack_muon(m):023x}" for m in muons8) + "\n")
            handle.write("jet " + " ".join(f"{pack_jet(j):08x}" for j in jets12) + "\n")
            handle.write("list " + " ".join(f"{list_word(t):09x}" for t in tracks96) + "\n")
            if number % 100 == 0:
                print(f"  assembler event {number}")
    print(f"wrote {path}: {count} events, {warmup} of them warm-up, relocks after events "
          + " ".join(str(number) for number in sorted(relocks)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the unit testbench vectors.")
    parser.add_argument("unit", choices=("matcher", "scorer", "ranker", "assembler"))
    parser.add_argument("--out", default=None, help="folder, build/unit/UNIT by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=400)
    parser.add_argument("--nf", type=int, choices=(8, 9), action="append")
    options = parser.parse_args(argv)
    folder = options.out or os.path.join(ROOT, "build", "unit", options.unit)
    os.makedirs(folder, exist_ok=True)
    try:
        if options.unit == "matcher":
            for nf in options.nf or [8]:
                write_matcher(folder, options.seed, options.events, nf)
        elif options.unit == "scorer":
            for nf in options.nf or [8, 9]:
                write_scorer(folder, options.seed, nf)
        elif options.unit == "ranker":
            write_ranker(folder, options.seed, options.events)
        else:
            write_assembler(folder, options.seed, options.events)
    except (VectorError, EventFileError, ValueError, OSError) as error:
        print(f"unit_vectors: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
