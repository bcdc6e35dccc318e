#!/usr/bin/env python3
"""Give the netlist cells that the testbench forces plain names."""

import argparse
import json
import sys

# Nets whose driving flip-flops are forced or spoiled, and the name stem of those cells
FLIP_FLOPS = [
    ("left_reset.stages", "tb_left_reset"),
    ("right_reset.stages", "tb_right_reset"),
    ("processing_reset.stages", "tb_processing_reset"),
    ("core.control.management.forest_bank", "tb_forest_bank"),
    ("core.framer.left_delay", "tb_left_delay"),
    ("core.framer.probe_earlier", "tb_probe_earlier"),
    ("phy_mdc", "tb_phy_mdc"),
]

# Model instances that the testbench reaches into
INSTANCES = [
    ("clocks.left_pll.pll", "tb_left_pll", "EHXPLLL"),
    ("clocks.right_pll.pll", "tb_right_pll", "EHXPLLL"),
    ("clocks.core_pll.pll", "tb_core_pll", "EHXPLLL"),
]


def fail(message):
    print(f"force_points: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="slt_top")
    parser.add_argument("--rename-top", default="slt_top_netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    top = modules[args.top]
    cells = top["cells"]
    nets = top["netnames"]

    # Map every bit to the cell output that drives it
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)

    renames = {}
    for net, stem in FLIP_FLOPS:
        if net not in nets:
            fail(f"no net {net}")
        bits = nets[net]["bits"]
        for index, bit in enumerate(bits):
            if bit not in drivers:
                fail(f"bit {index} of {net} has no driver")
            name, port = drivers[bit]
            if cells[name]["type"] != "TRELLIS_FF" or port != "Q":
                fail(f"bit {index} of {net} comes from {cells[name]['type']} {name}, not a flip-flop")
            renames[name] = stem if len(bits) == 1 else f"{stem}_{index}"
        print(f"force_points: {net}: {len(bits)} flip-flops")

    for name, new_name, cell_type in INSTANCES:
        if name not in cells or cells[name]["type"] != cell_type:
            fail(f"no {cell_type} cell {name}")
        renames[name] = new_name
        print(f"force_points: {name}: {cell_type}")

    # Rename the cells and the top module
    for name, new_name in renames.items():
        if new_name in cells:
            fail(f"cell name {new_name} is taken")
        cells[new_name] = cells.pop(name)
    modules[args.rename_top] = modules.pop(args.top)

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"force_points: {len(renames)} cells renamed, top module {args.rename_top}")


if __name__ == "__main__":
    main()
