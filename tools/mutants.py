#!/usr/bin/env python3
"""Plant faults in copies of the design and check that the tests catch each one.

draw: pick new lines at random and give each a fault from the fixed operator
      list, appending rows to the table (rows are never removed by a draw).
      With --lines FILE:FIRST-LAST the lines are drawn from those ranges only,
      so that a change can get rows of its own in the logic it adds.
run:  apply every row of the table to its own copy of the repository, run the
      check that covers the file and report the faults that survive.
"""

import argparse
import concurrent.futures
import hashlib
import pathlib
import random
import re
import shutil
import subprocess
import sys
import threading
import time

TABLE = pathlib.Path("tests/mutants/table.tsv")
RETIRED = pathlib.Path("tests/mutants/retired.tsv")
HEADER = "id\tfile\tline\tdigest\toperator\n"

# Fixed fault operators: (name, pattern, replacement)
OPERATORS = [
    ("less-equal", r"(?<![<=!])<(?![<=])", "<="),
    ("greater-equal", r"(?<![>=-])>(?![>=])", ">="),
    ("equal-not", r"==", "!="),
    ("not-equal", r"!=", "=="),
    ("and-or", r"&&", "||"),
    ("plus-minus", r"(?<![+])\+(?![+:=])", "-"),
    ("bit-flip", r"1'b0", "1'b1"),
    ("constant-step", r"\b([1-9][0-9]*)\b(?![']|\s*:)", None),
    ("frequency-half", r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHZ", None),
    ("pin-move", r"LOCATE COMP \"([^\"]+)\" SITE \"([A-Z]+)([0-9]+)\"", None),
]

CHECKS = [
    ("constraints/", ["python3", "tools/check_constraints.py", "--grade", "8", "constraints/slt_top.lpf"]),
    ("rtl/match/", ["sh", "-c", "sh tb/unit/run.sh matcher && make -s tb-nf9"]),
    ("rtl/score/", ["sh", "-c", "sh tb/unit/run.sh scorer && make -s tb-nf9"]),
    ("rtl/output/ranker.sv", ["sh", "tb/unit/run.sh", "ranker"]),
    ("rtl/monitor/spy", ["sh", "tb/unit/run.sh", "spy"]),
    ("rtl/monitor/lane_monitors", ["sh", "tb/unit/run.sh", "monitors"]),
    ("rtl/assembly/", ["sh", "-c", "sh tb/unit/run.sh assembler && make -s tb"]),
    ("rtl/", ["make", "-s", "tb"]),
    ("model/forest.py", ["sh", "-c", "python3 -m pytest -q tests/model tests/host && make -s tb-nf9"]),
    ("tools/host/", ["sh", "-c", "python3 -m pytest -q tests/host && make -s tb-nf9"]),
]


def line_digest(text):
    return hashlib.sha256(text.strip().encode()).hexdigest()[:12]


def candidate_files():
    tracked = subprocess.run(["git", "ls-files", "rtl", "constraints"], capture_output=True, text=True, check=True).stdout.split()
    return [name for name in tracked if name.endswith((".sv", ".lpf")) and "slt_pkg" not in name]


def applicable(operator, text):
    stripped = text.split("//")[0].split("#")[0] if not text.lstrip().startswith(("LOCATE", "FREQUENCY")) else text
    if not stripped.strip() or stripped.lstrip().startswith(("//", "#", "localparam", "parameter", "input", "output", "logic", "import", "module", "typedef")):
        return False
    return re.search(operator[1], stripped) is not None


def mutate(operator_name, text):
    name, pattern, replacement = next(op for op in OPERATORS if op[0] == operator_name)
    if name == "constant-step":
        return re.sub(pattern, lambda match: str(int(match.group(1)) + 1), text, count=1)
    if name == "frequency-half":
        return re.sub(pattern, lambda match: f'FREQUENCY {match.group(1)} "{match.group(2)}" {float(match.group(3)) / 2:g} MHZ', text, count=1)
    if name == "pin-move":
        return re.sub(pattern, lambda match: f'LOCATE COMP "{match.group(1)}" SITE "{match.group(2)}{int(match.group(3)) + 1}"', text, count=1)
    return re.sub(pattern, replacement, text, count=1)


def read_table():
    if not TABLE.is_file():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"mutants: unparsed table line: {line!r}")
        rows.append(dict(zip(["id", "file", "line", "digest", "operator"], fields)))
    return rows


