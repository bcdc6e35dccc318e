#!/usr/bin/env python3
"""Timing census of a routed ECP5 design."""

import argparse
import collections
import json
import math
import pathlib
import re
import subprocess
import sys
import time

# Clock pins by cell type. A pin named as the reference of a setup check
# in the delay file counts as a clock pin as well.
CLOCK_PORTS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK", "ECLK"},
    "SIOLOGIC": {"CLK"},
}

# Inputs that nextpnr-ecp5 0.11 times as unclocked endpoints. They carry no
# setup check in the delay file, so they are listed here, and the endpoint
# comparison with the report fails if this table misses one.
ASYNC_ENDPOINTS = {
    "TRELLIS_IO": {"I", "T"},
    "CLKDIVF": {"RST"},
    "ECLKSYNCB": {"STOP"},
}

# Outputs that nextpnr-ecp5 0.11 times as unclocked start points
ASYNC_STARTS = {
    "TRELLIS_IO": {"O"},
}

# nextpnr device options by the arch.type setting of the routed netlist
DEVICE_OPTIONS = {
    "lfe5u_12f": "--12k", "lfe5u_25f": "--25k", "lfe5u_45f": "--45k", "lfe5u_85f": "--85k",
    "lfe5um_25f": "--um-25k", "lfe5um_45f": "--um-45k", "lfe5um_85f": "--um-85k",
    "lfe5um5g_25f": "--um5g-25k", "lfe5um5g_45f": "--um5g-45k", "lfe5um5g_85f": "--um5g-85k",
}

# Trellis timing database, the source of nextpnr-ecp5's cell delays
TRELLIS_DATABASES = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]

ASYNC = "<async>"
NEVER = -math.inf
STEP_TOLERANCE = 0.002
TIMESCALES = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}


class CensusError(Exception):
    pass


def progress(message):
    print(f"census: {message}", file=sys.stderr, flush=True)


def domain_name(clock, edge):
    return ASYNC if clock is None else f"{edge} {clock}"


def hierarchy(name, depth):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    prefix = parts[:-1][:depth]
    return ".".join(prefix) if prefix else "(top)"


