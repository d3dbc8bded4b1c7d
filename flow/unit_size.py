#!/usr/bin/env python3
"""Cell counts of a synthesized netlist by unit, from the instance names."""
import argparse
import collections
import json
import re
import sys

UNITS = [
    ("Link receiver", re.compile(r"\.link\.")),
    ("Skew buffer", re.compile(r"\.skew\.")),
    ("Common-mode engine", re.compile(r"\.engine\.")),
    ("Zero suppressor", re.compile(r"\.suppressor\.")),
    ("Frame builder", re.compile(r"^builder\.")),
    ("Ethernet ports", re.compile(r"\.port_unit\.")),
    ("Register block", re.compile(r"^registers\.")),
    ("Timing core", re.compile(r"^timing\.")),
    ("Board status", re.compile(r"^status\.")),
]
TYPES = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    top = [module for module in design["modules"].values()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("unit_size: no single top module in the netlist")
    counts = collections.defaultdict(collections.Counter)
    for name, cell in top[0]["cells"].items():
        kind = cell["type"]
        if kind not in TYPES:
            continue
        label = next((unit for unit, pattern in UNITS if pattern.search(name)), "Top level and clocking")
        counts[label][kind] += 1
    if not counts:
        sys.exit("unit_size: no cells counted")
    header = ["Unit"] + ["LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT", "LUT equiv."]
    rows = []
    total = collections.Counter()
    for unit, _ in UNITS + [("Top level and clocking", None)]:
        count = counts.get(unit, collections.Counter())
        total.update(count)
        rows.append([unit] + [count[kind] for kind in TYPES] +
                    [count["LUT4"] + 2 * count["CCU2C"] + 4 * count["TRELLIS_DPR16X4"]])
    rows.append(["Total"] + [total[kind] for kind in TYPES] +
                [total["LUT4"] + 2 * total["CCU2C"] + 4 * total["TRELLIS_DPR16X4"]])
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
