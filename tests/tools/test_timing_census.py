# Timing census tests

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CENSUS = ROOT / "tools" / "timing_census.py"
CASE = ROOT / "tests" / "cases" / "census"
ROUTED = CASE / "routed.json"
REPORT = CASE / "report.json"
SDF = CASE / "routed.sdf"
TRELLIS = CASE / "trellis"

sys.path.insert(0, str(ROOT / "tools"))
import timing_census  # noqa: E402


def run_census(*arguments, routed=ROUTED, report=REPORT, sdf=SDF, trellis=TRELLIS):
    command = [sys.executable, str(CENSUS), "--routed", str(routed), "--report", str(report),
               "--sdf", str(sdf), "--trellis-db", str(trellis), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout)
    print(result.stderr)
    return result


def edited_copy(tmp_path, source, old, new, count=1):
    text = source.read_text()
    assert text.count(old) >= count, f"{old!r} not found in {source.name}"
    target = tmp_path / source.name
    target.write_text(text.replace(old, new, count))
    return target


def edited_report(tmp_path, change):
    report = json.loads(REPORT.read_text())
    change(report)
    target = tmp_path / "report.json"
    target.write_text(json.dumps(report))
    return target


def test_hand_case(tmp_path):
    endpoints = tmp_path / "endpoints.tsv"
    result = run_census("--clock", "clk", "--depth", "2", "--endpoints", endpoints)
    assert result.returncode == 0
    output = result.stdout

    # Check the slacks worked out by hand at 2.5 ns. The falling-edge launch
    # reaches e.DI at 0.4 + 0.5 + 0.18 + 0.3 = 1.38 against half a period
    # (-0.13), and b reaches c.LSR at 0.4 + 0.6 + 0.18 + 1.1 + 0.29 = 2.57 (-0.07).
    assert "endpoints 5, failing 2, worst slack -0.130 ns, total negative slack -0.200 ns" in output
    assert "negedge $glbnet$clk -> posedge $glbnet$clk: 1 endpoints, required 1.250 ns" in output
    assert "posedge $glbnet$clk -> negedge $glbnet$clk: 1 endpoints, required 1.250 ns" in output
    assert "     1   -0.130      1   0.800   0.580  core.mid -> core.right" in output
    assert "     1   -0.070      1   1.700   0.870  core.left -> core.right" in output
    assert "    setup      0.290    2.570  core.right.c_TRELLIS_FF_Q.LSR (4,1)" in output
    assert "      1.100      1   1.100      2     2  core.mid.n1" in output

    # Check the crossing from clk to clk2 (0.4 + 0.9)
    assert "      1.300 ns      1 endpoints   0 levels  core.left -> core.other" in output

    # Check the carry second half: 0.5 - 0.06 replaces the 0.25 of the delay
    # file, so d.M arrives at 0.4 + 0.3 + 0.3 + 0.44 + 1.0 = 2.44 as reported
    assert "corrected 1 carry arcs" in result.stderr
    assert "6 in the report, 6 in the census, 0 differ" in output
    assert "Self-check passed" in output

    rows = endpoints.read_text().splitlines()
    assert len(rows) == 3
    assert sorted(row.split("\t")[1] for row in rows[1:]) == ["-0.070", "-0.130"]


def test_period_from_command_line():
    result = run_census("--clock", "$glbnet$clk", "--period", "3.0")
    assert result.returncode == 0
    assert "endpoints 5, failing 0, worst slack 0.120 ns" in result.stdout


def test_worst_path_disagrees():
    result = run_census(report=CASE / "report_wrong_worst.json")
    assert result.returncode == 1
    assert "2.360    2.570   8.90%  other FAIL posedge $glbnet$clk -> posedge $glbnet$clk" in result.stdout
    assert "SELF-CHECK FAILED" in result.stdout


def test_endpoint_arrival_disagrees(tmp_path):
    def change(report):
        report["detailed_net_timings"][0]["endpoints"][0]["delay"] = [2.5, 2.6]
    result = run_census(report=edited_report(tmp_path, change))
    assert result.returncode == 1
    assert "DIFFERS core.right.c_TRELLIS_FF_Q.DI (posedge $glbnet$clk): report [2.6], census [2.36]" in result.stdout


def test_report_step_disagrees_with_delay_file(tmp_path):
    def change(report):
        report["critical_paths"][1]["path"][1]["delay"] = 1.2
    result = run_census(report=edited_report(tmp_path, change))
    assert result.returncode == 1
    assert "DIFFERS routing core.left.a_TRELLIS_FF_Q.Q -> core.other.x_TRELLIS_FF_Q.M: report 1.200" in result.stdout


def test_wrong_carry_timing_is_caught(tmp_path):
    trellis = tmp_path / "trellis"
    cells = trellis / "ECP5" / "timing" / "speed_8" / "cells.json"
    cells.parent.mkdir(parents=True)
    table = json.loads((TRELLIS / "ECP5" / "timing" / "speed_8" / "cells.json").read_text())
    for entry in table["SCCU2C"]:
        if (entry["from_pin"], entry["to_pin"]) == ("FCI", "F1"):
            entry["rising"] = entry["falling"] = [155, 232, 310]
    cells.write_text(json.dumps(table))
    result = run_census(trellis=trellis)
    assert result.returncode == 1
    assert "DIFFERS core.right.d_TRELLIS_FF_Q.M" in result.stdout


