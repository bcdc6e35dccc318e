# Release parts at eight and nine features

import dataclasses
import os
import pathlib
import re
import shlex
import subprocess

import pytest

from model import vectors

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

# Scripts whose run depends on the feature count, and the cell model and unit
# testbenches that every build shares
TESTBENCH = "tb/top/run.sh"
NETLIST_SCRIPTS = {"tb/netlist/netlist.sh", "tb/netlist/run.sh", "tb/netlist/fourstate.sh",
                   "tb/netlist/block_ram.sh", "tb/netlist/coverage.sh"}
SHARED_SCRIPTS = {"tb/netlist/multiplier.sh", "tb/netlist/pll.sh", "tb/unit/run.sh"}
CASE_SCRIPTS = {TESTBENCH, "tb/netlist/run.sh", "tb/netlist/coverage.sh"}
DESIGN_FOLDERS = re.compile(r"build/(tb_[^/\s]*|synth[^/\s]*|pnr/[^/\s]+|netlist[^/\s]*|coverage[^/\s]*)")
STAMPS = re.compile(r"build/stamps/((?:synth|pnr)-[^/\s]+)")
SEPARATORS = re.compile(r"^[;&|()]+$")
KEYWORDS = {"do", "then", "else", "{", "}", "!", "done", "fi"}


@dataclasses.dataclass
class Run:
    script: str
    env: dict
    args: list
    text: str

    @property
    def flags(self):
        return set(self.env.get("TB_FLAGS", "").split())

    @property
    def folder(self):
        return self.env.get("TB_BUILD", "build/tb_top")