def parse_ranges(texts):
    ranges = {}
    for text in texts:
        match = re.fullmatch(r"(.+):(\d+)-(\d+)", text)
        if not match or int(match.group(2)) > int(match.group(3)):
            sys.exit(f"mutants: a line range is FILE:FIRST-LAST, not {text!r}")
        check_for(match.group(1))
        ranges.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
    return ranges


def draw(count, seed, constraint_rows, line_ranges=()):
    rows = read_table()
    rng = random.Random(seed)
    ranges = parse_ranges(line_ranges)
    files = sorted(ranges) if ranges else candidate_files()
    chosen = []
    wanted = [("constraints/", constraint_rows), ("", count - constraint_rows)] if ranges else \
        [("constraints/", constraint_rows), ("rtl/", count - constraint_rows)]
    for prefix, number in wanted:
        pool = []
        for name in files:
            if not name.startswith(prefix) or (prefix == "" and name.startswith("constraints/")):
                continue
            committed = subprocess.run(["git", "show", f"HEAD:{name}"], capture_output=True, text=True, check=True).stdout
            for number_in_file, text in enumerate(committed.splitlines(), 1):
                if ranges and not any(first <= number_in_file <= last for first, last in ranges[name]):
                    continue
                operators = [op for op in OPERATORS if applicable(op, text)]
                if prefix == "constraints/":
                    operators = [op for op in operators if op[0] in ("frequency-half", "pin-move")]
                else:
                    operators = [op for op in operators if op[0] not in ("frequency-half", "pin-move")]
                if operators:
                    pool.append((name, number_in_file, text, operators))
        for name, number_in_file, text, operators in rng.sample(pool, min(number, len(pool))):
            operator = rng.choice(operators)[0]
            chosen.append((name, number_in_file, line_digest(text), operator))

    # Never reuse the number of a row that has left the table
    used = [int(row["id"]) for row in rows] + [int(line.split("\t")[0]) for line in RETIRED.read_text().splitlines()[1:]] if RETIRED.is_file() else [int(row["id"]) for row in rows]
    next_id = max(used, default=0) + 1
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    if not TABLE.is_file():
        TABLE.write_text(HEADER)
    with TABLE.open("a") as handle:
        for offset, (name, number_in_file, digest, operator) in enumerate(chosen):
            handle.write(f"{next_id + offset}\t{name}\t{number_in_file}\t{digest}\t{operator}\n")
            print(f"mutants: drew {next_id + offset}: {name}:{number_in_file} {operator}")


def check_for(name):
    for prefix, command in CHECKS:
        if name.startswith(prefix):
            return command
    sys.exit(f"mutants: no check covers {name}")


EQUIVALENT = pathlib.Path("tests/mutants/equivalent.tsv")


def equivalent_ids():
    if not EQUIVALENT.is_file():
        return {}
    reasons = {}
    for line in EQUIVALENT.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"mutants: unparsed equivalence line: {line!r}")
        reasons[fields[0]] = fields[1]
    return reasons


PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        sys.stdout.write(text + "\n")
        sys.stdout.flush()


