# Specification arithmetic for the model tests

import math

SYNC = 0xB2
FRAME_BITS = 216
PAYLOAD_BITS = 184

# field name, width, signed; None marks reserved bits
FIELDS = {
    "track": [("valid", 1, False), ("pt", 8, False), ("eta", 11, True), ("phi", 11, False),
              ("d0", 9, True), ("sigma", 4, False), (None, 2, False)],
    "muon": [("valid", 1, False), ("pt", 9, False), ("eta", 11, True), ("phi", 11, False),
             ("charge", 1, False), ("quality", 4, False), (None, 55, False)],
    "jet": [("valid", 1, False), ("et", 7, False), ("eta", 11, True), ("phi", 11, False)],
    "candidate": [("valid", 1, False), ("slot", 3, False), ("jet", 4, False), ("score", 10, True),
                  ("pt", 9, False), ("eta", 11, True), ("phi", 11, False), ("quality", 4, False),
                  ("charge", 1, False), ("ptrel", 9, False), ("ips", 8, False), ("track", 7, False),
                  ("n_window", 6, False), (None, 8, False)],
}
RECORD_BITS = {"track": 46, "muon": 92, "jet": 30, "candidate": 92}
PER_LANE = {"track": 4, "muon": 2, "jet": 6, "candidate": 2}


def crc16_bits(bits, crc=0xFFFF):
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def msb_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def frame(tag, payload):
    header = (SYNC << 8) | tag
    body = (header << PAYLOAD_BITS) | payload
    return (body << 16) | crc16_bits(msb_bits(body, 200))


def pack_fields(kind, values):
    word = 0
    for name, width, signed in FIELDS[kind]:
        value = 0 if name is None else values[name]
        if signed:
            assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (name, value)
        else:
            assert 0 <= value < (1 << width), (name, value)
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def unpack_fields(kind, word):
    values = {}
    position = RECORD_BITS[kind]
    for name, width, signed in FIELDS[kind]:
        position -= width
        value = (word >> position) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        if name is not None:
            values[name] = value
    return values


def payload(kind, words):
    bits = RECORD_BITS[kind]
    result = 0
    for k, word in enumerate(words):
        result |= word << (PAYLOAD_BITS - bits * (k + 1))
    return result


def saturate(value):
    return max(-255, min(255, value))


def deltas(mu_eta, mu_phi, eta, phi):
    deta = saturate(mu_eta - eta)
    dphi = (mu_phi - phi) % 2048
    if dphi >= 1024:
        dphi -= 2048
    dphi = saturate(dphi)
    return deta, dphi, deta * deta + dphi * dphi


def sine_entry(index):
    theta = (2 * math.pi / 2048) * math.sqrt(64 * index + 32)
    return min(511, math.floor(512 * math.sin(theta) + 0.5))


def ptrel(pt, dr2_jet):
    if dr2_jet is None:
        return 0
    return (pt * sine_entry(dr2_jet >> 6)) >> 9


def ips(d0, sigma):
    if d0 is None:
        return 0
    return min(255, (4 * min(abs(d0), 255)) // (sigma + 1))


def signed_saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sector_info(tracks):
    boundary = [None] * 16
    present = [False] * 16
    for a in range(16):
        for j in range(6):
            track = tracks[6 * a + j]
            if track.valid:
                boundary[a] = track.phi
                present[a] = True
                break
    count = max((a + 1 for a in range(16) if present[a]), default=0)
    return boundary, present, count


def home_sector(phi, boundary, present, count):
    if count == 0:
        return None
    below = [a for a in range(count) if present[a] and boundary[a] <= phi]
    if below:
        return max(below)
    return max(a for a in range(count) if present[a])


def scan_list(g, count):
    if count <= 8:
        return list(range(count))
    return [(g + c) % count for c in range(8)]


def scanned_ranks(tracks, phi, window):
    # the scan starts at the window's lower edge
    boundary, present, count = sector_info(tracks)
    g = home_sector((phi - min(window, 255)) % 2048, boundary, present, count)
    if g is None:
        return []
    return [6 * a + j for a in scan_list(g, count) for j in range(6)]


def scan_stops_inside(muon, tracks, window):
    # walk the scanned sectors backwards to the last valid track read
    if not muon.valid:
        return False
    boundary, present, count = sector_info(tracks)
    if count <= 8:
        return False
    g = home_sector((muon.phi - min(window, 255)) % 2048, boundary, present, count)
    for a in reversed(scan_list(g, count)):
        for j in reversed(range(6)):
            last = tracks[6 * a + j]
            if last.valid:
                return abs(deltas(muon.eta, muon.phi, last.eta, last.phi)[1]) < min(window, 255)
    raise AssertionError("a scan of more than eight sectors read no valid track")


def best_match(muon, tracks, ranks, window):
    best = (127, None)
    inside = 0
    for rank in sorted(ranks):
        track = tracks[rank]
        if not track.valid:
            continue
        dr2 = deltas(muon.eta, muon.phi, track.eta, track.phi)[2]
        if dr2 < window * window:
            inside += 1
            if best[1] is None or dr2 < best[1]:
                best = (rank, dr2)
    return best[0], best[1], inside
