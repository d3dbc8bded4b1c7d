#!/usr/bin/env python3
"""Run top-level testbench cases: model stimulus, Verilator run, packet comparison."""
import argparse
import concurrent.futures
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
REFERENCE_PERIOD_NS = 25
SAMPLE_PERIOD_NS = 250


def prepare(case, outdir):
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    subprocess.run([sys.executable, "-m", "tpcmodel.run", str(case), str(outdir)],
                   check=True, env=env, cwd=ROOT)
    scenario = json.loads((outdir / "scenario.json").read_text())
    free = scenario.get("free_counts", [])
    (outdir / "tb_free.txt").write_text("".join(f"{count:08x}\n" for count in free))
    # The frame last in time, which after a count restart backwards is not the
    # highest count. The testbench ignores the few frames that follow it.
    frames = [line.split() for line in (outdir / "frames.txt").read_text().splitlines() if line.strip()]
    if not frames:
        raise RuntimeError(f"{case}: frames.txt is empty")
    last_in_time = int(frames[-1][0], 16)
    (outdir / "tb_config.txt").write_text(f"last_count {last_in_time:08x}\n")
    boundaries = {}
    for line in (outdir / "timing.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "boundary":
            boundaries[int(fields[2])] = int(fields[1])
    if not boundaries:
        raise RuntimeError(f"{case}: timing.txt has no boundary")
    period = scenario["settings"]["hb_period"]
    last = boundaries.get(last_in_time, max(boundaries.values()))
    # last frame, skew window, suppressor delay, then time on the ports
    end_ns = last * REFERENCE_PERIOD_NS + (period + 32) * SAMPLE_PERIOD_NS + 60_000
    return scenario, end_ns, period


def simulate(binary, outdir, name, end_ns, period, timeout):
    command = [str(binary), f"+case={outdir}", f"+end_ns={end_ns}", f"+name={name}",
               f"+hb_period={period}"]
    with open(outdir / "sim.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, "time-out"
    text = (outdir / "sim.log").read_text()
    summary = [line for line in text.splitlines() if line.startswith(f"case {name}:")]
    if result.returncode != 0 or not summary:
        tail = "\n".join(text.splitlines()[-15:])
        return False, summary[0] if summary else f"exit {result.returncode}\n{tail}"
    return True, summary[0]


def corrupt_one_packet(outdir):
    path = outdir / "expected.txt"
    lines = path.read_text().splitlines()
    for i, line in enumerate(lines):
        count, index, payload = line.split()
        if len(payload) > 40:
            flipped = "%02x" % (int(payload[-2:], 16) ^ 0x01)
            lines[i] = f"{count} {index} {payload[:-2]}{flipped}"
            path.write_text("\n".join(lines) + "\n")
            return
    raise RuntimeError("no packet with data to corrupt")


def corrupt_stored_packet(outdir):
    path = outdir / "stored.txt"
    lines = path.read_text().splitlines()
    if not lines:
        raise RuntimeError("no stored packet to corrupt")
    port, body = lines[0].split()
    lines[0] = f"{port} {body[:-2]}{int(body[-2:], 16) ^ 0x01:02x}"
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--bad-expected", action="store_true",
                        help="corrupt one expected packet and require the case to fail")
    parser.add_argument("--bad-stored", action="store_true",
                        help="corrupt the first expected stored packet and require the case to fail")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    def run_one(case):
        name = case.stem
        outdir = pathlib.Path(args.build).resolve() / name
        outdir.mkdir(parents=True, exist_ok=True)
        try:
            scenario, end_ns, period = prepare(case, outdir)
            if args.bad_expected:
                corrupt_one_packet(outdir)
            if args.bad_stored:
                corrupt_stored_packet(outdir)
            ok, summary = simulate(args.binary, outdir, name, end_ns, period, args.timeout)
        except (subprocess.CalledProcessError, RuntimeError, KeyError, ValueError) as error:
            ok, summary = False, f"preparation failed: {error}"
        if args.bad_expected:
            ok = not ok and "differs" in (outdir / "sim.log").read_text()
            summary = "wrong expected packet detected" if ok else f"wrong expected packet NOT detected: {summary}"
        elif args.bad_stored:
            ok = not ok and "missing stored packet" in (outdir / "sim.log").read_text()
            summary = "wrong stored packet detected" if ok else f"wrong stored packet NOT detected: {summary}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {summary}", flush=True)
        return ok

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_one, map(pathlib.Path, args.cases)))
    passed = sum(results)
    failed = len(results) - passed
    print(f"top: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
