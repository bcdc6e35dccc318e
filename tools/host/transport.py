"""Frame transports."""

import select
import socket
import time

from .protocol import ETHERTYPE


class Transport:
    """Carries whole Ethernet frames, without the FCS.

    mac_address is the host's own address. receive returns one frame, or None once
    the timeout has passed without one.
    """

    mac_address = bytes(6)

    def send(self, frame):
        raise NotImplementedError

    def receive(self, timeout):
        raise NotImplementedError

    def close(self):
        pass


class RawSocketTransport(Transport):
    """Linux AF_PACKET socket bound to one interface and the control EtherType.

    Opening it needs root or CAP_NET_RAW.
    """

    def __init__(self, interface):
        self.interface = interface
        self.socket = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, socket.htons(ETHERTYPE))
        try:
            self.socket.bind((interface, ETHERTYPE))
            self.mac_address = bytes(self.socket.getsockname()[4][:6])
        except OSError:
            self.socket.close()
            raise

    def send(self, frame):
        self.socket.send(frame)

    def receive(self, timeout):
        deadline = time.monotonic() + timeout
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                return None
            readable, _, _ = select.select([self.socket], [], [], remaining)
            if not readable:
                return None
            frame, address = self.socket.recvfrom(2048)

            # Skip the socket's own outgoing frames, which AF_PACKET also delivers.
            if address[2] == socket.PACKET_OUTGOING:
                continue
            return frame

    def close(self):
        self.socket.close()
