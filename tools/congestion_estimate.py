#!/usr/bin/env python3
"""Routing demand estimate of a placement."""

import argparse
import collections
import json
import re
import sys

import numpy as np

GRID_COLUMNS = 128
GRID_ROWS = 97
CLOCK_DRIVERS = {"DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF", "EHXPLLL"}
LARGEST_NET = 1000
BEL_PATTERN = re.compile(r"X(\d+)/Y(\d+)/")


def load(path):
    """Return the pin locations of every net bit, their drivers and the net names."""
    with open(path) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    pins = collections.defaultdict(list)
    drivers = {}
    for name, cell in module["cells"].items():
        match = BEL_PATTERN.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        location = (int(match.group(1)), int(match.group(2)))
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(location)
                    if directions.get(port) == "output":
                        drivers[bit] = cell["type"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    if not pins:
        sys.exit(f"congestion_estimate: {path} holds no placed cell")
    return pins, drivers, names


def routed_nets(pins, drivers):
    """Yield the bounding box and weight of every net that general routing carries."""
    for bit, points in pins.items():
        if len(points) < 2 or len(points) > LARGEST_NET or drivers.get(bit) in CLOCK_DRIVERS:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        # Weight a net of many pins above its box, as its Steiner tree is longer
        weight = 1.0 if len(points) <= 3 else (1.0 + 0.1 * (len(points) - 3)) ** 0.5
        yield bit, min(xs), max(xs), min(ys), max(ys), weight


def demand_map(pins, drivers):
    """Spread each net's wire length evenly over its bounding box (RUDY)."""
    demand = np.zeros((GRID_COLUMNS, GRID_ROWS))
    for _, x0, x1, y0, y1, weight in routed_nets(pins, drivers):
        area = (x1 - x0 + 1) * (y1 - y0 + 1)
        demand[x0:x1 + 1, y0:y1 + 1] += weight * ((x1 - x0) + (y1 - y0)) / area
    return demand


def group_name(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"_\d+(_|$)", r"_N\1", name)
    return re.sub(r"\$\d+", "$N", name)[:80]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placements", nargs="+", help="placed or routed JSON of nextpnr")
    parser.add_argument("--hot", type=float, default=95.0, help="demand of a hot tile")
    parser.add_argument("--groups", type=int, default=0, help="list the net groups of most demand on hot tiles")
    args = parser.parse_args()

    for path in args.placements:
        print(f"congestion_estimate: reading {path}", file=sys.stderr)
        pins, drivers, names = load(path)
        demand = demand_map(pins, drivers)
        inner = demand[2:-2, 2:-2].ravel()
        quantiles = np.percentile(inner, [50, 90, 95, 99, 99.9])
        wire = sum((x1 - x0) + (y1 - y0) for _, x0, x1, y0, y1, _ in routed_nets(pins, drivers))
        hot = demand > args.hot
        print(f"{path}: wire {wire}, demand median {quantiles[0]:.1f}, 90% {quantiles[1]:.1f},"
              f" 95% {quantiles[2]:.1f}, 99% {quantiles[3]:.1f}, 99.9% {quantiles[4]:.1f},"
              f" peak {demand.max():.1f}, hot tiles {int(hot.sum())}")

        # Share out the demand on hot tiles by net group
        if args.groups:
            share = collections.Counter()
            for bit, x0, x1, y0, y1, weight in routed_nets(pins, drivers):
                area = (x1 - x0 + 1) * (y1 - y0 + 1)
                share[group_name(names.get(bit, "?"))] += \
                    weight * ((x1 - x0) + (y1 - y0)) / area * hot[x0:x1 + 1, y0:y1 + 1].sum()
            total = sum(share.values()) or 1.0
            for name, value in share.most_common(args.groups):
                print(f"  {100 * value / total:5.1f}%  {name}")


if __name__ == "__main__":
    main()
