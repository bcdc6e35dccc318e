"""Event generator."""

import math

from .event import NUM_JETS, NUM_MUONS, NUM_TRACKS, Event
from .records import Jet, Muon, Track

ANGLE = 2.0 * math.pi / 2048.0
KINDS = ("b", "light", "mixed", "full")

# Jets
JET_COUNT = (2, 8)
JET_ETA = 1.4
JET_SEPARATION = 0.5
JET_AXIS_RESOLUTION = 0.02

# Muons, angles in radians and pt in GeV
MUON_ANGLE_RESOLUTION = 0.008
TRACK_ANGLE_RESOLUTION = 0.002
MUON_PT_MIN = 3.0

# Tracks, impact parameter in micrometres. The d0 resolution falls with pt as
# multiple scattering fades. A b hadron flies about cτ = 450 µm, and its decay
# tracks get a mean |d0| of 120 µm, a few resolutions.
D0_FLOOR = 12.0
D0_MULTIPLE_SCATTERING = 35.0
B_FLIGHT = 120.0
PILEUP_MEAN = 35.0
TRACK_ETA = 1.7


def _count_angle(radians):
    return int(round(radians / ANGLE))


def _eta_count(eta):
    return max(-1023, min(1023, _count_angle(eta)))


def _phi_count(phi):
    return _count_angle(phi) % 2048


def _sigma_code(rng, pt):
    resolution = math.hypot(D0_FLOOR, D0_MULTIPLE_SCATTERING / pt) * rng.uniform(0.9, 1.3)
    return max(0, min(15, math.ceil(resolution / 10.0) - 1))


def _track(rng, pt, eta, phi, flight=0.0):
    # Smear the flight distance by the resolution of the track's own sigma code.
    sigma = _sigma_code(rng, pt)
    d0 = rng.choice((-1.0, 1.0)) * flight + rng.normal(0.0, 10.0 * (sigma + 1))
    return Track(valid=1, pt=max(1, min(255, int(round(pt / 0.5)))), eta=_eta_count(eta),
                 phi=_phi_count(phi), d0=max(-256, min(255, int(round(d0 / 10.0)))), sigma=sigma)


def _around(rng, eta, phi, spread):
    return eta + rng.normal(0.0, spread), phi + rng.normal(0.0, spread)


def _jets(rng, kind):
    if kind == "full":
        count = NUM_JETS
    else:
        count = int(rng.integers(JET_COUNT[0], JET_COUNT[1] + 1))
    b_fraction = {"b": 0.5, "light": 0.0, "mixed": 0.3, "full": 0.3}[kind]
    jets = []
    for _ in range(count):
        # place jets apart, as a jet finder would
        for _ in range(20):
            eta, phi = rng.uniform(-JET_ETA, JET_ETA), rng.uniform(0.0, 2.0 * math.pi)
            if all(math.hypot(eta - other["eta"], math.remainder(phi - other["phi"], 2 * math.pi))
                   > JET_SEPARATION for other in jets):
                break
        et = min(250.0, 20.0 + rng.exponential(35.0))
        jets.append({"eta": eta, "phi": phi, "et": et, "b": bool(rng.random() < b_fraction)})
    if kind == "b" and not any(jet["b"] for jet in jets):
        jets[0]["b"] = True
    return jets


def _jet_tracks(rng, jet):
    tracks = []
    count = min(12, 2 + int(rng.poisson(jet["et"] / 15.0)))
    shares = rng.dirichlet([1.0] * count) * 0.6 * jet["et"]
    for share in shares:
        radius, direction = abs(rng.normal(0.0, 0.08)), rng.uniform(0.0, 2.0 * math.pi)
        tracks.append(_track(rng, max(0.5, share), jet["eta"] + radius * math.cos(direction),
                             jet["phi"] + radius * math.sin(direction)))

    # add b decay products with a flight distance
    if jet["b"]:
        for _ in range(int(rng.integers(1, 4))):
            radius, direction = abs(rng.normal(0.0, 0.1)), rng.uniform(0.0, 2.0 * math.pi)
            tracks.append(_track(rng, 1.0 + rng.exponential(2.5), jet["eta"] + radius * math.cos(direction),
                                 jet["phi"] + radius * math.sin(direction), rng.exponential(B_FLIGHT)))
    return tracks


