# Synthesis commands of the routed and the simulation netlist

import difflib
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
ROUTED = ["sh", "flow/synth.sh"]
NETLIST = ["sh", "tb/netlist/netlist.sh"]
PROBE = "log synthesis commands probe"
CLEARED = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "NF", "OUT", "TOP",
           "PROC_RATIO_NUM", "PROC_RATIO_DEN", "YOSYS_RECORDS")

# A yosys that records its script and writes empty outputs
FAKE_YOSYS = r'''#!/usr/bin/env python3
import json
import os
import re
import shlex
import sys

arguments = sys.argv[1:]
script = arguments[arguments.index("-p") + 1] if "-p" in arguments else ""
with open(os.environ["YOSYS_RECORDS"], "a") as records:
    records.write(json.dumps(script) + "\n")
for line in re.split(r"[\n;]", script):
    words = shlex.split(line)
    outputs = []
    if words[:1] == ["synth_ecp5"] and "-json" in words:
        outputs.append(words[words.index("-json") + 1])
    if words[:1] == ["tee"] and "-o" in words:
        outputs.append(words[words.index("-o") + 1])
    if words[:1] == ["write_verilog"]:
        outputs.append(words[-1])
    for path in outputs:
        with open(path, "w") as output:
            output.write("{}\n" if path.endswith(".json") else "")
'''

# The empty netlist has none of the cells that the testbench forces
FAKE_FORCE_POINTS = '''import shutil
import sys

shutil.copyfile(sys.argv[1], sys.argv[2])
'''


def probe(text):
    # Add a command ahead of the synthesis
    return re.sub(r"^(\s*)synth_ecp5\b", lambda match: f"{match[1]}{PROBE}\n{match[0]}", text, count=1, flags=re.M)


class Tree:
    """A copy of the flow scripts and RTL that runs with the recording yosys."""

    def __init__(self, folder):
        self.root = folder / "tree"
        for name in ("rtl", "flow", "tb/netlist"):
            shutil.copytree(ROOT / name, self.root / name)
        (self.root / "tools").mkdir()
        shutil.copy(ROOT / "tools/stage.py", self.root / "tools/stage.py")
        (self.root / "tb/netlist/force_points.py").write_text(FAKE_FORCE_POINTS)

        tools = folder / "bin"
        tools.mkdir()
        (tools / "yosys").write_text(FAKE_YOSYS)
        (tools / "yosys").chmod(0o755)
        self.records = folder / "yosys_records.jsonl"
        self.env = {name: value for name, value in os.environ.items() if name not in CLEARED}
        self.env["PATH"] = f"{tools}{os.pathsep}{os.environ['PATH']}"
        self.env["YOSYS_RECORDS"] = str(self.records)

    def run(self, command, **settings):
        # Return the result and the yosys scripts of this run
        before = self.records.read_text().splitlines() if self.records.exists() else []
        result = subprocess.run(command, cwd=self.root, env={**self.env, **settings},
                                capture_output=True, text=True, timeout=60)
        print(f"$ {' '.join(command)}\n{result.stdout}{result.stderr}")
        assert result.returncode == 0, f"{' '.join(command)} failed:\n{result.stdout}{result.stderr}"
        after = self.records.read_text().splitlines() if self.records.exists() else []
        result.scripts = [json.loads(line) for line in after[len(before):]]
        return result

    def routed_script(self, nf="8"):
        result = self.run(ROUTED, OUT=str(self.root / "routed"), NF=nf)
        assert len(result.scripts) == 1, f"flow/synth.sh ran yosys {len(result.scripts)} times"
        return result.scripts[0]

    def command_files(self):
        # Find the files whose change to the synthesis commands reaches the routed script
        found = []
        for path in sorted(self.root.rglob("*")):
            if not path.is_file() or path.is_relative_to(self.root / "rtl") or path.suffix in (".sv", ".svh", ".py"):
                continue
            text = path.read_text()
            probed = probe(text)
            if probed == text:
                continue
            path.write_text(probed)
            try:
                reached = PROBE in self.routed_script()
            finally:
                path.write_text(text)
            if reached:
                found.append(path.relative_to(self.root).as_posix())
        print(f"routed synthesis commands are held in {found}")
        assert found, "no file holds a synth_ecp5 command that flow/synth.sh runs"
        return found


