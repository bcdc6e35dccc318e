# Dense event tests

import random

import numpy as np
import pytest

from model import board, event, events, matcher, records
import reference

EMPTY_TRACK = records.Track(valid=0, pt=0, eta=0, phi=0, d0=0, sigma=0)


def track(phi, eta=0, valid=1):
    return records.Track(valid=valid, pt=10, eta=eta, phi=phi % 2048, d0=0, sigma=0)


def muon(phi, eta=0, valid=1):
    return records.Muon(valid=valid, pt=40, eta=eta, phi=phi, charge=0, quality=0)


def ranked(tracks):
    result = sorted(tracks, key=lambda t: t.phi)
    return result + [EMPTY_TRACK] * (96 - len(result))


def both(mu, tracks, window):
    flag = matcher.scan_cut(mu, tracks, window)
    assert flag == reference.scan_stops_inside(mu, tracks, window)
    return flag


def scanned_phi(mu, tracks, window):
    return [tracks[rank].phi for rank in reference.scanned_ranks(tracks, mu.phi, window) if tracks[rank].valid]


# Review case: eight sectors end inside the window

def review_event():
    tracks = [track(100 + 10 * k) for k in range(12)]
    tracks += [track(434 + 2 * k, eta=55) for k in range(48)]
    tracks += [track(540, eta=200), track(550), track(560, eta=200), track(570, eta=200),
               track(580, eta=200), track(590, eta=200)]
    tracks += [track(1000 + 10 * k) for k in range(30)]
    return ranked(tracks)


def test_review_event_fires_and_misses_better_track():
    tracks = review_event()
    mu = muon(500)
    phis = scanned_phi(mu, tracks, 64)
    print(f"scan reads phi {phis[0]} to {phis[-1]}")
    assert (phis[0], phis[-1], len(phis)) == (434, 528, 48)
    assert both(mu, tracks, 64)

    scanned = matcher.match_track(mu, tracks, 64)
    full = matcher.match_track_full(mu, tracks, 64)
    assert tuple(scanned) == (45, 55 * 55, 31)
    assert tuple(full)[:2] == (61, 50 * 50)


def test_review_event_with_narrow_window_does_not_fire():
    tracks = review_event()
    mu = muon(500)
    phis = scanned_phi(mu, tracks, 32)
    assert phis[-1] >= 1000
    assert not both(mu, tracks, 32)
    assert tuple(matcher.match_track(mu, tracks, 32)) == tuple(matcher.match_track_full(mu, tracks, 32))


def test_full_event_inside_window_fires():
    tracks = ranked([track(460 + k, eta=(k % 21) - 10) for k in range(96)])
    mu = muon(508)
    assert all(reference.deltas(mu.eta, mu.phi, t.eta, t.phi)[2] < 64 * 64 for t in tracks)
    assert both(mu, tracks, 64)
    assert matcher.match_track(mu, tracks, 64)[2] == 48
    assert matcher.match_track_full(mu, tracks, 64)[2] == 96


# Scans that must not fire