def check_row(row, lines, tracked):
    # Copy the repository with the fault planted
    copy = pathlib.Path("build/mutants") / row["id"]
    shutil.rmtree(copy, ignore_errors=True)
    for name in tracked:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    (copy / row["file"]).write_text("".join(lines))

    # Run the check that covers the file
    command = check_for(row["file"])
    say(f"mutants: {row['id']} {row['file']}:{row['line']} {row['operator']}: {' '.join(command)}")
    start = time.time()
    log = pathlib.Path("build/mutants") / f"{row['id']}.log"
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=copy, stdout=handle, stderr=subprocess.STDOUT, text=True, timeout=1800)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    elapsed = time.time() - start

    # Judge the outcome from the exit status and the check's own report
    output = log.read_text().splitlines()
    say(f"mutants: {row['id']} check said: {output[-1] if output else '(nothing)'}")
    if status != 0 and not any(re.search(r"[1-9][0-9]* failed|constraints rejected|differences?", line) for line in output[-20:]):
        say(f"mutants: {row['id']} check failed without reporting a failed test, see {log}")
        return "check broke"
    if status == 0:
        say(f"mutants: {row['id']} SURVIVED ({elapsed:.0f} s)")
        return "survived"
    say(f"mutants: {row['id']} caught, exit {status} ({elapsed:.0f} s)")
    return None


def run(selected, jobs):
    equivalent = equivalent_ids()
    rows = [row for row in read_table() if not selected or row["id"] in selected]
    if not rows:
        sys.exit("mutants: the table is empty")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    survivors = []

    # Plant each fault, skipping the rows listed as equivalent
    planted = []
    for row in rows:
        if row["id"] in equivalent:
            print(f"mutants: {row['id']} listed as equivalent: {equivalent[row['id']][:100]}")
            continue
        source = pathlib.Path(row["file"])
        lines = source.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or line_digest(lines[index]) != row["digest"]:
            print(f"mutants: {row['id']} line is gone from {row['file']}, row to be removed from the table")
            survivors.append((row["id"], "line gone"))
            continue
        mutated = mutate(row["operator"], lines[index])
        if mutated == lines[index]:
            print(f"mutants: {row['id']} operator {row['operator']} does not apply")
            survivors.append((row["id"], "operator does not apply"))
            continue
        lines[index] = mutated
        planted.append((row, lines))
    sys.stdout.flush()

    # Check the copies side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(jobs, 1)) as pool:
        outcomes = pool.map(lambda item: check_row(item[0], item[1], tracked), planted)
        for (row, _), outcome in zip(planted, outcomes):
            if outcome:
                survivors.append((row["id"], outcome))

    checked = len([row for row in rows if row["id"] not in equivalent])
    print(f"mutants: {len(equivalent)} listed as equivalent")
    print(f"{checked - len(survivors)} passed, {len(survivors)} failed")
    return 1 if survivors else 0


def relocate():
    # Follow a drawn line that edits above it have moved, when its text
    # occurs exactly once in the file
    rows = read_table()
    moved = 0
    for row in rows:
        lines = pathlib.Path(row["file"]).read_text().splitlines()
        index = int(row["line"]) - 1
        if index < len(lines) and line_digest(lines[index]) == row["digest"]:
            continue
        matches = [number for number, text in enumerate(lines, 1) if line_digest(text) == row["digest"]]
        if len(matches) != 1:
            print(f"mutants: {row['id']} found {len(matches)} times in {row['file']}, left at line {row['line']}")
            continue
        print(f"mutants: {row['id']} moves from line {row['line']} to {matches[0]} of {row['file']}")
        row["line"] = str(matches[0])
        moved += 1
    with TABLE.open("w") as handle:
        handle.write(HEADER)
        for row in rows:
            handle.write("\t".join(row[key] for key in ["id", "file", "line", "digest", "operator"]) + "\n")
    print(f"mutants: {moved} rows relocated")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--lines", action="append", default=[], metavar="FILE:FIRST-LAST")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=4)
    commands.add_parser("relocate")
    args = parser.parse_args()
    if args.command == "relocate":
        return relocate()
    if args.command == "draw":
        draw(args.count, args.seed, args.constraints, args.lines)
        return 0
    return run(set(args.ids), args.jobs)


if __name__ == "__main__":
    sys.exit(main())
