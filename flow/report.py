#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

UTILIZATION_ROWS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
                    "DCSC", "DCCA", "ECLKBRIDGECS", "ECLKSYNCB", "CLKDIVF", "TRELLIS_IO", "IOLOGIC"]

# nextpnr prints this line only when hold violations exist, so a clean run has none.
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
FINAL_TIMING = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSSING = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([0-9.]+) ns")


def clock_key(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_seed(directory, expected_clocks):
    problems = []
    result = {"seed": directory.name, "clocks": {}, "utilization": {}, "hold": None, "crossings": {}}

    status_file = directory / "status"
    if not status_file.exists():
        result["unreported"] = True
        return result, [f"{directory.name}: no status file, the run did not finish"]
    status = status_file.read_text().strip()
    if status != "0":
        problems.append(f"{directory.name}: nextpnr or ecppack exit status {status}")

    report_file = directory / "report.json"
    log_file = directory / "pnr.log"
    if not report_file.exists() or not log_file.exists():
        result["unreported"] = True
        return result, problems + [f"{directory.name}: report.json or pnr.log missing"]
    report = json.loads(report_file.read_text())
    log = log_file.read_text()

    # UTILIZATION
    if "utilization" not in report:
        problems.append(f"{directory.name}: utilization section missing")
    else:
        for row in UTILIZATION_ROWS:
            if row in report["utilization"]:
                result["utilization"][row] = report["utilization"][row]

    # CLOCKS
    if "fmax" not in report:
        result["unreported"] = True
        problems.append(f"{directory.name}: fmax section missing")
    else:
        for name, figures in report["fmax"].items():
            result["clocks"][clock_key(name)] = (figures["achieved"], figures["constraint"])
    for clock in expected_clocks:
        if not any(name in result["clocks"] for name in clock.split("|")):
            result["unreported"] = True
            problems.append(f"{directory.name}: clock {clock} not in the report")
    for clock, (achieved, constraint) in result["clocks"].items():
        if achieved < constraint:
            problems.append(f"{directory.name}: {clock} reaches {achieved:.2f} MHz, needs {constraint:.2f} MHz")

    # CROSSINGS
    # The log holds one analysis after placement and one after routing, and the last one counts.
    final = log[log.rfind("Max frequency for clock"):]
    for start, end, delay in CROSSING.findall(final):
        if clock_key(start) != clock_key(end):
            result["crossings"][(clock_key(start), clock_key(end))] = float(delay)

    # HOLD
    if not FINAL_TIMING.search(log) or "Slack histogram" not in log:
        result["unreported"] = True
        problems.append(f"{directory.name}: no final timing analysis in pnr.log")
    else:
        match = HOLD_LINE.search(log)
        result["hold"] = int(match.group(1)) if match else 0
        if result["hold"]:
            problems.append(f"{directory.name}: {result['hold']} hold violations")
    return result, problems


def table(results):
    clocks = sorted({clock for result in results for clock in result["clocks"]})
    lines = ["Clock".ljust(18) + "Target".rjust(9) + "".join(r["seed"].rjust(10) for r in results)]
    for clock in clocks:
        targets = {r["clocks"][clock][1] for r in results if clock in r["clocks"]}
        cells = []
        for result in results:
            figures = result["clocks"].get(clock)
            cells.append(f"{figures[0]:.1f}".rjust(10) if figures else "-".rjust(10))
        lines.append(clock.ljust(18) + f"{max(targets):.1f}".rjust(9) + "".join(cells))
    lines.append("Hold violations".ljust(27) + "".join(
        (str(r["hold"]) if r["hold"] is not None else "-").rjust(10) for r in results))
    lines.append("")
    crossings = sorted({pair for result in results for pair in result["crossings"]})
    if crossings:
        lines.append("Crossing (max ns)".ljust(58) + "".join(r["seed"].rjust(10) for r in results))
        for pair in crossings:
            cells = [f"{r['crossings'][pair]:.2f}".rjust(10) if pair in r["crossings"] else "-".rjust(10)
                     for r in results]
            lines.append(f"{pair[0]} -> {pair[1]}"[:57].ljust(58) + "".join(cells))
        lines.append("")
    lines.append("Resource".ljust(18) + "Available".rjust(9) + "".join(r["seed"].rjust(10) for r in results))
    for row in UTILIZATION_ROWS:
        available = [r["utilization"][row]["available"] for r in results if row in r["utilization"]]
        if not available:
            continue
        used = [str(r["utilization"][row]["used"]) if row in r["utilization"] else "-" for r in results]
        lines.append(row.ljust(18) + str(available[0]).rjust(9) + "".join(u.rjust(10) for u in used))
    return "\n".join(lines)


def check_fit(pack_log):
    rows = re.findall(r"Info: \s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", pack_log.read_text())
    if not rows:
        print(f"FAIL {pack_log}: no device utilisation table")
        return 1
    over = [(name, int(used), int(total)) for name, used, total, _ in rows if int(used) > int(total)]
    for name, used, total in over:
        print(f"FAIL {name}: {used} used, {total} available")
    print(f"{len(rows) - len(over)} passed, {len(over)} failed")
    return 1 if over else 0


def main():
    parser = argparse.ArgumentParser(description="Summarize and judge nextpnr runs.")
    parser.add_argument("seed_dirs", nargs="*", type=pathlib.Path)
    parser.add_argument("--fit", type=pathlib.Path, metavar="PACK_LOG",
                        help="only check that every resource in a pack log fits the device")
    parser.add_argument("--clocks", default="", help="clocks that every run must report")
    parser.add_argument("--summary", type=pathlib.Path)
    parser.add_argument("--committed", metavar="SEED_DIR_NAME",
                        help="release rule: every run reported, and every clock met with hold on this run "
                             "and on at least one other; without it every run must meet every clock")
    args = parser.parse_args()
    if args.fit:
        sys.exit(check_fit(args.fit))
    if not args.seed_dirs:
        parser.error("no run directories given")

    expected = args.clocks.split()
    results, problems = [], []
    for directory in args.seed_dirs:
        result, seed_problems = read_seed(directory, expected)
        results.append(result)
        problems += seed_problems

    text = table(results)
    if problems:
        text += "\n\n" + "\n".join(f"FAIL {problem}" for problem in problems)
    passed = [r["seed"] for r in results if not any(p.startswith(r["seed"] + ":") for p in problems)]
    text += f"\n\n{len(passed)} passed, {len(results) - len(passed)} failed\n"
    failed = bool(problems)
    if args.committed:
        names = [r["seed"] for r in results]
        unreported = [r["seed"] for r in results if r.get("unreported")]
        if args.committed not in names:
            rule = f"release rule: FAIL, {args.committed} is not among the runs"
        elif unreported:
            rule = f"release rule: FAIL, not reported: {', '.join(unreported)}"
        elif args.committed not in passed:
            rule = f"release rule: FAIL, the committed {args.committed} misses"
        elif len(passed) < 2:
            rule = f"release rule: FAIL, no run besides the committed {args.committed} meets every clock"
        else:
            others = ", ".join(name for name in passed if name != args.committed)
            rule = f"release rule: PASS, every clock met with hold on the committed {args.committed} and on {others}"
        failed = not rule.startswith("release rule: PASS")
        text += rule + "\n"
    print(text, end="")
    if args.summary:
        args.summary.write_text(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
