#!/usr/bin/env python3
"""Covered share of RTL lines from a verilator_coverage info file."""
import argparse
import pathlib
import sys

KNOWN = ("TN:", "SF:", "DA:", "FN:", "FNDA:", "FNF:", "FNH:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:")


def parse(path):
    files = {}
    current = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line == "end_of_record":
            current = None
        elif line.startswith("SF:"):
            current = files.setdefault(line[3:], {})
        elif line.startswith("DA:"):
            if current is None:
                raise ValueError(f"{path}:{number}: DA line outside a record")
            fields = line[3:].split(",")
            if len(fields) < 2:
                raise ValueError(f"{path}:{number}: bad DA line {line}")
            source_line, hits = int(fields[0]), int(fields[1])
            current[source_line] = current.get(source_line, 0) + hits
        elif not line.startswith(KNOWN):
            raise ValueError(f"{path}:{number}: unknown line {line}")
    return files


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", type=pathlib.Path, help="lcov info file from verilator_coverage --write-info")
    parser.add_argument("--under", default="rtl", help="source folder that is reported")
    parser.add_argument("--limit", type=float, required=True, help="lowest total share in percent")
    parser.add_argument("--missed", type=int, default=0, help="list the missed lines of the N least covered files")
    args = parser.parse_args()

    if not args.info.is_file():
        print(f"line coverage: {args.info} missing")
        return 1
    try:
        records = parse(args.info)
    except ValueError as error:
        print(f"line coverage: {error}")
        return 1

    root = pathlib.Path(args.under).resolve()
    rtl = {}
    for name, lines in records.items():
        path = pathlib.Path(name).resolve()
        if path == root or root in path.parents:
            rtl.setdefault(str(path.relative_to(root.parent)), {}).update(lines)
    if not rtl:
        print(f"line coverage: no lines under {args.under}/ in {args.info}")
        return 1

    rows = []
    for name, lines in rtl.items():
        covered = sum(1 for hits in lines.values() if hits > 0)
        rows.append((100.0 * covered / len(lines), name, covered, len(lines), lines))
    rows.sort()
    width = max(len(row[1]) for row in rows)
    print(f"{'file':<{width}}  covered    lines  share")
    for share, name, covered, total, _ in sorted(rows, key=lambda row: row[1]):
        print(f"{name:<{width}}  {covered:7d}  {total:7d}  {share:5.1f}%")
    covered = sum(row[2] for row in rows)
    total = sum(row[3] for row in rows)
    share = 100.0 * covered / total
    print(f"{'total':<{width}}  {covered:7d}  {total:7d}  {share:5.1f}%")

    sources = {str(path.resolve().relative_to(root.parent)) for path in root.rglob("*.sv")}
    absent = sorted(sources - set(rtl))
    if absent:
        print("no coverage points (not elaborated, or declarations only): " + " ".join(absent))

    for share_row, name, _, _, lines in rows[:args.missed]:
        print(f"missed in {name}: {ranges(line for line, hits in lines.items() if hits == 0)}")

    if share < args.limit:
        print(f"line coverage: FAIL, {share:.1f}% is below the limit of {args.limit:g}%")
        return 1
    print(f"line coverage: PASS, {share:.1f}% against the limit of {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
