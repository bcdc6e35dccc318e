"""Model outputs for spied events."""

from model.board import NUM_OUT_LANES, Config, lane_flags, score_slots
from model.event import frames_to_objects
from model.matcher import scan_cut
from model.ranking import rank
from model.records import pack_payload


def board_config(track_window, jet_cone, forest, nf):
    return Config(track_window=min(255, track_window), jet_cone=min(255, jet_cone),
                  banks=[forest, None], active_bank=0, nf=nf)


def expected_payloads(frames, emptied_mask, config):
    # Apply the spied mask as it stands. A late lane or one still qualifying after relock
    # leaves no trace in its frame, so model.board.process_event cannot derive the mask.
    tracks, muons, jets = frames_to_objects(frames, emptied_mask)
    candidates, _ = score_slots(muons, tracks, jets, config)
    ranked = rank(candidates)
    return [pack_payload("candidate", ranked[2 * lane:2 * lane + 2]) for lane in range(NUM_OUT_LANES)]


def expected_dense(frames, emptied_mask, config):
    tracks, muons, _ = frames_to_objects(frames, emptied_mask)
    return any(scan_cut(muon, tracks, config.track_window) for muon in muons)


def content_flags(frames, expected_tag):
    """Lanes whose frame alone requires emptying: a failed CRC, a missing sync pattern or another tag."""
    flags = lane_flags(frames, expected_tag)
    return sum(1 << lane for lane, flag in enumerate(flags) if flag.crc or flag.tag)
