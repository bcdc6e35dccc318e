"""Control frames."""

import struct
from dataclasses import dataclass

ETHERTYPE = 0x88B5
BOARD_MAC = bytes.fromhex("020000000001")
BROADCAST_MAC = b"\xff" * 6
HEADER_BYTES = 14
COUNT_BYTES = 4
ENTRY_BYTES = 8
MAX_REQUESTS = 64

# The interface appends the 4-byte FCS, so a frame handed to it needs 60 bytes.
MIN_FRAME_BYTES = 60

READ = 0x01
WRITE = 0x02
ANSWER_FLAG = 0x80
STATUS_OK = 0
STATUS_BUS_ERROR = 1


class FrameError(Exception):
    pass


@dataclass(frozen=True)
class Request:
    operation: int
    address: int
    data: int = 0


@dataclass(frozen=True)
class Response:
    operation: int
    status: int
    address: int
    data: int

    @property
    def bus_error(self):
        return self.status == STATUS_BUS_ERROR


@dataclass
class ControlFrame:
    destination: bytes
    source: bytes
    sequence: int
    entries: list


def read_request(address):
    return Request(READ, address, 0)


def write_request(address, data):
    return Request(WRITE, address, data)


def parse_mac(text):
    parts = text.replace("-", ":").split(":")
    if len(parts) != 6 or not all(len(part) == 2 for part in parts):
        raise ValueError(f"MAC address {text!r}, expected six hex bytes such as 02:00:00:00:00:01")
    return bytes(int(part, 16) for part in parts)


def format_mac(address):
    return ":".join(f"{byte:02x}" for byte in address)


def _check_fields(sequence, entries):
    if not 0 <= sequence <= 0xFFFF:
        raise ValueError(f"sequence number {sequence} does not fit 16 bits")
    if not 1 <= len(entries) <= MAX_REQUESTS:
        raise ValueError(f"{len(entries)} entries, a frame holds 1 to {MAX_REQUESTS}")
    for entry in entries:
        if not (0 <= entry.operation <= 0xFF and 0 <= entry.address <= 0xFFFF and 0 <= entry.data <= 0xFFFFFFFF):
            raise ValueError(f"{entry} does not fit the 8-byte entry")


def _frame(destination, source, sequence, body):
    frame = destination + source + struct.pack(">HHH", ETHERTYPE, sequence, len(body) // ENTRY_BYTES) + body
    return frame + bytes(max(0, MIN_FRAME_BYTES - len(frame)))


def encode_request(destination, source, sequence, requests):
    _check_fields(sequence, requests)
    body = b"".join(struct.pack(">BBHI", request.operation, 0, request.address, request.data)
                    for request in requests)
    return _frame(destination, source, sequence, body)


def encode_answer(destination, source, sequence, responses):
    _check_fields(sequence, responses)
    body = b"".join(struct.pack(">BBHI", response.operation, response.status, response.address, response.data)
                    for response in responses)
    return _frame(destination, source, sequence, body)


def _split(frame):
    # Return the header fields and the N entries, ignoring any bytes after them.
    if len(frame) < HEADER_BYTES + COUNT_BYTES:
        raise FrameError(f"{len(frame)} bytes, too short for a control frame")
    destination, source = bytes(frame[0:6]), bytes(frame[6:12])
    ethertype, sequence, count = struct.unpack(">HHH", frame[12:18])
    if ethertype != ETHERTYPE:
        raise FrameError(f"EtherType 0x{ethertype:04x}, expected 0x{ETHERTYPE:04x}")
    if not 1 <= count <= MAX_REQUESTS:
        raise FrameError(f"count {count}, expected 1 to {MAX_REQUESTS}")
    end = HEADER_BYTES + COUNT_BYTES + ENTRY_BYTES * count
    if len(frame) < end:
        raise FrameError(f"{len(frame)} bytes cannot hold {count} entries")
    entries = [struct.unpack(">BBHI", frame[start:start + ENTRY_BYTES])
               for start in range(HEADER_BYTES + COUNT_BYTES, end, ENTRY_BYTES)]
    return destination, source, sequence, entries


def decode_request(frame):
    destination, source, sequence, entries = _split(frame)
    requests = [Request(operation, address, data) for operation, _, address, data in entries]
    return ControlFrame(destination, source, sequence, requests)


def decode_answer(frame):
    destination, source, sequence, entries = _split(frame)
    responses = []
    for operation, status, address, data in entries:
        if not operation & ANSWER_FLAG:
            raise FrameError(f"operation 0x{operation:02x} at 0x{address:04x} lacks the answer flag")
        if status not in (STATUS_OK, STATUS_BUS_ERROR):
            raise FrameError(f"status {status} at 0x{address:04x}")
        responses.append(Response(operation, status, address, data))
    return ControlFrame(destination, source, sequence, responses)