def release_commands(nf):
    # Print the release at one job, each part's commands kept together
    env = {name: value for name, value in os.environ.items()
           if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "NF", "GRADE", "SEED",
                           "PROC_RATIO_NUM", "PROC_RATIO_DEN", "CASES", "RELEASE_JOBS")}
    result = subprocess.run(["make", "-n", "-O", "--no-print-directory", "release", f"NF={nf}", "RELEASE_JOBS=1"],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    return result.stdout


def logical_lines(text):
    lines, pending = [], ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    if pending:
        lines.append(pending)
    return lines


def simple_commands(line):
    lexer = shlex.shlex(line, posix=True, punctuation_chars=True)
    lexer.commenters = ""
    lexer.whitespace_split = True
    words, skip = [], False
    for token in lexer:
        if skip:
            skip = False
        elif token[0] in "<>" or token in ("2>", "2>&"):
            skip = not token.endswith("&")
        elif SEPARATORS.match(token):
            if words:
                yield words
            words = []
        elif words or token not in KEYWORDS:
            words.append(token)
    if words:
        yield words


def parse(text):
    """Script runs, vector cases and design folders that a release's commands name."""
    runs, loop_cases, folders = [], [], set()
    for line in logical_lines(text):
        if line.startswith("make"):
            continue
        folders.update(match.group(0) for match in DESIGN_FOLDERS.finditer(line))
        for words in simple_commands(line):
            if words[0] == "for" and words[1:3] == ["case", "in"]:
                loop_cases += words[3:]
                continue
            if words[0] == "env":
                words = words[1:]
            env = {}
            while words and re.match(r"^[A-Z_]+=", words[0]):
                name, value = words.pop(0).split("=", 1)
                env[name] = value
            if len(words) >= 2 and words[0] == "sh" and words[1].startswith("tb/"):
                runs.append(Run(words[1], env, words[2:], line))
    return runs, loop_cases, folders


def features(name):
    path = CASES / f"{name}.txt"
    assert path.is_file(), f"no case file {path}"
    return vectors.parse_case(str(path)).features


def is_twin(eight, nine):
    # A nine-feature case is its eight-feature case with another feature count and forests
    first = vectors.parse_case(str(CASES / f"{eight}.txt"))
    second = vectors.parse_case(str(CASES / f"{nine}.txt"))
    return dataclasses.replace(second, features=8, forests=first.forests) == first


def run_key(run):
    env = {name: value for name, value in run.env.items() if name not in ("TB_BUILD", "TB_FLAGS", "NF", "BOARD_NETLIST")}
    args = () if run.script in CASE_SCRIPTS else tuple(run.args)
    return run.script, tuple(sorted(env.items())), frozenset(run.flags - {"-GNF=9"}), args


def nine_feature_run(run):
    if run.script in NETLIST_SCRIPTS:
        return run.env.get("NF") == "9"
    return "-GNF=9" in run.flags


def check_release(eight_text, nine_text):
    """Faults of the nine-feature release, one line each."""
    faults = []
    eight_runs, _, _ = parse(eight_text)
    nine_runs, nine_loop_cases, nine_folders = parse(nine_text)
    eight_only = [run for run in eight_runs if not nine_feature_run(run)]
    eight_folders = {run.folder for run in eight_only if run.script == TESTBENCH}

    # every part of the eight-feature release runs at nine features
    parts = [re.sub(r"NF=\d+", "", line) for line in (eight_text, nine_text) for line in line.splitlines()[:1]]
    if parts[0] != parts[1]:
        faults.append(f"the releases run other parts: {parts[0]!r} and {parts[1]!r}")

    # every script run is known, and each nine-feature one is on the nine-feature build
    for run in nine_runs:
        if run.script in SHARED_SCRIPTS:
            continue
        if run.script == TESTBENCH:
            if "-GNF=9" not in run.flags:
                faults.append(f"{run.script} {' '.join(run.args)} has no -GNF=9 in TB_FLAGS")
            if "TB_BUILD" not in run.env or run.folder in eight_folders:
                faults.append(f"{run.script} {' '.join(run.args)} builds in the NF 8 folder {run.folder}")
        elif run.script in NETLIST_SCRIPTS:
            if run.env.get("NF") != "9":
                faults.append(f"{run.script} {' '.join(run.args)} runs without NF=9")
            board = run.env.get("BOARD_NETLIST")
            if run.script == "tb/netlist/block_ram.sh" and (board is None or "-nf9" not in board):
                faults.append(f"{run.script} compares the board netlist {board}")
        else:
            faults.append(f"{run.script} is not a known release script")
        if run.script in CASE_SCRIPTS:
            for name in run.args:
                if features(name) != 9:
                    faults.append(f"{run.script} runs the NF 8 case {name}")
    for name in nine_loop_cases:
        if features(name) != 9:
            faults.append(f"vectors of the NF 8 case {name} are written")
    for folder in sorted(nine_folders):
        if "nf9" not in folder:
            faults.append(f"the NF 8 folder {folder} is named")
    for stamp in sorted(set(STAMPS.findall(nine_text))):
        if not (stamp.endswith("-nf9") or stamp.startswith("synth-") and stamp.endswith("-9")):
            faults.append(f"the NF 8 stamp {stamp} is named")

    # each folder holds one build, whichever release made it
    builds = {}
    for run in eight_runs + nine_runs:
        if run.script == TESTBENCH:
            builds.setdefault(run.folder, set()).add(frozenset(run.flags))
    for folder, flags in sorted(builds.items()):
        if len(flags) > 1:
            faults.append(f"{folder} is built with {len(flags)} sets of flags")

    # every eight-feature run has its nine-feature twin
    unmatched = list(nine_runs)
    for run in eight_only:
        if run.script in SHARED_SCRIPTS:
            continue
        for candidate in unmatched:
            if run_key(candidate) != run_key(run):
                continue
            if run.script in CASE_SCRIPTS and not all(
                    any(is_twin(name, other) for other in candidate.args) for name in run.args):
                continue
            unmatched.remove(candidate)
            break
        else:
            faults.append(f"no NF 9 twin of {run.script} {' '.join(run.args)} ({run.text.strip()[:100]})")
    return faults


@pytest.fixture(scope="module")
def releases():
    return release_commands(8), release_commands(9)


def test_nine_feature_release_uses_nine_feature_builds(releases):
    eight, nine = releases
    runs, _, _ = parse(nine)
    print(f"{len(runs)} script runs in the NF 9 release")
    assert len(runs) >= 15
    assert check_release(eight, nine) == []


def test_eight_feature_release_uses_eight_feature_cases(releases):
    runs, loop_cases, _ = parse(releases[0])
    eight = [run for run in runs if run.script in CASE_SCRIPTS and not nine_feature_run(run)]
    assert len(eight) >= 10
    for run in eight:
        assert all(features(name) == 8 for name in run.args), run.text
        assert run.env.get("NF", "8") == "8"


# each planted mistake in the NF 9 commands is caught

PLANTED = [
    ("TB_BUILD=build/tb_skew_nf9 ", "TB_BUILD=build/tb_skew ", "builds in the NF 8 folder build/tb_skew"),
    ("run.sh clockloss_nf9 spy_stuck_nf9", "run.sh clockloss spy_stuck_nf9", "runs the NF 8 case clockloss"),
    ("NETLIST=build/synth-7-3-nf9/", "NETLIST=build/synth-7-3/", "the NF 8 folder build/synth-7-3 is named"),
    ("NF=9 sh tb/netlist/fourstate.sh\n", "sh tb/netlist/fourstate.sh\n", "fourstate.sh  runs without NF=9"),
    ("BOARD_NETLIST=build/synth-nf9/", "BOARD_NETLIST=build/synth/", "compares the board netlist build/synth/"),
    ('TB_FLAGS="-GNF=9 -GSCAN_TAPS=16"', "TB_FLAGS=-GSCAN_TAPS=16", "has no -GNF=9"),
    ("for case in clockloss_full_nf9;", "for case in clockloss_full;", "vectors of the NF 8 case clockloss_full"),
    ("stamps/pnr-grade8-seed3-nf9 ", "stamps/pnr-grade8-seed3 ", "the NF 8 stamp pnr-grade8-seed3 is named"),
    ("stamps/synth-7-3-9 ", "stamps/synth-7-3-8 ", "the NF 8 stamp synth-7-3-8 is named"),
    ("TB_PLUSARGS=+lock_phases sh tb/top/run.sh skew_window_nf9", "sh tb/top/run.sh skew_window_nf9",
     "no NF 9 twin of tb/top/run.sh skew_window"),
]


@pytest.mark.parametrize("old, new, fault", PLANTED)
def test_planted_mistake_is_caught(releases, old, new, fault):
    eight, nine = releases
    assert old in nine
    faults = check_release(eight, nine.replace(old, new, 1))
    print("\n".join(faults))
    assert any(fault in line for line in faults)


# the netlist scripts take their folders from NF

@pytest.mark.parametrize("nf, netlist, coverage, flags", [("8", "build/netlist", "build/coverage", ""),
                                                          ("9", "build/netlist-nf9", "build/coverage-nf9", "-GNF=9")])
def test_netlist_folders_follow_the_feature_count(nf, netlist, coverage, flags):
    result = subprocess.run(["sh", "-c", '. tb/netlist/folders.sh; echo "$netlist_root $coverage_root $synth_dir [$nf_flags]"'],
                            cwd=ROOT, env={**os.environ, "NF": nf}, capture_output=True, text=True, timeout=10)
    synth = "build/synth" + ("" if nf == "8" else "-nf9")
    assert result.returncode == 0 and result.stdout.split() == [netlist, coverage, synth, f"[{flags}]"]


def test_netlist_folders_refuse_another_count():
    result = subprocess.run(["sh", "-c", ". tb/netlist/folders.sh; echo reached"], cwd=ROOT,
                            env={**os.environ, "NF": "7"}, capture_output=True, text=True, timeout=10)
    assert result.returncode == 1 and "reached" not in result.stdout
    assert result.stdout.splitlines()[-1] == "0 passed, 1 failed"
