"""Directed events read from a file."""

from dataclasses import dataclass, field

from .event import NUM_JETS, NUM_MUONS, NUM_TRACKS, Event
from .records import Jet, Muon, Track


class EventFileError(Exception):
    pass


@dataclass
class FileEvent:
    name: str
    window: int
    cone: int
    mask: int = 0
    tracks: list = field(default_factory=list)
    muons: list = field(default_factory=lambda: [Muon() for _ in range(NUM_MUONS)])
    jets: list = field(default_factory=lambda: [Jet() for _ in range(NUM_JETS)])
    # slot: (scan_cut, track rank) worked out by hand
    expected: dict = field(default_factory=dict)

    def event(self, tag):
        return Event(tag=tag, tracks=list(self.tracks), muons=list(self.muons), jets=list(self.jets))


def _numbers(words, count, line):
    if len(words) != count:
        raise EventFileError(f"{line}: {words[0]} takes {count - 1} numbers")
    return [int(word) for word in words[1:]]


def _event_header(words, line):
    if len(words) not in (6, 8) or words[2] != "window" or words[4] != "cone" or \
            (len(words) == 8 and words[6] != "mask"):
        raise EventFileError(f"{line}: expected event NAME window W cone C [mask HEX]")
    mask = int(words[7], 16) if len(words) == 8 else 0
    return FileEvent(words[1], int(words[3]), int(words[5]), mask)


def load(path):
    events = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            line = f"{path}:{number}"
            try:
                if words[0] == "event":
                    current = _event_header(words, line)
                    if current.name in events:
                        raise EventFileError(f"{line}: event {current.name} given twice")
                    events[current.name] = current
                    continue
                if current is None:
                    raise EventFileError(f"{line}: {words[0]} before the first event line")

                # Add the objects of the current event
                if words[0] == "muon":
                    slot, valid, pt, eta, phi, charge, quality = _numbers(words, 8, line)
                    current.muons[slot] = Muon(valid, pt, eta, phi % 2048, charge, quality)
                elif words[0] == "track":
                    pt, eta, phi, d0, sigma = _numbers(words, 6, line)
                    current.tracks.append(Track(1, pt, eta, phi % 2048, d0, sigma))
                elif words[0] == "row":
                    count, pt, eta, phi, step, d0, sigma = _numbers(words, 8, line)
                    current.tracks += [Track(1, pt, eta, (phi + step * k) % 2048, d0, sigma) for k in range(count)]
                elif words[0] == "jet":
                    slot, et, eta, phi = _numbers(words, 5, line)
                    current.jets[slot] = Jet(1, et, eta, phi % 2048)
                elif words[0] == "expect":
                    if len(words) != 6 or words[2] != "scan_cut" or words[4] != "track":
                        raise EventFileError(f"{line}: expected expect SLOT scan_cut FLAG track RANK")
                    current.expected[int(words[1])] = (int(words[3]), int(words[5]))
                else:
                    raise EventFileError(f"{line}: cannot parse {words[0]!r}")
            except (ValueError, IndexError) as error:
                raise EventFileError(f"{line}: {error}") from None
            if len(current.tracks) > NUM_TRACKS:
                raise EventFileError(f"{line}: event {current.name} has more than {NUM_TRACKS} tracks")
    if not events:
        raise EventFileError(f"{path}: no events")
    return events