def _jet_muon(rng, jet):
    # Draw pTrel against the true jet axis. A b decay gives 1 to 2 GeV, a cascade through charm
    # less, and pion or kaon decays in flight and punch-through fakes about 0.5 GeV.
    if jet["b"]:
        cascade = rng.random() < 0.2
        pt = max(MUON_PT_MIN, rng.uniform(0.15, 0.6) * jet["et"])
        pt_rel = rng.gamma(2.0, 0.35) if cascade else rng.gamma(2.5, 0.5)
        flight = rng.exponential(B_FLIGHT * (1.3 if cascade else 1.0))
        quality = int(rng.integers(6, 16))
    else:
        fake = rng.random() < 0.4
        pt = max(MUON_PT_MIN, rng.uniform(0.05, 0.45) * jet["et"])
        pt_rel = rng.gamma(1.6, 0.3)
        flight = 0.0 if fake or rng.random() < 0.7 else rng.exponential(40.0)
        quality = int(rng.integers(0, 10)) if fake else int(rng.integers(6, 16))

    opening = math.asin(min(0.9, pt_rel / pt))
    direction = rng.uniform(0.0, 2.0 * math.pi)
    eta = jet["eta"] + opening * math.cos(direction)
    phi = jet["phi"] + opening * math.sin(direction)
    return pt, eta, phi, flight, quality


def _isolated_muon(rng):
    pt = MUON_PT_MIN + rng.exponential(15.0)
    return pt, rng.uniform(-JET_ETA, JET_ETA), rng.uniform(0.0, 2.0 * math.pi), 0.0, int(rng.integers(8, 16))


def _muon_records(rng, pt, eta, phi, flight, quality):
    track_eta, track_phi = _around(rng, eta, phi, TRACK_ANGLE_RESOLUTION)
    track = _track(rng, pt, track_eta, track_phi, flight)
    muon_eta, muon_phi = _around(rng, eta, phi, MUON_ANGLE_RESOLUTION)
    muon = Muon(valid=1, pt=max(1, min(511, int(round(pt / 0.5)))), eta=_eta_count(muon_eta),
                phi=_phi_count(muon_phi), charge=int(rng.integers(0, 2)), quality=quality)
    return muon, track


def generate_event(rng, tag, kind):
    if kind not in KINDS:
        raise ValueError(f"event kind {kind!r}, expected one of {KINDS}")
    jets = _jets(rng, kind)

    # choose the muons and their labels
    light_rate = {"b": 0.0, "light": 0.6, "mixed": 0.3, "full": 1.0}[kind]
    sources = []
    for jet in jets:
        if jet["b"] and rng.random() < 0.8:
            sources.append((1, _jet_muon(rng, jet)))
        elif not jet["b"] and rng.random() < light_rate:
            sources.append((0, _jet_muon(rng, jet)))
    if not sources:
        candidates = [jet for jet in jets if jet["b"] == (kind == "b")] or jets
        jet = candidates[int(rng.integers(0, len(candidates)))]
        sources.append((int(jet["b"]), _jet_muon(rng, jet)))
    if kind == "mixed" and rng.random() < 0.3:
        sources.append((0, _isolated_muon(rng)))
    # fill every muon and track slot of a full event
    if kind == "full":
        while len(sources) < NUM_MUONS:
            sources.append((0, _isolated_muon(rng)))
    sources = sources[:NUM_MUONS]

    # build records, the muon's own track first so that it is never cut
    muons = [Muon() for _ in range(NUM_MUONS)]
    truth = [0] * NUM_MUONS
    own_tracks = []
    for slot, (label, source) in zip(rng.permutation(NUM_MUONS), sources):
        muon, track = _muon_records(rng, *source)
        muons[slot] = muon
        truth[slot] = label
        own_tracks.append(track)
    jet_tracks = [track for jet in jets for track in _jet_tracks(rng, jet)]
    pileup = [_track(rng, 0.5 + rng.exponential(0.8), rng.uniform(-TRACK_ETA, TRACK_ETA),
                     rng.uniform(0.0, 2.0 * math.pi))
              for _ in range(NUM_TRACKS if kind == "full" else int(rng.poisson(PILEUP_MEAN)))]
    tracks = (own_tracks + jet_tracks + pileup)[:NUM_TRACKS]

    # send jets in falling et
    jets.sort(key=lambda jet: -jet["et"])
    jet_records = []
    for jet in jets[:NUM_JETS]:
        eta, phi = _around(rng, jet["eta"], jet["phi"], JET_AXIS_RESOLUTION)
        jet_records.append(Jet(valid=1, et=max(1, min(127, int(round(jet["et"] / 2.0)))),
                               eta=_eta_count(eta), phi=_phi_count(phi)))
    jet_records += [Jet() for _ in range(NUM_JETS - len(jet_records))]
    return Event(tag=tag, tracks=tracks, muons=muons, jets=jet_records), truth


# Directed events

