"""Muon to jet and track matching."""

from .event import NUM_TRACKS

NUM_SECTORS = 16
SECTOR_SIZE = 6
SCAN_SECTORS = 8
NO_JET = 15
NO_TRACK = 127
DELTA_LIMIT = 255


def _saturate(value):
    return max(-DELTA_LIMIT, min(DELTA_LIMIT, value))


def delta(mu_eta, mu_phi, eta, phi):
    deta = _saturate(mu_eta - eta)
    dphi = (mu_phi - phi) % 2048
    if dphi >= 1024:
        dphi -= 2048
    dphi = _saturate(dphi)
    return deta, dphi, deta * deta + dphi * dphi


def _register(value):
    return min(255, value)


def sector_info(tracks96):
    boundary = [0] * NUM_SECTORS
    present = [False] * NUM_SECTORS
    for sector in range(NUM_SECTORS):
        for rank in range(SECTOR_SIZE * sector, SECTOR_SIZE * sector + SECTOR_SIZE):
            if tracks96[rank].valid:
                boundary[sector] = tracks96[rank].phi
                present[sector] = True
                break
    count = max((sector + 1 for sector in range(NUM_SECTORS) if present[sector]), default=0)
    return boundary, present, count


def muon_sector(phi_mu, boundary, present, G):
    if G == 0:
        return None
    below = [a for a in range(G) if present[a] and boundary[a] <= phi_mu]
    return max(below) if below else G - 1


def scan_sectors(g, G):
    if G <= SCAN_SECTORS:
        return list(range(G))
    return [(g + c) % G for c in range(SCAN_SECTORS)]


def scan_start_phi(phi_mu, window):
    return (phi_mu - _register(window)) % 2048


def match_jet(muon, jets12, cone):
    if not muon.valid:
        return NO_JET, None
    limit = _register(cone) ** 2
    best = None
    for index, jet in enumerate(jets12):
        if not jet.valid:
            continue
        dr2 = delta(muon.eta, muon.phi, jet.eta, jet.phi)[2]
        if dr2 < limit and (best is None or dr2 < best[1]):
            best = (index, dr2)
    return best if best is not None else (NO_JET, None)


def _best_track(muon, tracks96, ranks, window):
    limit = _register(window) ** 2
    best = None
    count = 0
    for rank in ranks:
        track = tracks96[rank]
        if not track.valid:
            continue
        dr2 = delta(muon.eta, muon.phi, track.eta, track.phi)[2]
        if dr2 < limit:
            count += 1
            if best is None or (dr2, rank) < best:
                best = (dr2, rank)
    if best is None:
        return NO_TRACK, None, count
    return best[1], best[0], count


def scanned_ranks(muon, tracks96, window):
    boundary, present, count = sector_info(tracks96)
    if count == 0:
        return []
    g = muon_sector(scan_start_phi(muon.phi, window), boundary, present, count)
    return [SECTOR_SIZE * a + j for a in scan_sectors(g, count) for j in range(SECTOR_SIZE)]


def scan_cut(muon, tracks96, window):
    """True when the scan of a valid muon stops on a track still inside its phi window."""
    if not muon.valid:
        return False
    if sector_info(tracks96)[2] <= SCAN_SECTORS:
        return False
    scanned = [rank for rank in scanned_ranks(muon, tracks96, window) if tracks96[rank].valid]
    last = tracks96[scanned[-1]]
    return abs(delta(muon.eta, muon.phi, last.eta, last.phi)[1]) < _register(window)


def match_track(muon, tracks96, window):
    if not muon.valid:
        return NO_TRACK, None, 0
    return _best_track(muon, tracks96, scanned_ranks(muon, tracks96, window), window)


def match_track_full(muon, tracks96, window):
    if not muon.valid:
        return NO_TRACK, None, 0
    return _best_track(muon, tracks96, range(NUM_TRACKS), window)
