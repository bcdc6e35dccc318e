# Congestion estimate tests

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "congestion_estimate.py"

sys.path.insert(0, str(ROOT / "tools"))
import congestion_estimate  # noqa: E402


def cell(kind, bel, connections, directions):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "connections": connections,
            "port_directions": directions}


def write_design(path, cells):
    module = {"cells": cells, "netnames": {"long_net": {"bits": [2]}, "clock": {"bits": [3]}}}
    path.write_text(json.dumps({"modules": {"top": module}}))


@pytest.fixture
def design(tmp_path):
    path = tmp_path / "placed.json"
    write_design(path, {
        "driver": cell("TRELLIS_FF", "X10/Y20/SLICEA", {"Q": [2]}, {"Q": "output"}),
        "load": cell("TRELLIS_COMB", "X13/Y20/SLICEB", {"A": [2], "CLK": [3]}, {"A": "input", "CLK": "input"}),
        "buffer": cell("DCCA", "X0/Y0/DCC", {"CLKO": [3]}, {"CLKO": "output"}),
    })
    return path


def test_demand_spreads_a_net_over_its_box(design):
    pins, drivers, names = congestion_estimate.load(str(design))
    demand = congestion_estimate.demand_map(pins, drivers)

    # Three columns of wire over four tiles, and the clock net left out
    assert demand[10:14, 20].tolist() == [0.75, 0.75, 0.75, 0.75]
    assert demand.sum() == pytest.approx(3.0)
    assert names[2] == "long_net"


def test_report_lists_the_net_group(design):
    result = subprocess.run([sys.executable, str(TOOL), "--hot", "0.5", "--groups", "3", str(design)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0
    assert "wire 3," in result.stdout
    assert "hot tiles 4" in result.stdout
    assert "100.0%  long_net" in result.stdout


def test_unplaced_design_fails(tmp_path):
    path = tmp_path / "unplaced.json"
    write_design(path, {"driver": cell("TRELLIS_FF", "", {"Q": [2]}, {"Q": "output"})})
    result = subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "no placed cell" in result.stderr