DIRECTED = ("tie_tracks", "tie_jets", "tie_scores", "dense26", "wrap_phi", "window_edge", "sparse12", "empty",
            "dense_cut", "dense_window")


def _filler(count, keep_out, start=0):
    # Spread prompt tracks over the ring, at least 60 counts in phi from every point in keep_out.
    tracks = []
    step = 0
    while len(tracks) < count:
        phi = (start + 37 * step) % 2048
        eta = (53 * step) % 600 - 300
        step += 1
        if all(abs((phi - other + 1024) % 2048 - 1024) > 60 for other in keep_out):
            tracks.append(Track(1, 2 + step % 9, eta, phi, (step % 7) - 3, 2))
    return tracks


def _directed_tie_tracks():
    muons = [Muon(1, 40, 100, 1000, 0, 12), Muon(), Muon(), Muon(1, 30, -200, 300, 1, 10)]
    tracks = [Track(1, 20, 103, 1000, 30, 1), Track(1, 20, 97, 1000, 60, 1), Track(1, 20, 100, 1003, 90, 1),
              Track(1, 15, -200, 304, 40, 2), Track(1, 15, -200, 296, 8, 2)]
    tracks += _filler(40, [1000, 300])
    jets = [Jet(1, 30, 110, 1010), Jet(1, 25, -190, 320)]
    return tracks, muons, jets


def _directed_tie_jets(cone):
    muons = [Muon(), Muon(), Muon(1, 50, 0, 500, 0, 9), Muon(), Muon(), Muon(1, 60, 300, 1500, 1, 14)]
    tracks = [Track(1, 25, 1, 501, 12, 1), Track(1, 30, 301, 1499, -20, 2)] + _filler(30, [500, 1500])
    jets = [Jet() for _ in range(NUM_JETS)]
    jets[2] = Jet(1, 40, 0, 520)
    jets[5] = Jet(1, 20, 20, 500)
    jets[7] = Jet(1, 60, 0, 480)
    jets[1] = Jet(1, 35, 300, (1500 + cone) % 2048)
    jets[4] = Jet(1, 45, 300 + cone - 1, 1500)
    return tracks, muons, jets


def _directed_tie_scores():
    twin = Muon(1, 36, 50, 700, 0, 11)
    loner = Muon(1, 24, -400, 1800, 0, 7)
    muons = [twin, loner, Muon(1, 70, 80, 720, 1, 15), twin, Muon(1, 16, 30, 690, 0, 3),
             loner, twin, Muon(1, 90, -60, 1200, 1, 13)]
    muons = [Muon(m.valid, m.pt, m.eta, m.phi, slot % 2, m.quality) for slot, m in enumerate(muons)]
    tracks = [Track(1, 18, 51, 701, 25, 1), Track(1, 35, 80, 721, 3, 0), Track(1, 8, 30, 690, -50, 3),
              Track(1, 45, -60, 1200, 0, 0), Track(1, 12, -400, 1801, 70, 2)]
    tracks += _filler(50, [700, 1200, 1800])
    jets = [Jet(1, 50, 60, 710), Jet(1, 80, -50, 1190)]
    return tracks, muons, jets


def _directed_dense26():
    # Pack 26 tracks into 60 degrees and put the muon on the 23rd of them.
    dense = [Track(1, 4 + k % 5, (k * 41) % 400 - 200, 600 + 13 * k, (k % 5) - 2, 2) for k in range(26)]
    own = dense[22]
    dense[22] = Track(1, 30, own.eta, own.phi, 45, 1)
    muons = [Muon(1, 60, own.eta + 1, own.phi + 1, 0, 12), Muon(1, 20, dense[3].eta, dense[3].phi - 2, 1, 8)]
    others = [Track(1, 3, (k * 67) % 500 - 250, (1000 + 15 * k) % 2048, 0, 3) for k in range(70)]
    jets = [Jet(1, 70, own.eta + 10, own.phi - 20), Jet(1, 30, 0, 1400)]
    return dense + others, muons, jets


def _directed_wrap_phi():
    muons = [Muon(1, 44, 50, 2040, 0, 12), Muon(1, 32, -80, 3, 1, 10), Muon(1, 28, 0, 0, 0, 6)]
    tracks = [Track(1, 22, 50, 5, 40, 1), Track(1, 16, -80, 2045, -30, 1), Track(1, 12, 4, 2047, 5, 2),
              Track(1, 9, 200, 8, 0, 2)]
    tracks += [Track(1, 3, (k * 29) % 400 - 200, 100 + 21 * k, 1, 3) for k in range(80)]
    jets = [Jet(1, 40, 40, 30), Jet(1, 35, -60, 2030), Jet(1, 20, 0, 2000)]
    return tracks, muons, jets


