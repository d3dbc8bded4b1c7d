#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import pathlib
import re
import subprocess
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
LIST_MORE = re.compile(r"       (\S.*)$")
SIMPLE_ROW = re.compile(r"([A-Z]+[0-9]+)  .*  ([0-9]+(?:\.[0-9]+)?)(?: \([A-Z]\))?$")
BOUND = re.compile(r"([0-9]+(?:\.[0-9]+)?)\b")

# nextpnr prints the report figures with two decimals.
ROUNDING_NS = 0.006

# LUT RAM paths are traced by nextpnr itself on the routed design.
RAM_PREFIX = "ram "
RAM_SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "ram_paths.py"
TIMING_DATABASES = ["/usr/local/share/trellis/database/ECP5/timing",
                    "/usr/share/trellis/database/ECP5/timing"]
NEXTPNR_TIMEOUT = 900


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
    if "<async>" in (source, destination) or source.startswith(RAM_PREFIX):
        return False
    return source.split(" ", 1)[1] == destination.split(" ", 1)[1]


def ram_source(name):
    """A LUT RAM row names its cells by instance path, with * for one index."""
    pattern = name[len(RAM_PREFIX):]
    return bool(name.startswith(RAM_PREFIX) and pattern and " " not in pattern)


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
        if (clock_name(source) != source and not ram_source(source)) or clock_name(destination) != destination:
            problems.add(where, "clock names must read 'posedge NET', 'negedge NET' or '<async>', "
                                f"and a LUT RAM source 'ram INSTANCE', found {source}, {destination}")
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
        more = LIST_MORE.match(line)
        simple = SIMPLE_ROW.fullmatch(line.rstrip())
        if start:
            close()
            row, fields = start.group(1), []
        elif field and row is not None:
            fields.append(field.group(1))
        elif more and row is not None and fields:
            fields[-1] += " " + more.group(1)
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


# LUT RAM PATHS
# nextpnr has no arc from the write clock of a distributed RAM to its output, so
# these crossings are summed here from routed net delays and cell figures of the
# timing database: the slowest stage into the RAM's write ports, the write clock
# to output delay, and the slowest routed path from the output through LUTs and
# carries to a register, with its setup.

def timing_figures(database, speed, problems):
    folders = [pathlib.Path(database)] if database else [pathlib.Path(path) for path in TIMING_DATABASES]
    folder = next((path for path in folders if (path / f"speed_{speed}" / "cells.json").is_file()), folders[0])
    cells_file = folder / f"speed_{speed}" / "cells.json"
    try:
        cells = json.loads(cells_file.read_text())
    except (OSError, json.JSONDecodeError) as error:
        problems.add(str(cells_file), f"cannot read the timing database ({error})")
        return None

    def paths(cell, keep):
        return [max(entry["rising"] + entry["falling"]) / 1000.0 for entry in cells.get(cell, [])
                if entry.get("type") == "IOPath" and keep(entry["from_pin"], entry["to_pin"])]

    def setups(cell):
        return [max(entry["setup"]) / 1000.0 for entry in cells.get(cell, []) if entry.get("type") == "SetupHold"]

    ebr = [cell for cell in cells if cell.startswith("DP16KD:")]
    data_input = re.compile(r"[ABCD][01]$")
    figures = {
        "lut": paths("SLOGICB", lambda source, sink: source != "CLK"),
        "carry_in_f": paths("SCCU2C", lambda source, sink: data_input.match(source) and sink.startswith("F")),
        "carry_in_fco": paths("SCCU2C", lambda source, sink: data_input.match(source) and sink == "FCO"),
        "carry_fci_f": paths("SCCU2C", lambda source, sink: source == "FCI" and sink.startswith("F")),
        "carry_fci_fco": paths("SCCU2C", lambda source, sink: source == "FCI" and sink == "FCO"),
        "clock_to_q": paths("SLOGICB", lambda source, sink: source == "CLK"),
        "ram_write": paths("SDPRAME", lambda source, sink: source == "WCK"),
        "ebr_clock_to_out": [value for cell in ebr for value in paths(cell, lambda source, sink: source.startswith("CLK"))],
        "ff_setup": setups("SLOGICB"),
        "ebr_setup": [value for cell in ebr for value in setups(cell)],
    }
    empty = sorted(name for name, values in figures.items() if not values)
    if empty:
        problems.add(str(cells_file), f"no figures for {', '.join(empty)}")
        return None
    return {name: max(values) for name, values in figures.items()}


def trace_ram_paths(routed, patterns, delays, work, device, where, problems):
    """Run the nextpnr script on one routed design, or reuse its earlier result."""
    stat = routed.stat()
    key = hashlib.sha256(json.dumps([str(routed.resolve()), stat.st_size, stat.st_mtime_ns, patterns, delays,
                                     device, RAM_SCRIPT.read_bytes().hex()]).encode()).hexdigest()[:20]
    work.mkdir(parents=True, exist_ok=True)
    result_file = work / f"ram-{key}.json"
    if not result_file.is_file():
        log_file = work / f"ram-{key}.log"
        environment = dict(os.environ, RAM_PATHS_GROUPS=json.dumps(patterns), RAM_PATHS_DELAYS=json.dumps(delays),
                           RAM_PATHS_OUT=str(result_file) + ".tmp")
        command = ["nextpnr-ecp5", *device.split(), "--threads", "1", "--json", str(routed), "--run", str(RAM_SCRIPT)]
        try:
            with open(log_file, "w") as log:
                status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=NEXTPNR_TIMEOUT).returncode
        except FileNotFoundError:
            problems.add(where, "nextpnr-ecp5 not found, LUT RAM paths not traced")
            return None
        except subprocess.TimeoutExpired:
            problems.add(where, f"nextpnr did not trace the LUT RAM paths within {NEXTPNR_TIMEOUT} s")
            return None
        temporary = pathlib.Path(str(result_file) + ".tmp")
        if status != 0 or not temporary.is_file():
            problems.add(where, f"nextpnr failed to trace the LUT RAM paths (status {status}, see {log_file})")
            return None
        temporary.rename(result_file)
    try:
        return json.loads(result_file.read_text())
    except json.JSONDecodeError as error:
        problems.add(where, f"{result_file} is not JSON ({error.msg})")
        return None


