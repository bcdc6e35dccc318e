# Fake board behind an in-memory loopback or a UDP socket

import socket
import struct
import threading

BOARD_IP = "192.168.10.1"

BOARD_ID = 0x534C5431
FOREST_BASE = 0x4000
FOREST_END = 0x4800
SPY_EVENTS = 48


class FakeSpy:
    """Spy memories holding `records` (oldest first), the newest one in `last_slot`."""

    def __init__(self, records, last_slot, freeze_reads=2):
        self.slots = {}
        for index, record in enumerate(records):
            self.slots[(last_slot - len(records) + 1 + index) % SPY_EVENTS] = record
        self.last_slot = last_slot
        self.recorded = len(records)
        self.frozen_tag = records[-1]["bundle_tag"] if records else 0
        self.state = "armed"
        self.freeze_reads = freeze_reads
        self.countdown = 0
        self.trigger_mask = 0

    def control(self):
        # A freeze completes after a few polls, as an event would have to arrive first.
        if self.state == "freezing":
            self.countdown -= 1
            if self.countdown <= 0:
                self.state = "frozen"
        armed = self.state == "armed"
        frozen = self.state == "frozen"
        return (self.frozen_tag << 8 if frozen else 0) | (frozen << 1) | armed

    def read(self, address):
        if address == 0x2000:
            return 0, self.control()
        if address == 0x2001:
            return 0, self.trigger_mask
        if address == 0x2002:
            return 0, (self.recorded << 8) | self.last_slot
        if 0x8000 <= address < 0xE000:
            slot, lane, word, half = (address - 0x8000) >> 9, (address >> 4) & 0x1F, (address >> 1) & 7, address & 1
            if lane >= 30 or word >= 6:
                return 1, 0
            record = self.slots.get(slot)
            if record is None:
                return 0, 0
            word36 = (record["inputs"][lane] >> (180 - 36 * word)) & ((1 << 36) - 1)
            return 0, word36 >> 18 if half == 0 else word36 & 0x3FFFF
        if 0xE000 <= address <= 0xFFFF:
            slot, k = (address - 0xE000) >> 6, address & 0x3F
            if slot >= SPY_EVENTS or k > 46:
                return 1, 0
            record = self.slots.get(slot)
            if record is None:
                return 0, 0
            if k < 44:
                payload = record["outputs"][k // 11]
                return 0, (payload >> (18 * (10 - k % 11))) & 0x3FFFF
            if k == 44:
                return 0, (record.get("dense", 0) << 16) | (record["bundle_tag"] << 8) | record["output_tag"]
            return 0, record["mask"] >> 18 if k == 45 else record["mask"] & 0x3FFFF
        return None

    def write(self, address, data):
        if address == 0x2000:
            if data & 2:
                self.state = "armed"
            if data & 1 and self.state == "armed":
                self.state = "freezing"
                self.countdown = self.freeze_reads
            return 0
        if address == 0x2001:
            self.trigger_mask = data & 0xF
            return 0
        if address == 0x2002 or address >= 0x8000:
            return 1
        return None


class FakeBoard:
    def __init__(self, spy=None, nf=8):
        self.nf = nf
        self.scratch = 0
        self.track_window = 32
        self.jet_cone = 128
        self.active_bank = 0
        self.requested_bank = None
        self.tables = {}
        self.spy = spy
        self.stalled_selects = 0
        self.lost_answers = 0
        self.frames = 0
        self.requests = []

    # register map
    def access(self, operation, address, data):
        write = operation == 0x02
        self.requests.append((operation, address, data))
        if self.spy is not None:
            answer = self.spy.write(address, data) if write else self.spy.read(address)
            if answer is not None:
                return answer if not write else (answer, data)
        if FOREST_BASE <= address < FOREST_END:
            return self.table_access(write, address, data)
        if address == 0x0002:
            if write:
                self.scratch = data
            return 0, data if write else self.scratch
        if address in (0x0010, 0x0011):
            name = "track_window" if address == 0x0010 else "jet_cone"
            if write:
                setattr(self, name, min(255, data))
                return 0, data
            return 0, getattr(self, name)
        if address == 0x0012:
            return self.select(data & 1) if write else (0, self.shown_bank())
        constants = {0x0000: BOARD_ID, 0x0001: self.nf | (5 << 4), 0x0003: 0xF, 0x0020: (1 << 30) - 1,
                     0x0021: 0, 0x0022: 1234, 0x0023: 0x00420011}
        if address in constants:
            return (1, data) if write else (0, constants[address])
        return (1, data) if write else (1, 0)

    def shown_bank(self):
        return self.active_bank if self.requested_bank is None else self.requested_bank

    def select(self, bank):
        # A stalled select keeps the requested bank and refuses table writes until it switches.
        if self.requested_bank is None and bank == self.active_bank:
            return 0, bank
        self.requested_bank = bank
        if self.stalled_selects:
            self.stalled_selects -= 1
            return 1, bank
        self.active_bank, self.requested_bank = bank, None
        return 0, bank

    def table_access(self, write, address, data):
        offset = address - FOREST_BASE
        bank, node = offset // 0x400, offset % 0x20
        if node == 0:
            return (1, data) if write else (1, 0)
        if write:
            if self.requested_bank is not None or bank == self.active_bank:
                return 1, data
            self.tables[address] = data & 0xFFF
            return 0, data
        value = self.tables.get(address, 0)
        if node >= 16 and value & 0x800:
            value |= 0xFFFFF000
        return 0, value

    # control datagrams, dropped as the board drops them when the length does not fit the count
    def handle(self, payload):
        if len(payload) < 4:
            return None
        sequence, count = struct.unpack(">HH", payload[:4])
        if not 1 <= count <= 64 or len(payload) != 4 + 8 * count:
            return None
        self.frames += 1
        body = b""
        for start in range(4, 4 + 8 * count, 8):
            operation, _, address, data = struct.unpack(">BBHI", payload[start:start + 8])
            if operation in (0x01, 0x02):
                status, result = self.access(operation, address, data)
            else:
                status, result = 1, data
            body += struct.pack(">BBHI", operation | 0x80, status, address, result)
        if self.lost_answers:
            self.lost_answers -= 1
            return None
        return struct.pack(">HH", sequence, count) + body


class Loopback:
    """Transport that hands each payload to the fake board and queues its answer."""

    peer = f"{BOARD_IP} (loopback)"

    def __init__(self, board):
        self.board = board
        self.queue = []
        self.sent = []

    def send(self, payload):
        self.sent.append(bytes(payload))
        answer = self.board.handle(bytes(payload))
        if answer is not None:
            self.queue.append(answer)

    def receive(self, timeout):
        return self.queue.pop(0) if self.queue else None

    def close(self):
        pass


class UdpBoard:
    """Fake board answering on a UDP socket of the loopback interface, from a thread."""

    def __init__(self, board):
        self.board = board
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.socket.settimeout(0.05)
        self.port = self.socket.getsockname()[1]
        self.peers = []
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def serve(self):
        while self.running:
            try:
                payload, peer = self.socket.recvfrom(2048)
            except socket.timeout:
                continue
            self.peers.append(peer)
            answer = self.board.handle(payload)
            if answer is not None:
                self.socket.sendto(answer, peer)

    def close(self):
        self.running = False
        self.thread.join()
        self.socket.close()


def loaded_board(records, forest, last_slot=17, nf=8):
    """Fake board with `forest` in bank 1, bank 1 active, and the spy holding `records`."""
    board = FakeBoard(FakeSpy(records, last_slot), nf)
    for tree_index, tree in enumerate(forest.trees):
        base = 0x4400 + 0x20 * tree_index
        for node in range(1, 16):
            board.access(0x02, base + node, (tree.feature[node] << 8) | tree.threshold[node])
        for leaf in range(16):
            board.access(0x02, base + 16 + leaf, tree.leaf[leaf] & 0xFFF)
    board.access(0x02, 0x0012, 1)
    board.requests.clear()
    return board
