#!/usr/bin/env python3
"""Check the fanout of the synthesized ranker harness."""

import json
import sys
from collections import Counter

SELECT_LIMIT = 20
SINGLE_LOAD = ["candidates_q", "features_valid_q", "scores_valid_q"]
SLICE_PREFIX = "ranker_slice"


def loads_of(module):
    loads = Counter()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                loads.update(bit for bit in bits if isinstance(bit, int))
    return loads


def name_bits(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = f"{name}[{index}]"
    return names


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ranker_fanout.py NETLIST")
    try:
        modules = json.load(open(sys.argv[1]))["modules"]
    except (OSError, ValueError, KeyError) as problem:
        sys.exit(f"fanout: cannot read {sys.argv[1]}: {problem}")
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"fanout: {len(tops)} top modules in {sys.argv[1]}")
    top = modules[tops[0]]
    failures = []

    # Check the harness registers in front of the ranker
    loads = loads_of(top)
    for name in SINGLE_LOAD:
        net = top["netnames"].get(name)
        if net is None:
            failures.append(f"no net {name} in {tops[0]}")
            continue
        worst = max((loads[bit] for bit in net["bits"] if isinstance(bit, int)), default=0)
        print(f"fanout: {name} drives at most {worst} load(s)")
        if worst > 1:
            failures.append(f"{name} drives {worst} loads, where one is allowed")

    # Check the selects inside every crossbar slice
    slices = [cell for cell in top["cells"].values() if cell["type"].startswith(SLICE_PREFIX)]
    print(f"fanout: {len(slices)} crossbar slices")
    if not slices:
        failures.append("no crossbar slice is left, so their selects were merged")
    for module_name in sorted({cell["type"] for cell in slices}):
        module = modules.get(module_name)
        if module is None:
            failures.append(f"{module_name} is not in the netlist")
            continue
        loads = loads_of(module)
        names = name_bits(module)
        clock = set(module["netnames"].get("clk", {}).get("bits", []))
        bit, worst = max(((bit, count) for bit, count in loads.items() if bit not in clock),
                         key=lambda item: item[1], default=(None, 0))
        print(f"fanout: {module_name}: largest {worst} ({names.get(bit, bit)})")
        if worst > SELECT_LIMIT:
            failures.append(f"{module_name} has a net with {worst} loads, over {SELECT_LIMIT}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("fanout: ranker limits met" if not failures else f"fanout: {len(failures)} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