@pytest.mark.parametrize("count, fires", [(24, False), (48, False), (49, True), (96, True)])
def test_scan_of_every_sector_never_fires(count, fires):
    tracks = ranked([track(980 + (k * 40) // count) for k in range(count)])
    mu = muon(1000)
    assert matcher.sector_info(tracks)[2] == (count + 5) // 6
    assert both(mu, tracks, 64) == fires


def test_invalid_muon_and_zero_window_never_fire():
    tracks = ranked([track(460 + k) for k in range(96)])
    assert both(muon(508), tracks, 64)
    assert not both(muon(508, valid=0), tracks, 64)
    assert not both(muon(508), tracks, 0)


def edge_event(last_phi):
    tracks = [track(100 + 10 * k) for k in range(12)]
    tracks += [track(958 + k) for k in range(47)]
    tracks += [track(last_phi)]
    tracks += [track(1100 + k) for k in range(6)]
    tracks += [track(1400 + 10 * k) for k in range(30)]
    return ranked(tracks)


@pytest.mark.parametrize("offset, fires", [(38, True), (39, True), (40, False), (41, False)])
def test_last_track_at_window_edge(offset, fires):
    tracks = edge_event(1000 + offset)
    mu = muon(1000, eta=200)
    assert scanned_phi(mu, tracks, 40)[-1] == 1000 + offset
    assert both(mu, tracks, 40) == fires


@pytest.mark.parametrize("last_phi, fires", [(1030, True), (1045, False)])
def test_empty_last_sector_uses_earlier_track(last_phi, fires):
    # Ranks 54 to 59 are invalid but hold angles inside the window, as an emptied lane's
    # words may. The rule must look past them to rank 53.
    tracks = edge_event(1039)
    tracks[53] = track(last_phi)
    for rank in range(54, 60):
        tracks[rank] = track(1001, valid=0)
    mu = muon(1000)
    assert matcher.sector_info(tracks)[2] == 16
    assert scanned_phi(mu, tracks, 40)[-1] == last_phi
    assert both(mu, tracks, 40) == fires


@pytest.mark.parametrize("window, fires", [(63, False), (64, False), (65, True)])
def test_last_track_below_muon_at_window_edge(window, fires):
    # Sixty tracks at one angle put the last scanned track exactly the
    # window below the muon, after the scan has wrapped across zero.
    tracks = ranked([track(100 + k) for k in range(36)] + [track(1994) for _ in range(60)])
    mu = muon(10)
    assert scanned_phi(mu, tracks, window)[-1] == 1994
    assert reference.deltas(mu.eta, mu.phi, 0, 1994)[1] == 64
    assert both(mu, tracks, window) == fires


def test_scan_across_zero():
    tracks = ranked([track(2000 + k) for k in range(48)] + [track(k) for k in range(48)])
    mu = muon(10)
    phis = scanned_phi(mu, tracks, 64)
    print(f"scan reads phi {phis[0]} to {phis[-1]}")
    assert phis[-1] == 2041
    assert both(mu, tracks, 64)
    assert not both(muon(1000), tracks, 64)


# Directed events

@pytest.mark.parametrize("window", [16, 32, 64, 128])
def test_directed_dense_cut(window):
    evt, _ = events.directed_event("dense_cut", 3, track_window=window)
    tracks = event.deal_tracks(evt.tracks)
    first, second = evt.muons[0], evt.muons[1]
    assert both(first, tracks, window)
    assert not both(second, tracks, window)
    assert matcher.match_track(first, tracks, window)[1] > matcher.match_track_full(first, tracks, window)[1]


@pytest.mark.parametrize("window", [2, 16, 32, 64, 255])
def test_directed_dense_window(window):
    evt, _ = events.directed_event("dense_window", 3, track_window=window)
    tracks = event.deal_tracks(evt.tracks)
    mu = evt.muons[0]
    assert sum(t.valid for t in tracks) == 96
    assert matcher.match_track_full(mu, tracks, window)[2] == 96
    assert both(mu, tracks, window)


# Board

def test_event_counts_once_for_several_slots():
    evt, _ = events.directed_event("dense_cut", 5, track_window=32)
    evt.muons[4] = evt.muons[0]
    evt.muons[6] = evt.muons[0]
    config = board.Config(track_window=32)
    result = board.process_event(event.event_to_frames(evt), 5, config)
    assert result.scan_cut == [True, False, False, False, True, False, True, False]
    assert result.dense is True


def test_event_without_cut_is_not_dense():
    evt, _ = events.directed_event("dense_cut", 5, track_window=32)
    config = board.Config(track_window=32)
    evt.muons[0] = records.Muon(valid=0, pt=40, eta=0, phi=1000, charge=0, quality=0)
    result = board.process_event(event.event_to_frames(evt), 5, config)
    assert result.scan_cut == [False] * 8
    assert result.dense is False


def test_emptied_lane_changes_last_track():
    # Emptying the lanes of ranks 54 to 59 moves the last scanned track of
    # the first muon to rank 53.
    evt, _ = events.directed_event("dense_cut", 5, track_window=32)
    frames = event.event_to_frames(evt)
    config = board.Config(track_window=32)
    clean = board.process_event(frames, 5, config)
    lanes = sum(1 << (rank % 24) for rank in range(54, 60))
    emptied = board.process_event(frames, 5, config, late_mask=lanes)
    tracks, muons, _ = event.frames_to_objects(frames, lanes)
    assert emptied.emptied_mask == lanes
    assert clean.scan_cut[0]
    assert emptied.scan_cut[0] == reference.scan_stops_inside(muons[0], tracks, 32)


# Generated events

def test_against_reference_on_generated_dense_events():
    rng = random.Random(51)
    fired = quiet = 0
    for _ in range(400):
        centre = rng.randrange(2048)
        spread = rng.choice([40, 80, 160, 400, 2048])
        count = rng.choice([40, 49, 60, 96])
        tracks = ranked([track(centre + rng.randrange(spread), eta=rng.randrange(-60, 60))
                         for _ in range(count)])
        for _ in range(4):
            mu = muon((centre + rng.randrange(-50, spread + 50)) % 2048, eta=rng.randrange(-40, 40))
            window = rng.choice([0, 8, 32, 64, 128, 255])
            if both(mu, tracks, window):
                fired += 1
            else:
                quiet += 1
                # a scan that stops outside the window has compared every window track
                assert tuple(matcher.match_track(mu, tracks, window)) == \
                    tuple(matcher.match_track_full(mu, tracks, window))
    print(f"{fired} slots fired, {quiet} did not")
    assert fired > 100 and quiet > 300


def test_generated_full_events_against_reference():
    # Top generated events up to 96 tracks with uniform pile-up, as a full region would be.
    rng = np.random.default_rng(52)
    fired = {32: 0, 160: 0, 255: 0}
    muons = 0
    for number in range(300):
        evt, _ = events.generate_event(rng, number % 256, ("b", "light", "mixed")[number % 3])
        source = list(evt.tracks)
        while len(source) < 96:
            source.append(track(int(rng.integers(0, 2048)), eta=int(rng.integers(-550, 551))))
        tracks = event.deal_tracks(source)
        for mu in evt.muons:
            if mu.valid:
                muons += 1
                for window in fired:
                    fired[window] += both(mu, tracks, window)
    print(f"{muons} muons in 300 full events, slots fired by window: {fired}")
    assert muons > 300 and fired[255] > 0
