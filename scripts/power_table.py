#!/usr/bin/env python3
"""Power of a sign-off power run by unit and by class, from power/instances.tsv.

usage: power_table.py INSTANCES_TSV [STATED_MW]

STATED_MW is the macro power that the power check adds to the cells' own.
"""
import re
import sys
from collections import defaultdict

# Cells that the flow adds, by the names that the tools give them
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|macro_clock_|clock_gate_group_|core_clock_root|delaybuf_|leaf_balance_)")),
    ("hold buffers", re.compile(r"^(hold\d|eco_fast_hold_|eco_shift_hold_)")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire\d|max_cap|max_length|buffer\d|eco_|clone|gate_)")),
    ("port buffers", re.compile(r"^(input\d|output\d)")),
    ("taps, ties and fill", re.compile(r"^(TAP_|PHY_|FILLER|tie|TIE)")),
]


def cell_class(cell, name):
    if cell.startswith("fake"):
        return "macro"
    if cell.startswith("ICG") or re.match(r"^(clkbuf_|clkload|macro_clock_|clock_gate_group_|core_clock_root|leaf_balance_)", name) \
            or ".u_clock_mux." in name or name.startswith("u_clock_mux."):
        return "clock"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "sequential"
    return "combinational"


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("u_") and "." in name:
        return head
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    return "top level"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    stated = 0.0
    if len(sys.argv) > 2:
        try:
            stated = float(sys.argv[2])
        except ValueError:
            sys.exit(f"power_table: bad stated power {sys.argv[2]}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: unexpected header in {path}: {header}")
        units = defaultdict(lambda: defaultdict(float))
        classes = defaultdict(float)
        counts = defaultdict(int)
        total = 0.0
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: {path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, power = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"power_table: {path}:{number}: unparsed numbers")
            kind = cell_class(cell, name)
            unit = unit_of(name)
            watts = power * 1e3
            units[unit][kind] += watts
            units[unit]["total"] += watts
            classes[kind] += watts
            counts[unit] += 1
            total += watts
    if total <= 0.0:
        sys.exit(f"power_table: no power in {path}")
    kinds = ["macro", "clock", "sequential", "combinational"]
    print(f"{'unit':<22} {'cells':>7} " + " ".join(f"{k:>13}" for k in kinds) + f" {'total mW':>9}")
    for unit in sorted(units, key=lambda u: -units[u]["total"]):
        row = units[unit]
        print(f"{unit:<22} {counts[unit]:>7} " + " ".join(f"{row[k]:>13.2f}" for k in kinds)
              + f" {row['total']:>9.2f}")
    print(f"{'all':<22} {sum(counts.values()):>7} " + " ".join(f"{classes[k]:>13.2f}" for k in kinds)
          + f" {total:>9.2f}")
    if stated:
        print(f"stated macro power added: {stated:.2f} mW, total {total + stated:.2f} mW")


if __name__ == "__main__":
    main()