def ram_figures(traced, figures_db, where, problems):
    """Worst write-to-read figure of each LUT RAM row and read clock."""
    driver_delay = {"ff": figures_db["clock_to_q"], "lut": figures_db["lut"],
                    "ccu2": max(figures_db["carry_in_f"], figures_db["carry_in_fco"]),
                    "DP16KD": figures_db["ebr_clock_to_out"]}
    end_setup = {"ff": figures_db["ff_setup"], "DP16KD": figures_db["ebr_setup"]}
    if traced.get("unrouted"):
        problems.add(where, f"{len(traced['unrouted'])} nets of the LUT RAM paths are not routed, "
                            f"for example {traced['unrouted'][0]}")
    unmatched = traced.get("unmatched", [])
    for cell in unmatched[:20]:
        problems.add(where, f"LUT RAM {cell['cell']} is written on {cell['write_clock']} and read on "
                            f"{', '.join(cell['read_clocks'])}, but no LUT RAM row names it")
    if len(unmatched) > 20:
        problems.add(where, f"{len(unmatched) - 20} more LUT RAM cells cross clocks without a row")
    result = {}
    for pattern, cells in traced.get("groups", {}).items():
        source = RAM_PREFIX + pattern
        if not cells:
            problems.add(where, f"no LUT RAM cell matches {pattern}")
            continue
        # bits of a RAM word that nothing reads are no crossing
        used = [cell for cell in cells if cell["output_used"]]
        if not used:
            problems.add(where, f"no cell of {pattern} is read")
        for cell in used:
            write = 0.0
            write_text = "no write arc"
            for arc in cell["write"]:
                if arc["driver_kind"] not in driver_delay:
                    problems.add(where, f"{arc['sink']} is driven by {arc['driver']} of unknown kind "
                                        f"{arc['driver_kind']}")
                    continue
                value = driver_delay[arc["driver_kind"]] + arc["route"]
                if value > write:
                    write, write_text = value, f"{arc['driver']} to {arc['sink']}"
            if not cell["write"]:
                problems.add(where, f"{cell['cell']} has no routed write arc")
            if not cell["read"]:
                problems.add(where, f"{cell['cell']} reaches no register")
            for end in cell["read"]:
                if end["kind"] not in end_setup or not end["clock"]:
                    problems.add(where, f"{cell['cell']} reaches {end['trail'][-1]}, "
                                        f"a {end['kind']} without a known clock")
                    continue
                total = write + figures_db["ram_write"] + end["arrival"] + end_setup[end["kind"]]
                pair = (source, clock_name(f"posedge {end['clock']}"))
                if None in pair:
                    problems.add(where, f"unknown clock {end['clock']} at {end['trail'][-1]}")
                    continue
                if pair not in result or result[pair][1] < total:
                    result[pair] = (total, total, f"{write_text}, {cell['cell']} to {end['trail'][-1]}")
    return result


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
    parser.add_argument("--ram-work", type=pathlib.Path,
                        help="folder for the traced LUT RAM paths, needed when the table has LUT RAM rows")
    parser.add_argument("--device", default="--85k --package CABGA381 --speed 8", help="nextpnr device options")
    parser.add_argument("--timing-database", help="Trellis timing folder (default: the installed one)")
    args = parser.parse_args()

    problems = Problems()
    if not args.seed_dirs:
        problems.add("arguments", "no run folders given")
    bounds = read_bounds(args.bounds, args.build, problems)
    if args.document:
        check_document(bounds, read_document(args.document, problems), args.document, problems)

    # LUT RAM rows need the cell figures, and nextpnr's default speed grade is 6.
    patterns = sorted(source[len(RAM_PREFIX):] for source, _ in bounds if source.startswith(RAM_PREFIX))
    figures_db = None
    if patterns:
        speed = re.search(r"--speed\s+(\S+)", args.device)
        figures_db = timing_figures(args.timing_database, speed.group(1) if speed else "6", problems)
        if args.ram_work is None:
            problems.add("arguments", "the table has LUT RAM rows, but no --ram-work folder was given")
            figures_db = None

    # Runs are named by their folder, or by their whole path where two folders share a name.
    names = [directory.name for directory in args.seed_dirs]
    seeds = []
    for directory in args.seed_dirs:
        name = directory.name if names.count(directory.name) == 1 else str(directory)
        figures = read_seed(directory, name, problems)
        if figures is not None and figures_db is not None:
            routed = directory / "routed.json"
            if not routed.is_file():
                problems.add(name, "routed.json missing, LUT RAM paths not traced")
                figures = None
            else:
                delays = {key: figures_db[key] for key in ("lut", "carry_in_f", "carry_in_fco", "carry_fci_f",
                                                           "carry_fci_fco")}
                traced = trace_ram_paths(routed, patterns, delays, args.ram_work, args.device, name, problems)
                if traced is None:
                    figures = None
                else:
                    figures.update(ram_figures(traced, figures_db, name, problems))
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
