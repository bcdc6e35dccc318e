"""Board-level event processing."""

from dataclasses import dataclass, field

from .event import NUM_LANES, NUM_MUONS, frames_to_objects
from .forest import BANK_STRIDE, FOREST_BASE, Forest, TREE_STRIDE, evaluate, write_node
from .frames import build_frame, parse_frame
from .kinematics import features, ips, ptrel
from .matcher import match_jet, match_track, scan_cut
from .ranking import rank
from .records import Candidate, pack_payload

NUM_OUT_LANES = 4
TRACK_WINDOW = 0x0010
JET_CONE = 0x0011
FOREST_SELECT = 0x0012
FOREST_END = FOREST_BASE + 2 * BANK_STRIDE


@dataclass
class Config:
    track_window: int = 32
    jet_cone: int = 128
    banks: list = field(default_factory=lambda: [None, None])
    active_bank: int = 0
    nf: int = 8

    def write(self, address, data):
        """Apply a register write and return True if the board refuses it with bus_error.

        Registers outside the processing configuration do not change the output and are
        accepted here without effect.
        """
        if address == TRACK_WINDOW:
            self.track_window = min(255, data)
        elif address == JET_CONE:
            self.jet_cone = min(255, data)
        elif address == FOREST_SELECT:
            self.active_bank = data & 1
        elif FOREST_BASE <= address < FOREST_END:
            offset = address - FOREST_BASE
            bank, tree, node = offset // BANK_STRIDE, (offset % BANK_STRIDE) // TREE_STRIDE, offset % TREE_STRIDE
            if bank == self.active_bank or node == 0:
                return True
            if self.banks[bank] is None:
                self.banks[bank] = Forest()
            write_node(self.banks[bank], tree, node, data)
        return False


@dataclass
class LaneFlags:
    unaligned: bool = False
    late: bool = False
    tag: bool = False
    crc: bool = False

    @property
    def emptied(self):
        return self.unaligned or self.late or self.tag or self.crc


@dataclass
class EventResult:
    out_frames: list
    emptied_mask: int
    lane_flags: list
    candidates: list
    features: list = field(default_factory=list)
    scan_cut: list = field(default_factory=lambda: [False] * NUM_MUONS)

    @property
    def dense(self):
        return any(self.scan_cut)


def lane_flags(frames, expected_tag, unaligned_mask=0, late_mask=0):
    flags = []
    for lane in range(NUM_LANES):
        flag = LaneFlags(unaligned=bool((unaligned_mask >> lane) & 1), late=bool((late_mask >> lane) & 1))
        if frames[lane] is None:
            flag.late = True
        else:
            # Count a missing sync as a CRC failure, because the receiver rejects the frame either way.
            frame = parse_frame(frames[lane])
            flag.crc = not (frame.crc_ok and frame.sync_ok)
            flag.tag = frame.tag != expected_tag
            # A frame with another tag leaves the expected one missing at the read position.
            flag.late = flag.late or flag.tag
        flags.append(flag)
    return flags


def score_slots(muons, tracks, jets, config):
    forest = config.banks[config.active_bank] or Forest()
    candidates = []
    slot_features = []
    for slot in range(NUM_MUONS):
        muon = muons[slot]
        if not muon.valid:
            candidates.append(Candidate())
            slot_features.append(None)
            continue

        # match and compute features
        jet_index, dr2_jet = match_jet(muon, jets, config.jet_cone)
        track_index, dr2_track, n_window = match_track(muon, tracks, config.track_window)
        jet = jets[jet_index] if dr2_jet is not None else None
        track = tracks[track_index] if dr2_track is not None else None
        values = features(muon, jet, dr2_jet, track, dr2_track, n_window, config.nf)

        candidates.append(Candidate(
            valid=1, slot=slot, jet=jet_index, score=evaluate(forest, values),
            pt=muon.pt, eta=muon.eta, phi=muon.phi, quality=muon.quality, charge=muon.charge,
            ptrel=ptrel(muon.pt, dr2_jet), ips=ips(track.d0, track.sigma) if track else 0,
            track=track_index, n_window=n_window))
        slot_features.append(values)
    return candidates, slot_features


def output_frames(tag, ranked):
    return [build_frame(tag, pack_payload("candidate", ranked[2 * lane:2 * lane + 2]))
            for lane in range(NUM_OUT_LANES)]


def empty_output_frames(tag):
    return [build_frame(tag, 0) for _ in range(NUM_OUT_LANES)]


def process_event(frames, expected_tag, config, unaligned_mask=0, late_mask=0):
    flags = lane_flags(frames, expected_tag, unaligned_mask, late_mask)
    emptied_mask = sum(1 << lane for lane, flag in enumerate(flags) if flag.emptied)
    tracks, muons, jets = frames_to_objects(frames, emptied_mask)
    candidates, slot_features = score_slots(muons, tracks, jets, config)
    ranked = rank(candidates)
    cuts = [scan_cut(muon, tracks, config.track_window) for muon in muons]
    return EventResult(output_frames(expected_tag, ranked), emptied_mask, flags, ranked, slot_features, cuts)