@pytest.fixture
def tree(tmp_path):
    return Tree(tmp_path)


def split_script(script):
    """The -G settings of a synthesis script, and its commands without them and without folder paths."""
    lines = [shlex.split(line) for line in re.split(r"[\n;]", script) if line.strip()]
    netlists = [words[words.index("-json") + 1] for words in lines if words[0] == "synth_ecp5" and "-json" in words]
    assert len(netlists) == 1, f"not one synth_ecp5 -json command in:\n{script}"
    folder = os.path.dirname(netlists[0])
    settings, commands = {}, []
    for words in lines:
        kept = []
        words = iter(words)
        for word in words:
            if word == "-G" or word.startswith("-G") and "=" in word:
                name, value = (word[2:] if word != "-G" else next(words)).split("=", 1)
                settings[name] = value
            elif folder and word.startswith(folder + "/"):
                kept.append("FOLDER" + word[len(folder):])
            else:
                kept.append(word)
        commands.append(" ".join(kept))
    return settings, commands


@pytest.mark.parametrize("nf", ["8", "9"])
def test_simulation_netlist_is_synthesized_like_the_routed_one(tree, nf):
    routed_settings, routed = split_script(tree.routed_script(nf))
    netlist_scripts = tree.run(NETLIST, NF=nf).scripts
    assert netlist_scripts, "tb/netlist/netlist.sh ran no yosys"
    netlist_settings, netlist = split_script(netlist_scripts[0])

    # Compare every command in order
    for commands in (routed, netlist):
        print("\n".join(line for line in commands if "keep_hierarchy" in line))
    difference = "\n".join(difflib.unified_diff(routed, netlist, "flow/synth.sh", "tb/netlist/netlist.sh", lineterm=""))
    assert routed == netlist, f"the two netlists are synthesized by other commands:\n{difference}"

    # Check the settings that the routed netlist is built with
    for name, value in routed_settings.items():
        assert netlist_settings.get(name) == value, f"-G {name} is {netlist_settings.get(name)}, routed {value}"
    assert routed_settings.get("NF") == nf, f"flow/synth.sh ran with NF {routed_settings.get('NF')}, not {nf}"


def test_simulation_netlist_follows_the_command_file(tree):
    first = tree.run(NETLIST)
    assert "stage: running synth" in first.stdout.splitlines()
    again = tree.run(NETLIST)
    assert "stage: synth is up to date" in again.stdout.splitlines() and not again.scripts

    for name in tree.command_files():
        path = tree.root / name
        text = path.read_text()

        # Change the file without changing the commands
        path.write_text(text + "\n# probe\n")
        result = tree.run(NETLIST)
        assert "stage: running synth" in result.stdout.splitlines(), f"{name} is no input of the netlist synthesis"

        # Change the commands
        path.write_text(probe(text))
        result = tree.run(NETLIST)
        assert result.scripts and PROBE in result.scripts[0], f"the netlist synthesis missed a change to {name}"


def test_routed_synthesis_stage_lists_the_command_file(tree):
    env = {name: value for name, value in os.environ.items() if name not in CLEARED}
    result = subprocess.run(["make", "-n", "--no-print-directory", "synth"], cwd=ROOT, env=env,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    words = shlex.split(result.stdout.replace("\\\n", " "))
    assert "--inputs" in words and "--outputs" in words, result.stdout
    inputs = words[words.index("--inputs") + 1:words.index("--outputs")]
    for name in tree.command_files():
        assert name in inputs, f"make synth does not list {name} as an input"
