"""Correlator host command line."""

import argparse
import sys

from model import forest as forest_module

from .compare import compare, report_lines
from .forest_loader import ForestError, load_forest
from .model_adapter import board_config
from .protocol import DEFAULT_BOARD_IP, UDP_PORT, board_mac, format_mac, parse_ip, read_request, write_request
from .registers import BusError, NoAnswer, ProtocolError, RegisterClient
from .spy import SPY_CONTROL, SpyError, load_dump, read_spy, save_dump
from .transport import UdpTransport

FAILED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def number(text):
    return int(text, 0)


def bounded(limit, name, low=0):
    def parse(text):
        value = int(text, 0)
        if not low <= value <= limit:
            raise argparse.ArgumentTypeError(f"{name} {text} outside {low} to 0x{limit:x}")
        return value
    return parse


def build_parser():
    link = argparse.ArgumentParser(add_help=False)
    link.add_argument("--board", type=parse_ip, default=DEFAULT_BOARD_IP, help="board IPv4 address")
    link.add_argument("--port", type=bounded(0xFFFF, "port", low=1), default=UDP_PORT, help="board UDP port")
    link.add_argument("--timeout", type=float, default=0.05, help="seconds to wait for an answer")
    link.add_argument("--retries", type=int, default=3, help="resends of an unanswered frame")

    parser = argparse.ArgumentParser(prog="python3 -m tools.host")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("read", parents=[link], help="read registers")
    command.add_argument("address", type=bounded(0xFFFF, "address"))
    command.add_argument("count", type=bounded(0x10000, "count", low=1), nargs="?", default=1,
                         help="consecutive addresses to read")

    command = commands.add_parser("write", parents=[link], help="write registers")
    command.add_argument("address", type=bounded(0xFFFF, "address"))
    command.add_argument("data", type=bounded(0xFFFFFFFF, "data"), nargs="+", help="words for consecutive addresses")

    command = commands.add_parser("load-forest", parents=[link], help="load and select a forest")
    command.add_argument("forest", help="forest file in the model's JSON format")
    command.add_argument("--bank", type=int, choices=(0, 1), help="bank to load, the inactive one by default")
    command.add_argument("--no-select", action="store_true", help="load and check, but keep the active bank")

    command = commands.add_parser("spy-dump", parents=[link], help="freeze and read the spy buffers")
    command.add_argument("--out", required=True, help="dump file to write")
    command.add_argument("--no-freeze", action="store_true", help="read without sending a freeze")
    command.add_argument("--rearm", action="store_true", help="re-arm the spy after reading")

    command = commands.add_parser("spy-compare", parents=[link], help="compare spied outputs with the model")
    command.add_argument("--dump", help="compare a dump file instead of the board")
    command.add_argument("--out", help="also write the spy contents read from the board to this dump file")
    command.add_argument("--no-freeze", action="store_true", help="read without sending a freeze")
    command.add_argument("--forest", help="forest file to use instead of the spied bank")
    command.add_argument("--track-window", type=number, help="TRACK_WINDOW to use instead of the spied value")
    command.add_argument("--jet-cone", type=number, help="JET_CONE to use instead of the spied value")
    command.add_argument("--nf", type=number, choices=forest_module.FEATURE_COUNTS,
                         help="feature count to use instead of BUILD")
    command.add_argument("--sort", choices=("bit", "count"), default="bit", help="order of the bit table")
    return parser


def open_client(options, transport):
    if transport is None:
        try:
            transport = UdpTransport(options.board, options.port)
        except OSError as error:
            raise CannotRun(f"cannot open a UDP socket to {options.board}:{options.port}: {error}") from None
    print(f"{options.command}: board {options.board} port {options.port}, "
          f"MAC {format_mac(board_mac(options.board))}", flush=True)
    return RegisterClient(transport, options.timeout, options.retries)


def print_responses(requests, responses):
    failed = 0
    for request, response in zip(requests, responses):
        status = "bus_error" if response.bus_error else "ok"
        failed += response.bus_error
        print(f"0x{request.address:04x} 0x{response.data:08x} {status}")
    return FAILED if failed else 0


def run_read(options, client):
    requests = [read_request(options.address + offset) for offset in range(options.count)]
    return print_responses(requests, client.execute(requests))


def run_write(options, client):
    requests = [write_request(options.address + offset, data) for offset, data in enumerate(options.data)]
    return print_responses(requests, client.execute(requests))


def run_load_forest(options, client):
    forest = forest_module.load(options.forest)
    print(f"load-forest: {options.forest}, {forest.features} features", flush=True)
    load_forest(client, forest, options.bank, not options.no_select, log=log)
    print(f"load-forest: done in {client.frames_sent} frames, {client.resends} resent")
    return 0


def run_spy_dump(options, client):
    dump = read_spy(client, not options.no_freeze, log=log)
    save_dump(dump, options.out)
    print(f"spy-dump: wrote {len(dump.events)} events to {options.out}")
    if options.rearm:
        client.write(SPY_CONTROL, 2)
        print("spy-dump: re-armed")
    return 0


def run_spy_compare(options, client):
    if options.dump:
        dump = load_dump(options.dump)
        print(f"spy-compare: {len(dump.events)} events from {options.dump}", flush=True)
    else:
        dump = read_spy(client, not options.no_freeze, log=log)
        if options.out:
            save_dump(dump, options.out)
            print(f"spy-compare: wrote {options.out}")

    # settings, spied unless given
    forest = forest_module.load(options.forest) if options.forest else dump.forest
    track_window = dump.track_window if options.track_window is None else options.track_window
    jet_cone = dump.jet_cone if options.jet_cone is None else options.jet_cone
    nf = dump.nf if options.nf is None else options.nf
    if nf not in forest_module.FEATURE_COUNTS:
        print(f"spy-compare: NF {nf} from BUILD, give --nf", file=sys.stderr)
        return CANNOT_RUN
    forest_module.check_scorer(forest, nf)
    print(f"spy-compare: TRACK_WINDOW {track_window}, JET_CONE {jet_cone}, NF {nf}, "
          f"forest {options.forest or f'of bank {dump.active_bank}'}", flush=True)

    result = compare(dump, board_config(track_window, jet_cone, forest, nf))
    for line in report_lines(result, options.sort):
        print(line)
    return 0 if result.passed else FAILED


def log(text):
    print(text, flush=True)


COMMANDS = {
    "read": run_read,
    "write": run_write,
    "load-forest": run_load_forest,
    "spy-dump": run_spy_dump,
    "spy-compare": run_spy_compare,
}


def main(argv=None, transport=None):
    options = build_parser().parse_args(argv)
    client = None
    try:
        if not (options.command == "spy-compare" and options.dump):
            client = open_client(options, transport)
        return COMMANDS[options.command](options, client)
    except (BusError, ForestError) as error:
        print(f"{options.command}: {error}", file=sys.stderr)
        return FAILED
    except (CannotRun, NoAnswer, ProtocolError, SpyError, OSError, KeyError, ValueError) as error:
        print(f"{options.command}: {error}", file=sys.stderr)
        return CANNOT_RUN
    finally:
        # Close only a transport opened here, never one handed in.
        if client is not None and transport is None:
            client.transport.close()


if __name__ == "__main__":
    sys.exit(main())
