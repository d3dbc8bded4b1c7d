#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import sys

EDGE_CLOCK = re.compile(r"(posedge|negedge) (\S+)")
MAX_DELAY = re.compile(r"Info: Max delay (?P<source>(?:posedge|negedge) \S+?|<async>)\s+-> "
                       r"(?P<destination>(?:posedge|negedge) \S+?|<async>)\s*: (?P<delay>[0-9]+\.[0-9]+) ns")
# router2 ends by running router1, which prints the first marker.
ROUTED = ("Info: Routing complete.", "Info: Router2 time")
FREQUENCY = "Info: Max frequency for clock"
TABLE_COLUMNS = ["build", "source", "destination", "bound_ns", "crossings"]
LIST_ROW = re.compile(r"   \* - ([A-Z]+[0-9]+)$")
LIST_FIELD = re.compile(r"     - (.*)$")
SIMPLE_ROW = re.compile(r"([A-Z]+[0-9]+)  .*  ([0-9]+(?:\.[0-9]+)?)(?: \([A-Z]\))?$")
BOUND = re.compile(r"([0-9]+(?:\.[0-9]+)?)\b")

# nextpnr prints the report figures with two decimals.
ROUNDING_NS = 0.006


class Problems(list):
    def add(self, where, text):
        self.append(f"{where}: {text}")


def clock_name(name):
    """Edge and net of a nextpnr clock name, without the global-net and I/O-buffer decorations."""
    if name == "<async>":
        return name
    match = EDGE_CLOCK.fullmatch(name)
    if not match:
        return None
    net = match.group(2)
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    if net.endswith("$TRELLIS_IO_IN"):
        net = net[:-len("$TRELLIS_IO_IN")]
    return f"{match.group(1)} {net}"


def same_clock(source, destination):
    if "<async>" in (source, destination):
        return False
    return source.split(" ", 1)[1] == destination.split(" ", 1)[1]


# BOUNDS TABLE

def read_bounds(path, build, problems):
    bounds = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        problems.add(path, f"cannot read the bounds table ({error.strerror})")
        return bounds
    if not rows or rows[0] != TABLE_COLUMNS:
        problems.add(path, f"header must be {','.join(TABLE_COLUMNS)}")
        return bounds
    for number, row in enumerate(rows[1:], start=2):
        where = f"{path}:{number}"
        if len(row) != len(TABLE_COLUMNS):
            problems.add(where, f"expected {len(TABLE_COLUMNS)} fields, found {len(row)}")
            continue
        row_build, source, destination, bound_text, crossings = (field.strip() for field in row)
        if clock_name(source) != source or clock_name(destination) != destination:
            problems.add(where, "clock names must read 'posedge NET', 'negedge NET' or '<async>', "
                                f"found {source}, {destination}")
            continue
        try:
            bound = float(bound_text)
        except ValueError:
            problems.add(where, f"bound is not a number: {bound_text!r}")
            continue
        if not bound > 0:
            problems.add(where, f"bound must be positive: {bound_text}")
            continue
        if not crossings:
            problems.add(where, "no crossing named for the bound")
            continue
        if row_build != build:
            continue
        if (source, destination) in bounds:
            problems.add(where, f"second bound for {source} -> {destination}")
            continue
        bounds[(source, destination)] = (bound, crossings)
    if not bounds and not any(problem.startswith(str(path)) for problem in problems):
        problems.add(path, f"no bounds for build '{build}'")
    return bounds