def _largest_inside(window):
    return max(((x, y) for x in range(window) for y in range(window) if x * x + y * y < window * window),
               key=lambda pair: (pair[0] ** 2 + pair[1] ** 2, pair[1]))


def _directed_window_edge(window, cone):
    window = max(1, min(255, window))
    cone = max(1, min(255, cone))
    x, y = _largest_inside(window)
    muons = [Muon(1, 50, 0, 10, 0, 12), Muon(1, 40, 100, 2040, 1, 9), Muon(1, 30, -300, 1000, 0, 5)]
    tracks = [Track(1, 20, 0, (10 + window) % 2048, 80, 1), Track(1, 18, x, (10 - y) % 2048, 20, 1),
              Track(1, 25, 100, (2040 + window) % 2048, 60, 0), Track(1, 14, -300, 1003, -10, 2)]
    tracks += _filler(30, [10, 2040, 1000], start=400)
    jets = [Jet(1, 30, 0, (10 + cone) % 2048), Jet(1, 45, -300 + cone - 1, 1000)]
    return tracks, muons, jets


def _directed_sparse12():
    muons = [Muon(1, 40, 0, 101, 0, 12)]
    tracks = [Track(1, 30, 0, 106, 35, 1), Track(1, 10, 40, 101, 2, 1)]
    tracks += [Track(1, 4, 90 + 15 * k, phi, 0, 2) for k, phi in enumerate((100, 102, 103, 104, 105, 107,
                                                                               108, 109, 110, 111))]
    jets = [Jet(1, 35, 0, 105)]
    return tracks, muons, jets


def _directed_dense_cut(window):
    # Fill the eight scanned sectors with tracks that end inside the window,
    # and put the closest track just beyond them.
    window = max(16, min(255, window))
    below = [Track(1, 5, 0, 100 + 10 * k, 0, 2) for k in range(12)]
    band = [Track(1, 6, window - 1, 1000 - window - 2 + (k * (2 * window - 2)) // 47, (k % 7) - 3, 2)
            for k in range(48)]
    beyond = [Track(1, 25, 0, 1000 + window - 2, 40, 1)]
    beyond += [Track(1, 4, 200, 1000 + window + k, 0, 3) for k in range(5)]
    far = [Track(1, 3, 0, 1400 + 10 * k, 1, 3) for k in range(30)]
    muons = [Muon(1, 50, 0, 1000, 0, 12), Muon(1, 30, 0, 1450, 1, 9)]
    jets = [Jet(1, 40, 10, 1010), Jet(1, 25, 0, 1460)]
    return below + band + beyond + far, muons, jets


def _directed_dense_window(window):
    # Put all 96 tracks inside the window of the first muon.
    window = max(2, min(255, window))
    half = max(h for h in range(window) if 2 * h * h < window * window)
    tracks = [Track(1, 4 + k % 6, (k * 7) % (2 * half + 1) - half, 1000 - half + (k * 2 * half) // 95,
                    (k % 9) - 4, k % 4) for k in range(96)]
    muons = [Muon(1, 45, 0, 1000, 1, 11)]
    jets = [Jet(1, 50, 5, 1000)]
    return tracks, muons, jets


def directed_event(name, tag, track_window=32, jet_cone=128):
    if name == "tie_tracks":
        tracks, muons, jets = _directed_tie_tracks()
    elif name == "tie_jets":
        tracks, muons, jets = _directed_tie_jets(max(1, min(255, jet_cone)))
    elif name == "tie_scores":
        tracks, muons, jets = _directed_tie_scores()
    elif name == "dense26":
        tracks, muons, jets = _directed_dense26()
    elif name == "wrap_phi":
        tracks, muons, jets = _directed_wrap_phi()
    elif name == "window_edge":
        tracks, muons, jets = _directed_window_edge(track_window, jet_cone)
    elif name == "sparse12":
        tracks, muons, jets = _directed_sparse12()
    elif name == "empty":
        tracks, muons, jets = [], [], []
    elif name == "dense_cut":
        tracks, muons, jets = _directed_dense_cut(track_window)
    elif name == "dense_window":
        tracks, muons, jets = _directed_dense_window(track_window)
    else:
        raise ValueError(f"directed event {name!r}, expected one of {DIRECTED}")
    muons = list(muons) + [Muon() for _ in range(NUM_MUONS - len(muons))]
    jets = list(jets) + [Jet() for _ in range(NUM_JETS - len(jets))]
    return Event(tag=tag, tracks=tracks, muons=muons, jets=jets), [0] * NUM_MUONS
