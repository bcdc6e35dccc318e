# Board event tests

import pytest

from model import board, event, forest, frames, records
import reference

TAG = 0x47


def simple_forest():
    # tree 0 splits on muon pt at 100 counts, so the score is 100 above and 10 at or below
    trees = [forest.Tree(feature=[0] * 16, threshold=[0] + [255] * 15, leaf=[0] * 16) for _ in range(32)]
    trees[0] = forest.Tree(feature=[0] * 16, threshold=[0] + [100] * 15,
                           leaf=[10] + [0] * 14 + [100])
    return forest.Forest(trees=trees)


def directed_event():
    muons = [records.Muon(valid=0, pt=0, eta=0, phi=0, charge=0, quality=0) for _ in range(8)]
    muons[5] = records.Muon(valid=1, pt=301, eta=-9, phi=1000, charge=1, quality=5)
    muons[2] = records.Muon(valid=1, pt=50, eta=500, phi=1500, charge=0, quality=9)
    jets = [records.Jet(valid=0, et=0, eta=0, phi=0) for _ in range(12)]
    jets[3] = records.Jet(valid=1, et=77, eta=21, phi=990)
    tracks = [records.Track(valid=1, pt=20, eta=-4, phi=1005, d0=-30, sigma=2),
              records.Track(valid=1, pt=10, eta=300, phi=200, d0=0, sigma=0),
              records.Track(valid=1, pt=10, eta=0, phi=1500, d0=5, sigma=1)]
    return event.Event(tag=TAG, tracks=tracks, muons=muons, jets=jets)


def candidate_a(**changes):
    values = dict(valid=1, slot=5, jet=3, score=100, pt=301, eta=-9, phi=1000, quality=5, charge=1,
                  ptrel=28, ips=40, track=1, n_window=1)
    values.update(changes)
    return values


def candidate_b(**changes):
    values = dict(valid=1, slot=2, jet=15, score=10, pt=50, eta=500, phi=1500, quality=9, charge=0,
                  ptrel=0, ips=0, track=127, n_window=0)
    values.update(changes)
    return values


def expected_frames(ranked_values):
    words = [reference.pack_fields("candidate", values) for values in ranked_values]
    words += [0] * (8 - len(words))
    return [reference.frame(TAG, reference.payload("candidate", words[2 * lane:2 * lane + 2]))
            for lane in range(4)]


def run(lanes, **options):
    config = board.Config(banks=[simple_forest(), None], active_bank=0)
    return board.process_event(lanes, TAG, config, **options)


def flag(flags, name):
    return flags[name] if isinstance(flags, dict) else getattr(flags, name)


def test_clean_event():
    result = run(event.event_to_frames(directed_event()))
    assert result.emptied_mask == 0
    assert list(result.out_frames) == expected_frames([candidate_a(), candidate_b()])
    for lane_flags in result.lane_flags:
        assert not any(flag(lane_flags, name) for name in ("unaligned", "late", "tag", "crc"))


def test_crc_error_empties_jet_lane():
    lanes = event.event_to_frames(directed_event())
    lanes[28] ^= 1 << 100
    result = run(lanes)
    assert result.emptied_mask == 1 << 28
    assert flag(result.lane_flags[28], "crc")
    assert list(result.out_frames) == expected_frames([candidate_a(jet=15, ptrel=0), candidate_b()])


def test_tag_error_empties_muon_lane():
    lanes = event.event_to_frames(directed_event())
    payload = frames.parse_frame(lanes[26]).payload
    lanes[26] = reference.frame(TAG + 1, payload)
    result = run(lanes)
    assert result.emptied_mask == 1 << 26
    assert flag(result.lane_flags[26], "tag") and flag(result.lane_flags[26], "late")
    assert not flag(result.lane_flags[26], "crc")
    assert list(result.out_frames) == expected_frames([candidate_b()])


def test_tag_error_with_failed_crc_sets_every_frame_flag():
    lanes = event.event_to_frames(directed_event())
    payload = frames.parse_frame(lanes[26]).payload
    lanes[26] = reference.frame(TAG + 1, payload) ^ (1 << 100)
    result = run(lanes)
    assert result.emptied_mask == 1 << 26
    assert all(flag(result.lane_flags[26], name) for name in ("crc", "tag", "late"))
    assert not flag(result.lane_flags[26], "unaligned")


def test_missing_frame_is_late():
    lanes = event.event_to_frames(directed_event())
    lanes[25] = None
    result = run(lanes)
    assert result.emptied_mask == 1 << 25
    assert flag(result.lane_flags[25], "late")
    assert list(result.out_frames) == expected_frames([candidate_a()])


def test_unaligned_and_late_masks():
    lanes = event.event_to_frames(directed_event())
    result = run(lanes, unaligned_mask=1 << 1, late_mask=1 << 0)
    assert result.emptied_mask == 0b11
    assert flag(result.lane_flags[1], "unaligned") and flag(result.lane_flags[0], "late")
    assert list(result.out_frames) == expected_frames(
        [candidate_a(track=127, ips=0, n_window=0), candidate_b()])


def test_every_muon_lane_emptied():
    lanes = event.event_to_frames(directed_event())
    result = run(lanes, unaligned_mask=0xF << 24)
    assert list(result.out_frames) == [reference.frame(TAG, 0)] * 4


@pytest.mark.parametrize("tag", [0, 0x47, 0xFF])
def test_empty_output_frames(tag):
    assert list(board.empty_output_frames(tag)) == [reference.frame(tag, 0)] * 4


def window_event(track_eta, jet_eta):
    muons = [records.Muon(valid=0, pt=0, eta=0, phi=0, charge=0, quality=0) for _ in range(8)]
    muons[0] = records.Muon(valid=1, pt=40, eta=0, phi=1000, charge=0, quality=0)
    jets = [records.Jet(valid=0, et=0, eta=0, phi=0) for _ in range(12)]
    jets[0] = records.Jet(valid=1, et=30, eta=jet_eta, phi=1000)
    tracks = [records.Track(valid=1, pt=10, eta=track_eta, phi=1000, d0=0, sigma=0)]
    return event.event_to_frames(event.Event(tag=TAG, tracks=tracks, muons=muons, jets=jets))


def first_candidate(result):
    payload = frames.parse_frame(result.out_frames[0]).payload
    return reference.unpack_fields("candidate", payload >> 92)


def test_window_write_above_255_acts_as_255():
    config = board.Config(banks=[simple_forest(), None])
    assert not config.write(0x0010, 0x1FF)
    assert not config.write(0x0011, 0x1FF)

    # a pair at delta 255 is outside the largest window, one at 254 inside
    outside = first_candidate(board.process_event(window_event(-255, 255), TAG, config))
    assert outside["valid"] == 1 and outside["track"] == 127 and outside["jet"] == 15
    inside = first_candidate(board.process_event(window_event(254, -254), TAG, config))
    assert inside["track"] == 0 and inside["jet"] == 0

    reference_config = board.Config(track_window=255, jet_cone=255, banks=[simple_forest(), None])
    for lanes in (window_event(-255, 255), window_event(254, -254)):
        assert board.process_event(lanes, TAG, config).out_frames == \
            board.process_event(lanes, TAG, reference_config).out_frames


def test_forest_write_rules():
    config = board.Config(banks=[simple_forest(), None], active_bank=0)
    leaf_address = 0x4000 + 16
    assert config.write(leaf_address, 0x123)
    assert config.banks[0].trees[0].leaf[0] == 10
    assert not config.write(0x4400 + 16, 0xFFE)
    assert config.banks[1].trees[0].leaf[0] == -2