def read_document(path, problems):
    """Bound of every crossing row of the document, None where it gives no number."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.add(path, f"cannot read the document ({error.strerror})")
        return {}
    bounds = {}
    row, fields = None, []

    def close():
        if row is None:
            return
        # the ID field is on the row's own line
        if len(fields) != 5:
            problems.add(path, f"row {row} has {len(fields) + 1} fields, expected 6")
            return
        match = BOUND.match(fields[4])
        bounds[row] = float(match.group(1)) if match else None

    for line in lines:
        start = LIST_ROW.match(line)
        field = LIST_FIELD.match(line)
        simple = SIMPLE_ROW.fullmatch(line.rstrip())
        if start:
            close()
            row, fields = start.group(1), []
        elif field and row is not None:
            fields.append(field.group(1))
        else:
            close()
            row, fields = None, []
            if simple:
                bounds[simple.group(1)] = float(simple.group(2))
    close()
    if not bounds:
        problems.add(path, "no crossing rows found")
    return bounds


def check_document(bounds, document, path, problems):
    """Each bound must be the tightest of the document rows that it names."""
    for (source, destination), (bound, crossings) in sorted(bounds.items()):
        named = crossings.split()
        missing = [name for name in named if name not in document]
        if missing:
            problems.add(f"{source} -> {destination}", f"{', '.join(missing)} not in {path}")
            continue
        figures = [document[name] for name in named if document[name] is not None]
        if not figures:
            problems.add(f"{source} -> {destination}", f"{path} gives no bound for {crossings}")
        elif abs(min(figures) - bound) > 1e-9:
            problems.add(f"{source} -> {destination}",
                         f"table bound {bound:g} ns, but the tightest of {crossings} in {path} is {min(figures):g} ns")


# ROUTED RESULTS

def path_ends(path):
    first, last = path[0], path[-1]
    start = first.get("from", {}).get("cell", "?")
    end = last.get("to", {}).get("cell", "?")
    port = last.get("to", {}).get("port", "")
    return f"{start} to {end}" + (f".{port}" if port else "")


def read_seed(directory, where, problems):
    """Post-route crossing figures of one run, keyed by normalized clock pair."""
    log_file = directory / "pnr.log"
    report_file = directory / "report.json"
    missing = [needed.name for needed in (log_file, report_file) if not needed.is_file()]
    if missing:
        problems.add(where, f"{' and '.join(missing)} missing")
        return None

    log = log_file.read_text(errors="replace")
    start = max(log.rfind(marker) for marker in ROUTED)
    if start < 0:
        problems.add(where, "pnr.log has no post-route section, the run did not finish routing")
        return None
    routed = log[start:].splitlines()
    if not any(line.startswith(FREQUENCY) for line in routed):
        problems.add(where, "pnr.log has no timing analysis after routing")
        return None

    printed = {}
    before = len(problems)
    for line in routed:
        if "Max delay" not in line:
            continue
        match = MAX_DELAY.fullmatch(line.rstrip())
        if not match:
            problems.add(where, f"cannot parse pnr.log line: {line.strip()!r}")
            continue
        key = (match.group("source"), match.group("destination"))
        if key in printed:
            problems.add(where, f"pnr.log gives {key[0]} -> {key[1]} twice after routing")
        printed[key] = float(match.group("delay"))
    if not printed and len(problems) == before:
        problems.add(where, "pnr.log has no cross-domain figures after routing")

    try:
        report = json.loads(report_file.read_text())
        paths = report["critical_paths"]
        reported = {}
        for entry in paths:
            total = sum(float(segment["delay"]) for segment in entry["path"])
            reported[(entry["from"], entry["to"])] = (total, entry["path"])
    except json.JSONDecodeError as error:
        problems.add(where, f"report.json is not JSON ({error.msg}, line {error.lineno})")
        return None
    except (KeyError, TypeError, ValueError) as error:
        problems.add(where, f"report.json has no usable critical_paths section ({type(error).__name__}: {error})")
        return None

    # The log and the report come from the same analysis, so every figure must be in both.
    figures = {}
    for (source, destination), delay in printed.items():
        pair = (clock_name(source), clock_name(destination))
        if None in pair:
            problems.add(where, f"unknown clock name in {source} -> {destination}")
            continue
        if (source, destination) not in reported:
            problems.add(where, f"{source} -> {destination} is in pnr.log but not in report.json")
            continue
        total, path = reported[(source, destination)]
        if abs(total - delay) > ROUNDING_NS:
            problems.add(where, f"{source} -> {destination}: pnr.log gives {delay:.2f} ns, "
                                f"report.json {total:.3f} ns")
            continue
        if pair in figures:
            problems.add(where, f"two routed figures map to {pair[0]} -> {pair[1]}")
            continue
        # Judge on the larger of the two, show the printed one.
        figures[pair] = (delay, max(delay, total), path_ends(path) if path else "no path segments")
    for source, destination in reported:
        pair = (clock_name(source), clock_name(destination))
        if None in pair:
            problems.add(where, f"unknown clock name in report.json: {source} -> {destination}")
        elif not same_clock(*pair) and (source, destination) not in printed:
            problems.add(where, f"{source} -> {destination} is in report.json but not in pnr.log")
    return figures


# JUDGEMENT

def main():
    parser = argparse.ArgumentParser(
        description="Compare the routed clock-crossing delays of nextpnr runs with their bounds.")
    parser.add_argument("seed_dirs", nargs="*", type=pathlib.Path,
                        help="run folders, each with pnr.log and report.json")
    parser.add_argument("--bounds", type=pathlib.Path, required=True, help="bounds table (CSV)")
    parser.add_argument("--build", default="full", help="rows of the table to use (default: full)")
    parser.add_argument("--document", type=pathlib.Path,
                        help="crossing list whose rows the table's bounds must match")
    parser.add_argument("--summary", type=pathlib.Path, help="write the printed result here as well")
    parser.add_argument("--figures", type=pathlib.Path,
                        help="write build,source,destination,bound_ns,routed_ns of every judged pair")
    args = parser.parse_args()

    problems = Problems()
    if not args.seed_dirs:
        problems.add("arguments", "no run folders given")
    bounds = read_bounds(args.bounds, args.build, problems)
    if args.document:
        check_document(bounds, read_document(args.document, problems), args.document, problems)

    # Runs are named by their folder, or by their whole path where two folders share a name.
    names = [directory.name for directory in args.seed_dirs]
    seeds = []
    for directory in args.seed_dirs:
        name = directory.name if names.count(directory.name) == 1 else str(directory)
        figures = read_seed(directory, name, problems)
        if figures is not None:
            seeds.append((name, figures))

    pairs = sorted({pair for _, figures in seeds for pair in figures})
    widths = [max(10, len(name) + 2) for name, _ in seeds]
    lines = ["Crossing".ljust(62) + "Bound".rjust(10)
             + "".join(name.rjust(width) for (name, _), width in zip(seeds, widths))]
    judged = []
    for pair in pairs:
        text = f"{pair[0]} -> {pair[1]}"
        cells = [(f"{figures[pair][0]:.2f}" if pair in figures else "-").rjust(width)
                 for (_, figures), width in zip(seeds, widths)]
        if same_clock(*pair):
            lines.append(text[:61].ljust(62) + "one clock".rjust(10) + "".join(cells))
            continue
        bound = bounds.get(pair)
        lines.append(text[:61].ljust(62) + (f"{bound[0]:.2f}" if bound else "none").rjust(10) + "".join(cells))
        if not bound:
            problems.add(text, "routed, but the bounds table has no row for it")
            continue
        worst_name, worst = max(((name, figures[pair]) for name, figures in seeds if pair in figures),
                                key=lambda item: item[1][1])
        judged.append((pair, bound[0], worst[1]))
        if worst[1] > bound[0]:
            problems.add(text, f"{worst[1]:.3f} ns in {worst_name} exceeds the bound of {bound[0]:.2f} ns "
                               f"({bound[1]}), path {worst[2]}")

    absent = sorted(set(bounds) - set(pairs))
    if absent and seeds:
        lines.append("")
        lines.append("Bounded but not routed in any run: " + ", ".join(f"{s} -> {d}" for s, d in absent))

    if not judged:
        problems.add("result", "no crossing was judged")
    passed = sum(1 for _, bound, worst in judged if worst <= bound)
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems]
    if problems:
        lines.append(f"check_crossings: FAIL, {passed} of {len(pairs)} routed pairs within bound, "
                     f"{len(problems)} problems")
    else:
        least = min(bound - worst for _, bound, worst in judged)
        lines.append(f"check_crossings: PASS, {passed} routed pairs within bound over {len(seeds)} runs, "
                     f"least margin {least:.2f} ns")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        args.summary.write_text(text)
    if args.figures:
        with open(args.figures, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["build", "source", "destination", "bound_ns", "routed_ns"])
            for pair, bound, worst in judged:
                writer.writerow([args.build, pair[0], pair[1], f"{bound:.2f}", f"{worst:.2f}"])
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
