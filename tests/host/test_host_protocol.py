# Control frame encoding tests

import pytest

from tools.host import protocol
from tools.host.protocol import FrameError, Request, Response

BOARD = bytes.fromhex("020000000001")
HOST = bytes.fromhex("0200000000fe")


def padded(text):
    frame = bytes.fromhex(text.replace(" ", ""))
    return frame + bytes(60 - len(frame))


def test_read_request_bytes():
    frame = protocol.encode_request(BOARD, HOST, 0x1234, [protocol.read_request(0x0000)])
    assert frame == padded("020000000001 0200000000fe 88b5 1234 0001 01 00 0000 00000000")
    assert len(frame) == 60


def test_write_and_read_request_bytes():
    requests = [protocol.write_request(0x0002, 0xDEADBEEF), protocol.read_request(0x4421)]
    frame = protocol.encode_request(BOARD, HOST, 0xFFFF, requests)
    assert frame == padded("020000000001 0200000000fe 88b5 ffff 0002 02 00 0002 deadbeef 01 00 4421 00000000")


def test_answer_bytes_decode():
    frame = padded("0200000000fe 020000000001 88b5 1234 0003 "
                   "82 00 0002 deadbeef 81 00 0000 534c5431 81 01 0005 00000000")
    answer = protocol.decode_answer(frame)
    assert answer.destination == HOST and answer.source == BOARD and answer.sequence == 0x1234
    assert answer.entries == [Response(0x82, 0, 0x0002, 0xDEADBEEF), Response(0x81, 0, 0x0000, 0x534C5431),
                              Response(0x81, 1, 0x0005, 0)]
    assert [response.bus_error for response in answer.entries] == [False, False, True]


def test_answer_encode_matches_hand_bytes():
    responses = [Response(0x81, 0, 0x0000, 0x534C5431)]
    assert protocol.encode_answer(HOST, BOARD, 7, responses) == padded(
        "0200000000fe 020000000001 88b5 0007 0001 81 00 0000 534c5431")


def test_full_frame_needs_no_padding():
    requests = [protocol.write_request(0x4400 + index, index * 0x01010101) for index in range(64)]
    frame = protocol.encode_request(BOARD, HOST, 3, requests)
    assert len(frame) == 14 + 4 + 8 * 64
    decoded = protocol.decode_request(frame)
    assert decoded.entries == requests and decoded.sequence == 3


@pytest.mark.parametrize("count", [1, 2, 5, 63, 64])
def test_round_trips(count):
    requests = [Request(0x01 + index % 2, (0x8000 + 37 * index) & 0xFFFF, (index * 0x9E3779B9) & 0xFFFFFFFF)
                for index in range(count)]
    decoded = protocol.decode_request(protocol.encode_request(BOARD, HOST, 0xBEEF, requests))
    assert (decoded.destination, decoded.source, decoded.sequence, decoded.entries) == (BOARD, HOST, 0xBEEF, requests)

    responses = [Response(request.operation | 0x80, index % 2, request.address, request.data)
                 for index, request in enumerate(requests)]
    decoded = protocol.decode_answer(protocol.encode_answer(HOST, BOARD, 0xBEEF, responses))
    assert decoded.entries == responses


def test_padding_and_byte_one_are_ignored():
    frame = padded("020000000001 0200000000fe 88b5 0001 0001 02 5a 0010 00000020") + b"\x55" * 20
    assert protocol.decode_request(frame).entries == [Request(0x02, 0x0010, 0x20)]


@pytest.mark.parametrize("text, reason", [
    ("020000000001 0200000000fe 88b5 0001 0000 01 00 0000 00000000", "count 0"),
    ("020000000001 0200000000fe 88b5 0001 0041 01 00 0000 00000000", "count 65"),
    ("020000000001 0200000000fe 0800 0001 0001 01 00 0000 00000000", "EtherType"),
    ("020000000001 0200000000fe 88b5 0001", "too short"),
])
def test_bad_requests_are_refused(text, reason):
    with pytest.raises(FrameError, match=reason):
        protocol.decode_request(padded(text) if reason != "too short" else bytes.fromhex(text.replace(" ", "")))


def test_short_frame_for_its_count_is_refused():
    frame = bytes.fromhex("020000000001 0200000000fe 88b5 0001 0008".replace(" ", "")) + bytes(8 * 7)
    with pytest.raises(FrameError, match="cannot hold 8"):
        protocol.decode_request(frame)


def test_bad_answers_are_refused():
    with pytest.raises(FrameError, match="answer flag"):
        protocol.decode_answer(padded("0200000000fe 020000000001 88b5 0001 0001 01 00 0000 00000000"))
    with pytest.raises(FrameError, match="status 2"):
        protocol.decode_answer(padded("0200000000fe 020000000001 88b5 0001 0001 81 02 0000 00000000"))


def test_encode_limits():
    with pytest.raises(ValueError):
        protocol.encode_request(BOARD, HOST, 0, [])
    with pytest.raises(ValueError):
        protocol.encode_request(BOARD, HOST, 0, [protocol.read_request(0)] * 65)
    with pytest.raises(ValueError):
        protocol.encode_request(BOARD, HOST, 0x10000, [protocol.read_request(0)])


def test_mac_text():
    assert protocol.parse_mac("02:00:00:00:00:01") == BOARD
    assert protocol.format_mac(HOST) == "02:00:00:00:00:fe"
    with pytest.raises(ValueError):
        protocol.parse_mac("02:00:00:00:01")
