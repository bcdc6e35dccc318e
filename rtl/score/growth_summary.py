"""Scorer growth from two Yosys stat reports of the whole design"""

import re
import sys

# LUT4 positions of each cell kind: a CCU2C holds two LUT4, a TRELLIS_DPR16X4 six
WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
LIMIT = 1.10


def module_cells(text, name):
    """Cell counts of one module's own section of a stat report"""
    match = re.search(r"^=== " + re.escape(name) + r" ===\n(.*?)(?=^=== )", text, re.S | re.M)
    if not match:
        raise SystemExit(f"growth: no section for {name}")
    cells = {}
    for kind, count in ((m.group(2), int(m.group(1))) for m in re.finditer(r"^\s+(\d+)\s+(\S+)$", match.group(1), re.M)):
        cells[kind] = count
    return cells


def design_cells(text):
    """Cell counts of the whole design"""
    match = re.search(r"^=== design hierarchy ===\n(.*)", text, re.S | re.M)
    if not match:
        raise SystemExit("growth: no design hierarchy section")
    return {m.group(2): int(m.group(1)) for m in re.finditer(r"^\s+(\d+)\s+(\S+)$", match.group(1), re.M)}


def scorer_name(text):
    names = re.findall(r"^=== (\S*scorer\S*) ===", text, re.M)
    if len(names) != 1:
        raise SystemExit(f"growth: expected one scorer module, found {names}")
    return names[0]


def positions(cells):
    return sum(cells.get(kind, 0) * weight for kind, weight in WEIGHTS.items())


def main():
    eight, nine = (open(path).read() for path in sys.argv[1:3])
    rows = []
    for label, pick in (("scorer", lambda t: module_cells(t, scorer_name(t))), ("whole design", design_cells)):
        a, b = pick(eight), pick(nine)
        for kind in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF"):
            rows.append((label, kind, a.get(kind, 0), b.get(kind, 0)))
        rows.append((label, "LUT4 positions", positions(a), positions(b)))
        if label == "scorer":
            ratio = positions(b) / positions(a) if positions(a) else float("inf")
            ff_ratio = b.get("TRELLIS_FF", 0) / a["TRELLIS_FF"] if a.get("TRELLIS_FF") else float("inf")
    print(f"{'part':14} {'cells':16} {'NF=8':>8} {'NF=9':>8} {'ratio':>7}")
    for label, kind, a, b in rows:
        print(f"{label:14} {kind:16} {a:8d} {b:8d} {b / a if a else 0:7.3f}")
    print(f"growth: scorer LUT4 positions {ratio:.3f}, flip-flops {ff_ratio:.3f}, limit {LIMIT:.2f}")
    if ratio > LIMIT or ff_ratio > LIMIT or positions(module_cells(eight, scorer_name(eight))) == 0:
        print("growth: FAILED")
        return 1
    print("growth: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