def test_missing_net_delay(tmp_path):
    sdf = edited_copy(tmp_path, SDF, "core.mid.n1_LUT4_Z/F core.mid.n2_LUT4_Z/C",
                      "core.mid.n1_LUT4_Z/F core.mid.n2_LUT4_Z/D")
    result = run_census(sdf=sdf)
    assert result.returncode == 1
    assert "have no routed delay" in result.stderr
    assert "net core.mid.n1 from core.mid.n1_LUT4_Z.F to core.mid.n2_LUT4_Z.C" in result.stderr


def test_missing_inputs(tmp_path):
    for arguments in ({"sdf": tmp_path / "none.sdf"}, {"report": tmp_path / "none.json"},
                      {"routed": tmp_path / "none.json"}):
        result = run_census(**arguments)
        assert result.returncode == 1
        assert "is missing" in result.stderr


def test_missing_trellis_database(tmp_path):
    result = run_census(trellis=tmp_path)
    assert result.returncode == 1
    assert "no Trellis timing database for speed grade 8" in result.stderr


def test_missing_detailed_timings(tmp_path):
    result = run_census(report=edited_report(tmp_path, lambda report: report.pop("detailed_net_timings")))
    assert result.returncode == 1
    assert "no detailed_net_timings" in result.stderr


def test_unreadable_delay_file_line(tmp_path):
    sdf = edited_copy(tmp_path, SDF, "  (CELL\n", "  (CELL\n    (BOGUS 1)\n")
    result = run_census(sdf=sdf)
    assert result.returncode == 1
    assert "cannot read: (BOGUS 1)" in result.stderr


def test_broken_report(tmp_path):
    report = tmp_path / "report.json"
    report.write_text(REPORT.read_text()[:-20])
    result = run_census(report=report)
    assert result.returncode == 1
    assert "is not valid JSON" in result.stderr


def test_combinational_loop(tmp_path):
    routed = json.loads(ROUTED.read_text())
    routed["modules"]["top"]["cells"]["core.mid.n1_LUT4_Z"]["connections"]["C"] = [13]
    routed_path = tmp_path / "routed.json"
    routed_path.write_text(json.dumps(routed))
    sdf = edited_copy(tmp_path, SDF, "        (IOPATH B F",
                      "        (IOPATH C F (180:180:180) (180:180:180))\n        (IOPATH B F")
    sdf = edited_copy(tmp_path, sdf, "      )\n    )\n  )\n",
                      "        (INTERCONNECT core.mid.n2_LUT4_Z/F core.mid.n1_LUT4_Z/C (90:90:90) (90:90:90))\n"
                      "      )\n    )\n  )\n")
    result = run_census(routed=routed_path, sdf=sdf)
    assert result.returncode == 1
    assert "combinational loop" in result.stderr
    assert "core.mid.n1_LUT4_Z.F -> core.mid.n2_LUT4_Z.C" in result.stderr


def test_clock_edge_disagrees_with_netlist(tmp_path):
    routed = edited_copy(tmp_path, ROUTED, '"CLKMUX": "INV"', '"CLKMUX": "CLK"')
    result = run_census(routed=routed)
    assert result.returncode == 1
    assert "delay file checks DI on negedge CLK, the netlist clocks it on posedge" in result.stderr


def test_unknown_clock():
    result = run_census("--clock", "clk_nowhere")
    assert result.returncode == 1
    assert "matches 0 of the timed clocks" in result.stderr


def test_hierarchy_prefix():
    name = "core.matcher.g_slot[3].slot_matcher.best_TRELLIS_FF_Q_2"
    assert timing_census.hierarchy(name, 3) == "core.matcher.g_slot[3]"
    assert timing_census.hierarchy(name, 9) == "core.matcher.g_slot[3].slot_matcher"
    assert timing_census.hierarchy("core.table[1.5].cell", 2) == "core.table[1.5]"
    assert timing_census.hierarchy("$nextpnr_CCU2C_1$CCU2_COMB1", 3) == "(top)"


def skew_step(delay):
    return {"type": "clk-skew", "delay": delay,
            "from": {"cell": "core.mid.fall_TRELLIS_FF_Q", "port": "CLK", "loc": [0, 0]},
            "to": {"cell": "core.right.e_TRELLIS_FF_Q", "port": "CLK", "loc": [0, 0]}}


def test_clock_skew_step_on_a_global_clock(tmp_path):
    # nextpnr gives the skew of a clock off the global network as a step of
    # its own; on the hand case's global clock the census finds none
    def change(report):
        report["critical_paths"][0]["path"].insert(0, skew_step(0.0))
    result = run_census(report=edited_report(tmp_path, change))
    assert result.returncode == 0
    assert "critical-path steps: 9 compared with the delay file, 0 differ" in result.stdout


def test_clock_skew_step_disagrees(tmp_path):
    def change(report):
        report["critical_paths"][0]["path"].insert(0, skew_step(0.2))
    result = run_census(report=edited_report(tmp_path, change))
    assert result.returncode == 1
    assert ("DIFFERS clk-skew core.mid.fall_TRELLIS_FF_Q.CLK -> core.right.e_TRELLIS_FF_Q.CLK:"
            " report 0.200, census 0.000") in result.stdout
    assert "SELF-CHECK FAILED" in result.stdout