def location(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def read_json(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CensusError(f"{what} {path} is missing")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise CensusError(f"{what} {path} is not valid JSON: {error}") from None


# Delay file

def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_value(triple, scale, line_number, pick=max):
    match = re.fullmatch(r"\(([-+0-9.eE]*):([-+0-9.eE]*):([-+0-9.eE]*)\)\)*", triple)
    if not match:
        raise CensusError(f"delay file line {line_number}: cannot read delay {triple}")
    values = [float(value) for value in match.groups() if value]
    if not values:
        raise CensusError(f"delay file line {line_number}: empty delay {triple}")
    return pick(values) * scale


def split_pin(text, line_number):
    name = sdf_name(text)
    cell, slash, port = name.rpartition("/")
    if not slash or not cell or not port:
        raise CensusError(f"delay file line {line_number}: cannot split {text} into cell and port")
    return cell, port


def read_sdf(path, corner="max"):
    """Return interconnect delays, cell arcs, setup checks and input pin delays in ns.

    The min corner gives the smallest delays and, in place of the setup
    times, the hold times, for a hold check.
    """
    if corner not in ("max", "min"):
        raise CensusError(f"unknown delay corner {corner}")
    pick = max if corner == "max" else min
    check_field = 5 if corner == "max" else 6
    path = pathlib.Path(path)
    if not path.is_file():
        raise CensusError(f"delay file {path} is missing")
    interconnect = {}
    pin_delays = {}
    arcs = collections.defaultdict(dict)
    checks = collections.defaultdict(dict)
    cell_types = {}
    scale = None
    cell = None
    pending_type = None
    structure = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER",
                 "(DATE", "(VERSION", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", "(PERIOD", "(WIDTH")
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or set(text) == {")"}:
                continue
            fields = text.split()
            keyword = fields[0]
            if scale is None and keyword in ("(INTERCONNECT", "(IOPATH", "(PORT", "(SETUPHOLD"):
                raise CensusError(f"delay file line {line_number}: delay before TIMESCALE")
            if keyword == "(INTERCONNECT" and len(fields) >= 4:
                source = split_pin(fields[1], line_number)
                sink = split_pin(fields[2], line_number)
                interconnect[source, sink] = sdf_value(fields[3], scale, line_number, pick)
            elif keyword == "(IOPATH" and len(fields) >= 4 and cell is not None:
                arcs[cell][sdf_name(fields[1]), sdf_name(fields[2])] = sdf_value(fields[3], scale, line_number, pick)
            elif keyword == "(PORT" and len(fields) >= 3 and cell is not None:
                pin_delays[cell, sdf_name(fields[1])] = sdf_value(fields[2], scale, line_number, pick)
            elif keyword == "(SETUPHOLD" and len(fields) > check_field and cell is not None:
                data = sdf_name(fields[2].rstrip(")"))
                edge = fields[3].lstrip("(")
                clock = sdf_name(fields[4].rstrip(")"))
                if edge not in ("posedge", "negedge"):
                    raise CensusError(f"delay file line {line_number}: unknown clock edge {edge}")
                setup = sdf_value(fields[check_field], scale, line_number)
                key = (data, clock, edge)
                checks[cell][key] = max(setup, checks[cell].get(key, NEVER))
            elif keyword == "(INSTANCE":
                cell = sdf_name(text[len("(INSTANCE"):].rstrip(")").strip())
                cell_types[cell] = pending_type
            elif keyword == "(CELLTYPE":
                pending_type = text[len("(CELLTYPE"):].rstrip(")").strip().strip('"')
            elif keyword == "(TIMESCALE":
                unit = "".join(fields[1:]).rstrip(")")
                if unit not in TIMESCALES:
                    raise CensusError(f"delay file line {line_number}: unsupported timescale {unit}")
                scale = TIMESCALES[unit]
            elif keyword in structure:
                continue
            else:
                raise CensusError(f"delay file line {line_number}: cannot read: {text[:120]}")
    if not cell_types:
        raise CensusError(f"delay file {path} holds no cells")
    return interconnect, pin_delays, arcs, checks, cell_types


# Timing graph

class Graph:
    def __init__(self):
        self.pins = []
        self.index = {}
        self.edges = []
        self.starts = collections.defaultdict(list)
        self.ends = collections.defaultdict(list)
        self.pin_net = {}
        self.net_sinks = collections.defaultdict(list)
        self.net_driver = {}
        self.cells = {}
        self.missing = set()

    def pin(self, cell, port):
        key = (cell, port)
        number = self.index.get(key)
        if number is None:
            number = len(self.pins)
            self.index[key] = number
            self.pins.append(key)
            self.edges.append([])
        return number


def carry_arcs(database, speed, corner="max"):
    """Return the arcs of both halves of a CCU2C slice as nextpnr-ecp5 splits them."""
    folders = [pathlib.Path(database)] if database else [pathlib.Path(path) for path in TRELLIS_DATABASES]
    for folder in folders:
        path = folder / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
        if path.is_file():
            break
    else:
        raise CensusError(f"no Trellis timing database for speed grade {speed} in "
                          + ", ".join(str(folder) for folder in folders))
    cells = read_json(path, "Trellis timing database")
    slice_type = next((name for name in ("SCCU2C", "SLICE") if name in cells), None)
    if slice_type is None:
        raise CensusError(f"{path} has no carry slice timing")
    pick = max if corner == "max" else min
    delays = {(entry["from_pin"], entry["to_pin"]): pick(pick(entry["rising"]), pick(entry["falling"])) / 1000
              for entry in cells[slice_type] if entry.get("type") == "IOPath"}
    halves = ({}, {})
    try:
        for half in (0, 1):
            for port in "ABCD":
                halves[half][port, "F"] = delays[f"{port}{half}", f"F{half}"]
                halves[half][port, "FCO"] = delays[f"{port}{half}", "FCO"]
        halves[0]["FCI", "F"] = delays["FCI", "F0"]
        halves[0]["FCI", "FCO"] = delays["FCI", "FCO"]
        halves[1]["FCI", "F"] = delays["FCI", "F1"] - delays["FCI", "FCO"]
        halves[1]["FCI", "FCO"] = 0.0
    except KeyError as error:
        raise CensusError(f"{path} lacks the carry arc {error}") from None
    return halves


def clock_edge(parameters, clock_port):
    value = str(parameters.get(f"{clock_port}MUX", clock_port)).strip()
    return "negedge" if value == "INV" else "posedge"


def correct_carries(cells, arcs, database, speed, corner="max"):
    """Give each carry half the arcs of its place in the slice."""
    halves = None
    corrected = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB" or str(cell.get("parameters", {}).get("MODE", "")).strip() != "CCU2":
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.search(r"\.K([01])$", bel)
        if not match:
            raise CensusError(f"carry cell {name} is placed at {bel!r}, not in a slice half")
        if halves is None:
            halves = carry_arcs(database, speed, corner)
        table = halves[int(match.group(1))]
        for arc, delay in arcs.get(name, {}).items():
            if arc not in table:
                raise CensusError(f"carry cell {name} has an arc {arc[0]} -> {arc[1]} that the database lacks")
            if abs(table[arc] - delay) > STEP_TOLERANCE:
                arcs[name][arc] = table[arc]
                corrected += 1
    return corrected


def build_graph(routed, sdf, database=None, corner="max"):
    interconnect, pin_delays, arcs, checks, sdf_types = sdf
    modules = routed.get("modules", {})
    if "top" not in modules:
        raise CensusError("routed netlist has no top module")
    top = modules["top"]
    cells = top.get("cells")
    netnames = top.get("netnames")
    if not isinstance(cells, dict) or not isinstance(netnames, dict):
        raise CensusError("routed netlist top module lacks cells or netnames")

    # Name every net bit, preferring the routed name
    bit_name = {}
    for name, net in netnames.items():
        routed_name = "ROUTING" in net.get("attributes", {})
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in bit_name or routed_name):
                bit_name[bit] = name

    # Check that the delay file belongs to this netlist
    missing_cells = [name for name in cells if name not in sdf_types]
    if missing_cells:
        raise CensusError(f"{len(missing_cells)} cells of the routed netlist are not in the delay file,"
                          f" for example {missing_cells[0]}")
    wrong_types = [name for name, cell in cells.items() if sdf_types[name] != cell["type"]]
    if wrong_types:
        raise CensusError(f"delay file gives another type for {len(wrong_types)} cells,"
                          f" for example {wrong_types[0]}")

    # Take the carry arcs from the Trellis database. nextpnr forgets which
    # half of its slice a carry cell sits in when it reloads a routed netlist,
    # so a delay file written from a reload gives both halves the first one's arcs.
    speed = str(top.get("settings", {}).get("arch.speed", "")).strip()
    corrected = correct_carries(cells, arcs, database, speed, corner)
    if corrected:
        progress(f"corrected {corrected} carry arcs from the Trellis timing database for speed grade {speed}")

    graph = Graph()
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        graph.cells[name] = (kind, location(cell.get("attributes", {}).get("NEXTPNR_BEL")))
        for port, bits in cell.get("connections", {}).items():
            if len(bits) != 1 or not isinstance(bits[0], int):
                continue
            if directions.get(port) == "output":
                if bits[0] in drivers:
                    raise CensusError(f"net bit {bits[0]} has two drivers")
                drivers[bits[0]] = (name, port)
            elif directions.get(port) == "input":
                sinks[bits[0]].append((name, port))

    # Add routing arcs
    for bit, driver in drivers.items():
        net = bit_name.get(bit, f"bit {bit}")
        source = graph.pin(*driver)
        graph.net_driver[net] = driver
        for sink in sinks.get(bit, []):
            target = graph.pin(*sink)
            delay = interconnect.get((driver, sink), pin_delays.get(sink))
            graph.edges[source].append((target, delay, net))
            graph.pin_net[target] = net
            graph.net_sinks[net].append(sink)

    # Add cell arcs, start points and end points
    for name, cell in cells.items():
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        connections = cell.get("connections", {})
        clock_ports = set(CLOCK_PORTS.get(kind, ())) | {clock for _, clock, _ in checks.get(name, {})}

        def clock_net(port):
            bits = connections.get(port, [])
            if len(bits) != 1 or not isinstance(bits[0], int):
                return None
            return bit_name.get(bits[0])

        # Time clock pins as nextpnr does, adding the routed delay of the
        # clock net at launch and capture. It is zero on global clocks.
        def clock_delay(port):
            bits = connections.get(port, [])
            driver = drivers.get(bits[0]) if bits else None
            if driver is None:
                return 0.0
            delay = interconnect.get((driver, (name, port)), pin_delays.get((name, port)))
            if delay is None:
                raise CensusError(f"no routed delay for the clock of {name}.{port}")
            return delay

        for (source, target), delay in arcs.get(name, {}).items():
            if source in clock_ports:
                clock = clock_net(source)
                if clock is None:
                    continue
                domain = (clock, clock_edge(parameters, source))
                graph.starts[graph.pin(name, target)].append((domain, delay, source, clock_delay(source)))
            else:
                graph.edges[graph.pin(name, source)].append((graph.pin(name, target), delay, None))
        for (data, clock_port, edge), setup in checks.get(name, {}).items():
            clock = clock_net(clock_port)
            if clock is None:
                continue
            expected = clock_edge(parameters, clock_port)
            if edge != expected:
                raise CensusError(f"{name}: delay file checks {data} on {edge} {clock_port},"
                                  f" the netlist clocks it on {expected}")
            entry = ((clock, edge), setup, clock_port, clock_delay(clock_port))
            if entry not in graph.ends[graph.pin(name, data)]:
                graph.ends[graph.pin(name, data)].append(entry)
        for port in ASYNC_STARTS.get(kind, ()):
            bits = connections.get(port, [])
            if len(bits) == 1 and isinstance(bits[0], int) and bits[0] in sinks:
                graph.starts[graph.pin(name, port)].append(((None, None), 0.0, None, 0.0))
        for port in ASYNC_ENDPOINTS.get(kind, ()):
            bits = connections.get(port, [])
            if len(bits) == 1 and isinstance(bits[0], int) and bits[0] in drivers:
                graph.ends[graph.pin(name, port)].append(((None, None), 0.0, None, 0.0))

    # Check multiplier output registers against the delay file
    for name, cell in cells.items():
        if cell["type"] != "MULT18X18D":
            continue
        registered = str(cell.get("parameters", {}).get("REG_OUTPUT_CLK", "NONE")).strip() != "NONE"
        clocked = any(source in CLOCK_PORTS["MULT18X18D"] and target.startswith("P")
                      for source, target in arcs.get(name, {}))
        if registered != clocked:
            raise CensusError(f"{name}: output register {'used' if registered else 'unused'} in the netlist"
                              f" but {'no' if registered else 'a'} clock-to-output arc in the delay file")
    return graph


def topological_order(graph):
    count = len(graph.pins)
    incoming = [0] * count
    for edges in graph.edges:
        for target, _, _ in edges:
            incoming[target] += 1
    ready = [pin for pin in range(count) if incoming[pin] == 0]
    order = []
    while ready:
        pin = ready.pop()
        order.append(pin)
        for target, _, _ in graph.edges[pin]:
            incoming[target] -= 1
            if incoming[target] == 0:
                ready.append(target)
    if len(order) < count:
        raise CensusError("combinational loop: " + describe_loop(graph, incoming))
    return order


def describe_loop(graph, incoming):
    # Walk backwards, because every pin left over has a driver left over
    remaining = {pin for pin in range(len(graph.pins)) if incoming[pin] > 0}
    drivers = collections.defaultdict(list)
    for pin in remaining:
        for target, _, _ in graph.edges[pin]:
            if target in remaining:
                drivers[target].append(pin)
    pin = next(iter(remaining))
    seen = {}
    path = []
    while pin not in seen:
        seen[pin] = len(path)
        path.append(pin)
        pin = drivers[pin][0]
    loop = path[seen[pin]:] + [pin]
    loop.reverse()
    names = [f"{cell}.{port}" for cell, port in (graph.pins[step] for step in loop)]
    return f"{len(remaining)} pins are on or behind loops, one loop is " + " -> ".join(names)


def propagate(graph, order, domain):
    arrival = [NEVER] * len(graph.pins)
    previous = [-1] * len(graph.pins)
    for pin, starts in graph.starts.items():
        for start_domain, delay, _, clock in starts:
            if start_domain == domain and clock + delay > arrival[pin]:
                arrival[pin] = clock + delay
    for pin in order:
        time_here = arrival[pin]
        if time_here == NEVER:
            continue
        for target, delay, net in graph.edges[pin]:
            if delay is None:
                if graph.edges[target] or target in graph.ends:
                    graph.missing.add((net, graph.pins[pin], graph.pins[target]))
                continue
            if time_here + delay > arrival[target]:
                arrival[target] = time_here + delay
                previous[target] = pin
    return arrival, previous


def trace(graph, domain, arrival, previous, end_pin, setup, capture):
    pins = [end_pin]
    while previous[pins[-1]] != -1:
        pins.append(previous[pins[-1]])
    pins.reverse()
    start_cell, start_port = graph.pins[pins[0]]
    launch, clock = next((delay, clock) for start_domain, delay, _, clock in graph.starts[pins[0]]
                         if start_domain == domain)

    def location_of(cell):
        return graph.cells[cell][1]

    steps = [("clk-to-q", launch, start_cell, start_port, location_of(start_cell), None)]
    for source, target in zip(pins, pins[1:]):
        delay = arrival[target] - arrival[source]
        cell, port = graph.pins[target]
        if graph.pins[source][0] == cell:
            steps.append(("logic", delay, cell, port, location_of(cell), None))
        else:
            steps.append(("routing", delay, cell, port, location_of(cell), graph.pin_net[target]))
    end_cell, end_port = graph.pins[end_pin]
    if capture[0] is not None:
        steps.append(("setup", setup, end_cell, end_port, location_of(end_cell), None))
    return steps, clock


# Census

class Result:
    def __init__(self, graph, order):
        self.graph = graph
        self.records = collections.defaultdict(list)
        self.arrivals = {}
        domains = sorted({entry[0] for starts in graph.starts.values() for entry in starts},
                         key=lambda domain: domain_name(*domain))
        for number, domain in enumerate(domains, 1):
            progress(f"propagating {domain_name(*domain)} ({number} of {len(domains)})")
            arrival, previous = propagate(graph, order, domain)
            self.arrivals[domain] = (arrival, previous)
            for pin, ends in graph.ends.items():
                if arrival[pin] == NEVER:
                    continue
                for capture, setup, _, clock in ends:
                    self.records[domain, capture].append((arrival[pin] + setup - clock, pin, setup, clock))
        if graph.missing:
            net, source, target = min(graph.missing)
            raise CensusError(f"{len(graph.missing)} timed connections have no routed delay in the delay file,"
                              f" for example net {net} from {source[0]}.{source[1]} to {target[0]}.{target[1]}")

    def path(self, launch, capture, pin, setup):
        """Return the worst path to an endpoint and the clock delay at its start."""
        arrival, previous = self.arrivals[launch]
        return trace(self.graph, launch, arrival, previous, pin, setup, capture)


def path_summary(steps):
    routing = sum(step[1] for step in steps if step[0] == "routing")
    logic = sum(step[1] for step in steps if step[0] != "routing")
    levels = sum(1 for step in steps if step[0] == "logic")
    return routing, logic, levels


def format_location(place):
    return f"({place[0]},{place[1]})" if place else "(-,-)"


def print_path(steps, indent="    "):
    total = 0.0
    for kind, delay, cell, port, place, net in steps:
        total += delay
        where = f"{cell}.{port} {format_location(place)}"
        if net is not None:
            where += f" via {net}"
        print(f"{indent}{kind:<9}{delay:7.3f}{total:9.3f}  {where}")


def histogram(slacks, bins=12):
    if not slacks:
        print("  (no endpoints)")
        return
    low, high = min(slacks), max(slacks)
    width = next((step for step in (0.05, 0.1, 0.2, 0.25, 0.5, 1, 2, 5, 10, 20, 50)
                  if (high - low) / step <= bins), 100)
    first = math.floor(low / width)
    counts = collections.Counter(math.floor(slack / width) - first for slack in slacks)
    largest = max(counts.values())
    for number in range(max(counts) + 1):
        start = (first + number) * width
        bar = "#" * max(1 if counts[number] else 0, round(50 * counts[number] / largest))
        print(f"  [{start:8.3f}, {start + width:8.3f})  {counts[number]:7d}  {bar}")


def census(result, clock, period, depth, paths_shown, endpoint_rows):
    graph = result.graph
    pairs = [(launch, capture) for launch, capture in result.records
             if launch[0] == clock and capture[0] == clock]
    if not pairs:
        raise CensusError(f"no timed paths within clock {clock}")

    # Take every endpoint at its worst slack
    worst = {}
    for launch, capture in pairs:
        required = period if launch[1] == capture[1] else period / 2
        for delay, pin, setup, clock_delay in result.records[launch, capture]:
            slack = required - delay
            if pin not in worst or slack < worst[pin][0]:
                worst[pin] = (slack, launch, capture, setup, clock_delay)
    failing = {pin: entry for pin, entry in worst.items() if entry[0] < 0}
    slacks = [entry[0] for entry in worst.values()]
    print(f"\n=== Clock {clock}, period {period:.3f} ns ===")
    print(f"endpoints {len(worst)}, failing {len(failing)}, worst slack {min(slacks):.3f} ns,"
          f" total negative slack {sum(entry[0] for entry in failing.values()):.3f} ns")
    for launch, capture in sorted(pairs):
        required = period if launch[1] == capture[1] else period / 2
        count = len(result.records[launch, capture])
        print(f"  {domain_name(*launch)} -> {domain_name(*capture)}: {count} endpoints, required {required:.3f} ns")

    print("\nSlack histogram (ns)")
    histogram(slacks)

    # Trace the worst path of every failing endpoint
    progress(f"tracing {len(failing)} failing endpoints of {clock}")
    groups = collections.defaultdict(list)
    net_load = collections.defaultdict(lambda: [0.0, 0, 0.0])
    for pin, (slack, launch, capture, setup, capture_clock) in failing.items():
        steps, launch_clock = result.path(launch, capture, pin, setup)
        start = steps[0][2]
        end = graph.pins[pin][0]
        key = (hierarchy(start, depth), hierarchy(end, depth))
        groups[key].append((slack, pin, steps, capture_clock - launch_clock))
        for kind, step_delay, _, _, _, net in steps:
            if kind == "routing":
                load = net_load[net]
                load[0] += step_delay
                load[1] += 1
                load[2] = max(load[2], step_delay)
        if endpoint_rows is not None:
            routing, logic, levels = path_summary(steps)
            endpoint_rows.append("\t".join([
                clock, f"{slack:.3f}", f"{graph.pins[pin][0]}.{graph.pins[pin][1]}",
                f"{start}.{steps[0][3]}", key[0], key[1], str(levels), f"{routing:.3f}", f"{logic:.3f}",
                " ; ".join(f"{kind} {step_delay:.3f} {cell}.{port}" for kind, step_delay, cell, port, _, _ in steps)]))

    ordered = sorted(groups.items(), key=lambda item: min(entry[0] for entry in item[1]))
    print(f"\nFailing endpoints by start and end hierarchy (depth {depth}): {len(ordered)} groups")
    if ordered:
        print(f"  {'count':>6} {'worst':>8} {'levels':>6} {'route':>7} {'cells':>7}  start -> end")
    for (start, end), entries in ordered:
        entries.sort(key=lambda entry: entry[0])
        routing, logic, levels = path_summary(entries[0][2])
        print(f"  {len(entries):6d} {entries[0][0]:8.3f} {levels:6d} {routing:7.3f} {logic:7.3f}  {start} -> {end}")

    for number, ((start, end), entries) in enumerate(ordered[:paths_shown], 1):
        slack, pin, steps, skew = entries[0]
        routing, logic, levels = path_summary(steps)
        total = routing + logic
        print(f"\nGroup {number}: {start} -> {end}")
        print(f"  {len(entries)} failing endpoints, worst slack {slack:.3f} ns, {levels} logic levels,"
              f" routing {routing:.3f} ns ({100 * routing / total:.0f}%), cells {logic:.3f} ns"
              + (f", clock skew {skew:+.3f} ns" if abs(skew) > 0.0005 else ""))
        print_path(steps)

    print("\nNets with the largest delay share of failing paths")
    if net_load:
        print(f"  {'total':>9} {'paths':>6} {'worst':>7} {'fanout':>6} {'span':>5}  net")
    for net, (total, count, largest) in sorted(net_load.items(), key=lambda item: -item[1][0])[:20]:
        places = [graph.cells[cell][1] for cell, _ in [graph.net_driver[net]] + graph.net_sinks[net]]
        places = [place for place in places if place]
        span = (max(x for x, _ in places) - min(x for x, _ in places)
                + max(y for _, y in places) - min(y for _, y in places)) if places else 0
        print(f"  {total:9.3f} {count:6d} {largest:7.3f} {len(graph.net_sinks[net]):6d} {span:5d}  {net}")

    print("\nClock crossings (data delay, worst per group)")
    crossings = sorted(((launch, capture) for launch, capture in result.records
                        if launch[0] != capture[0] and clock in (launch[0], capture[0])),
                       key=lambda pair: (domain_name(*pair[0]), domain_name(*pair[1])))
    if not crossings:
        print("  (none)")
    for launch, capture in crossings:
        cross_groups = {}
        records = result.records[launch, capture]
        for _, pin, setup, _ in records:
            steps, _ = result.path(launch, capture, pin, setup)
            delay = sum(step[1] for step in steps)
            key = (hierarchy(steps[0][2], depth), hierarchy(graph.pins[pin][0], depth))
            best = cross_groups.get(key)
            count = best[3] + 1 if best else 1
            if best is None or delay > best[0]:
                cross_groups[key] = (delay, pin, steps, count)
            else:
                cross_groups[key] = best[:3] + (count,)
        print(f"  {domain_name(*launch)} -> {domain_name(*capture)}: {len(records)} endpoints")
        for key, (delay, pin, steps, count) in sorted(cross_groups.items(), key=lambda item: -item[1][0])[:10]:
            routing, logic, levels = path_summary(steps)
            print(f"    {delay:7.3f} ns  {count:5d} endpoints  {levels:2d} levels  {key[0]} -> {key[1]}")
    return len(failing)


# Self-check against the report

def parse_event(text):
    if text == ASYNC:
        return (None, None)
    edge, _, clock = text.partition(" ")
    if edge not in ("posedge", "negedge") or not clock:
        raise CensusError(f"report has an unknown clock event {text!r}")
    return (clock, edge)


def clock_pin_delays(graph):
    """Return the routed clock delay at every clock pin that launches or captures."""
    delays = {}
    for pin, starts in graph.starts.items():
        for _, _, port, clock in starts:
            if port is not None:
                delays[(graph.pins[pin][0], port)] = clock
    for pin, ends in graph.ends.items():
        for _, _, port, clock in ends:
            if port is not None:
                delays[(graph.pins[pin][0], port)] = clock
    return delays


def step_delay(graph, step, clock_delays=None):
    """Return the census delay of one critical-path step of the report, or None."""
    source = (step["from"]["cell"], step["from"]["port"])
    target = (step["to"]["cell"], step["to"]["port"])
    kind = step["type"]
    if kind == "clk-skew":
        # nextpnr adds the launch clock's routed delay less the capture
        # clock's as a step of its own where a clock is not on a global net
        delays = clock_pin_delays(graph) if clock_delays is None else clock_delays
        if source not in delays or target not in delays:
            return None
        return delays[source] - delays[target]
    if kind == "clk-to-q":
        starts = graph.starts.get(graph.index.get(target), [])
        return max((delay for _, delay, _, _ in starts), default=None)
    if kind == "setup":
        ends = graph.ends.get(graph.index.get(target), [])
        return max((setup for _, setup, _, _ in ends), default=None)
    if kind in ("routing", "logic"):
        if source not in graph.index or target not in graph.index:
            return None
        goal = graph.index[target]
        return next((delay for pin, delay, _ in graph.edges[graph.index[source]] if pin == goal), None)
    return None


def self_check(result, report, tolerance):
    graph = result.graph
    failures = 0
    paths = report.get("critical_paths")
    timings = report.get("detailed_net_timings")
    if not isinstance(paths, list) or not paths:
        raise CensusError("report has no critical_paths")
    if not isinstance(timings, list) or not timings:
        raise CensusError("report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")

    # Compare every step of the report's paths with the delay file
    steps = 0
    wrong = []
    clock_delays = clock_pin_delays(graph)
    for entry in paths:
        for step in entry["path"]:
            if step["type"] == "source":
                continue
            steps += 1
            delay = step_delay(graph, step, clock_delays)
            if delay is None or abs(delay - step["delay"]) > STEP_TOLERANCE:
                wrong.append((step, delay))
    print("\n=== Self-check against the nextpnr report ===")
    print(f"critical-path steps: {steps} compared with the delay file, {len(wrong)} differ")
    for step, delay in wrong[:10]:
        found = "missing" if delay is None else f"{delay:.3f}"
        print(f"  DIFFERS {step['type']} {step['from']['cell']}.{step['from']['port']} -> "
              f"{step['to']['cell']}.{step['to']['port']}: report {step['delay']:.3f}, census {found}")
    failures += len(wrong)

    # Compare the worst path of every clock pair
    print(f"\n  {'nextpnr':>8} {'census':>8} {'diff':>7}  endpoint  pair")
    for entry in paths:
        launch = parse_event(entry["from"])
        capture = parse_event(entry["to"])
        theirs = sum(step["delay"] for step in entry["path"])
        last = entry["path"][-1]["to"]
        records = result.records.get((launch, capture), [])
        if not records:
            print(f"  {theirs:8.3f} {'-':>8} {'-':>7}  FAIL      {entry['from']} -> {entry['to']}: no census paths")
            failures += 1
            continue
        _, pin, setup, capture_clock = max(records)
        # Within one clock the report adds the skew of a clock that is not
        # on a global net as a step of its own; between clocks it does not
        same_clock = launch[0] == capture[0]
        path_steps, launch_clock = result.path(launch, capture, pin, setup)
        ours = sum(step[1] for step in path_steps) + (launch_clock - capture_clock if same_clock else 0.0)
        difference = 100 * (ours - theirs) / theirs if theirs else (0.0 if ours == 0 else math.inf)
        same = graph.pins[pin] == (last["cell"], last["port"])
        if not same:
            other = graph.index.get((last["cell"], last["port"]))
            at_theirs = []
            for _, candidate, setup, clock in records:
                if candidate == other:
                    other_steps, other_launch = result.path(launch, capture, other, setup)
                    at_theirs.append(sum(step[1] for step in other_steps)
                                     + (other_launch - clock if same_clock else 0.0))
            same = "tie" if at_theirs and abs(max(at_theirs) - ours) < STEP_TOLERANCE else False
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        failures += verdict == "FAIL"
        label = {True: "same", False: "other", "tie": "tie"}[same]
        print(f"  {theirs:8.3f} {ours:8.3f} {difference:6.2f}%  {label:<5} {verdict:<4}"
              f" {entry['from']} -> {entry['to']}")

    # Compare the arrival at every endpoint with the detailed net timings
    theirs = collections.defaultdict(list)
    for net in timings:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"], parse_event(endpoint["event"]))
            theirs[key].append(endpoint["delay"][1])
    ours = collections.defaultdict(list)
    for (launch, capture), records in result.records.items():
        for delay, pin, setup, clock in records:
            ours[graph.pins[pin] + (capture,)].append(delay - setup + clock)
    mismatched = []
    largest = 0.0
    for key in set(theirs) | set(ours):
        mine, reported = sorted(ours.get(key, [])), sorted(theirs.get(key, []))
        if len(mine) != len(reported):
            mismatched.append((math.inf, key, mine, reported))
            continue
        differences = [abs(value - other) for value, other in zip(mine, reported)]
        largest = max([largest] + differences)
        if any(difference > max(STEP_TOLERANCE, tolerance / 100 * abs(other))
               for difference, other in zip(differences, reported)):
            mismatched.append((max(differences), key, mine, reported))
    mismatched.sort(key=lambda entry: -entry[0])
    print(f"\nendpoint arrivals: {len(theirs)} in the report, {len(ours)} in the census,"
          f" {len(mismatched)} differ, largest difference {largest * 1000:.1f} ps")
    for _, (cell, port, capture), mine, reported in mismatched[:10]:
        print(f"  DIFFERS {cell}.{port} ({domain_name(*capture)}): report "
              f"{[round(value, 3) for value in reported]}, census {[round(value, 3) for value in mine]}")
    failures += len(mismatched)
    return failures


def make_sdf(routed_path, routed, sdf_path):
    settings = routed["modules"]["top"].get("settings", {})
    device = DEVICE_OPTIONS.get(settings.get("arch.type", ""))
    package = settings.get("arch.package")
    speed = str(settings.get("arch.speed", "")).strip()
    if device is None or not package or not speed:
        raise CensusError("routed netlist does not name its device, package and speed grade")
    sdf_path.parent.mkdir(parents=True, exist_ok=True)
    command = ["nextpnr-ecp5", device, "--package", package, "--speed", speed, "--json", str(routed_path),
               "--no-pack", "--no-place", "--no-route", "--sdf", str(sdf_path),
               "--log", str(sdf_path.with_suffix(".log")), "--quiet"]
    progress("writing the delay file: " + " ".join(command))
    try:
        finished = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    except FileNotFoundError:
        raise CensusError("nextpnr-ecp5 is not installed") from None
    if finished.returncode != 0 or not sdf_path.is_file():
        raise CensusError(f"nextpnr-ecp5 failed with status {finished.returncode}: {finished.stderr[-500:]}")


def find_clock(result, name):
    clocks = sorted({launch[0] for launch, _ in result.records if launch[0] is not None})
    if name in clocks:
        return name
    matches = [clock for clock in clocks if clock.endswith(name) or name in clock]
    if len(matches) != 1:
        raise CensusError(f"clock {name!r} matches {len(matches)} of the timed clocks: {', '.join(clocks)}")
    return matches[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--report", required=True,
                        help="report written by nextpnr --report --detailed-timing-report")
    parser.add_argument("--sdf", required=True, help="delay file written by nextpnr --sdf for the same netlist")
    parser.add_argument("--make-sdf", action="store_true", help="write the delay file with nextpnr if it is missing")
    parser.add_argument("--trellis-db", help="Trellis database folder, for the carry arcs")
    parser.add_argument("--clock", action="append", default=[], help="clock net to census, repeatable")
    parser.add_argument("--period", action="append", type=float, default=[],
                        help="period in ns for each --clock in turn, else the report's constraint")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy depth of the groups")
    parser.add_argument("--paths", type=int, default=15, help="groups whose worst path is printed")
    parser.add_argument("--tolerance", type=float, default=3.0, help="self-check tolerance in percent")
    parser.add_argument("--endpoints", help="write every failing endpoint and its worst path to this TSV file")
    arguments = parser.parse_args(argv)
    started = time.time()

    try:
        if len(arguments.period) > len(arguments.clock):
            raise CensusError("more --period values than --clock values")
        progress(f"loading {arguments.routed}")
        routed = read_json(arguments.routed, "routed netlist")
        progress(f"loading {arguments.report}")
        report = read_json(arguments.report, "report")
        sdf_path = pathlib.Path(arguments.sdf)
        if not sdf_path.is_file() and arguments.make_sdf:
            make_sdf(pathlib.Path(arguments.routed), routed, sdf_path)
        progress(f"loading {sdf_path}")
        sdf = read_sdf(sdf_path)
        progress("building the timing graph")
        graph = build_graph(routed, sdf, arguments.trellis_db)
        del routed
        arcs = sum(len(edges) for edges in graph.edges)
        progress(f"{len(graph.cells)} cells, {len(graph.pins)} pins, {arcs} arcs,"
                 f" {len(graph.starts)} start points, {len(graph.ends)} endpoints")
        order = topological_order(graph)
        result = Result(graph, order)

        constraints = report.get("fmax", {})
        rows = [] if arguments.endpoints else None
        for number, name in enumerate(arguments.clock):
            clock = find_clock(result, name)
            if number < len(arguments.period):
                period = arguments.period[number]
            elif clock in constraints and constraints[clock].get("constraint"):
                period = 1000.0 / constraints[clock]["constraint"]
            else:
                raise CensusError(f"no period for {clock}: give --period")
            census(result, clock, period, arguments.depth, arguments.paths, rows)
        if rows is not None:
            header = "clock\tslack\tendpoint\tstart\tstart_group\tend_group\tlevels\trouting\tcells\tpath"
            pathlib.Path(arguments.endpoints).write_text("\n".join([header] + rows) + "\n")
            progress(f"wrote {len(rows)} failing endpoints to {arguments.endpoints}")

        failures = self_check(result, report, arguments.tolerance)
    except CensusError as error:
        print(f"timing_census: error: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError, ValueError) as error:
        print(f"timing_census: error: unexpected input structure: {error!r}", file=sys.stderr)
        return 1

    progress(f"finished in {time.time() - started:.0f} s")
    if failures:
        print(f"\nSELF-CHECK FAILED: {failures} differences from the nextpnr report")
        return 1
    print("\nSelf-check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
