#!/usr/bin/env python3
"""Run top-level testbench cases: model stimulus, Verilator run, packet comparison."""
import argparse
import concurrent.futures
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import time

import yaml

import status_requests

ROOT = pathlib.Path(__file__).resolve().parents[2]
REFERENCE_PERIOD_NS = 25
SAMPLE_PERIOD_NS = 250
FLAG_GAP = 0x08
BAD_RESET_MESSAGES = ("request taken while its receiver is in reset",
                      "packet word taken while its TX side is in reset",
                      "register block: request word taken while in reset",
                      "write taken while the write side is in reset")
BAD_WIRE_MESSAGES = ("port 0: gap of 4 byte times before a frame", "port 0: bad preamble or short frame (1 bytes)")


def prepare(case, outdir, frames_kept=0):
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    subprocess.run([sys.executable, "-m", "tpcmodel.run", str(case), str(outdir)],
                   check=True, env=env, cwd=ROOT)
    subprocess.run([sys.executable, str(ROOT / "tb" / "top" / "register_reads.py"), str(case), str(outdir)],
                   check=True, env=env, cwd=ROOT)
    status_requests.write_requests(case, outdir)
    scenario = json.loads((outdir / "scenario.json").read_text())
    free = scenario.get("free_counts", [])
    (outdir / "tb_free.txt").write_text("".join(f"{count:08x}\n" for count in free))
    may_overflow = scenario["tolerances"]["may_overflow"]
    (outdir / "tb_may_overflow.txt").write_text("".join(f"{count:08x}\n" for count in may_overflow))
    # The frame last in time, which after a count restart backwards is not the
    # highest count. The testbench ignores the few frames that follow it.
    frames = [line.split() for line in (outdir / "frames.txt").read_text().splitlines() if line.strip()]
    if not frames:
        raise RuntimeError(f"{case}: frames.txt is empty")
    if frames_kept:
        # the first frames in time alone, for runs too slow for the whole case
        frames = frames[:frames_kept]
        kept = {fields[0] for fields in frames}
        expected = (outdir / "expected.txt").read_text().splitlines()
        (outdir / "expected.txt").write_text("".join(line + "\n" for line in expected
                                                     if line.split()[0] in kept))
    last_in_time = int(frames[-1][0], 16)
    settings = scenario["settings"]
    period = settings["hb_period"]
    write_frame_table(outdir / "tb_frames.txt", frames, period, scenario["data_start"])
    boundaries = {}
    for line in (outdir / "timing.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "boundary":
            boundaries[int(fields[2])] = int(fields[1])
    if not boundaries:
        raise RuntimeError(f"{case}: timing.txt has no boundary")
    if last_in_time in boundaries:
        last = boundaries[last_in_time]
    else:
        # After the last message the board counts on by its own ticks, one frame a period.
        count, cycle = max(boundaries.items(), key=lambda item: item[1])
        last = cycle + max(0, last_in_time - count) * period * SAMPLE_PERIOD_NS // REFERENCE_PERIOD_NS
    # last frame, skew window, suppressor delay, then time on the ports
    tail_ns = 60_000 if frames_kept else max(60_000, 2 * period * SAMPLE_PERIOD_NS)
    end_ns = last * REFERENCE_PERIOD_NS + (period + 32) * SAMPLE_PERIOD_NS + tail_ns
    # every frame that starts before the end, at least eight
    beyond = max(8, math.ceil((end_ns - last * REFERENCE_PERIOD_NS) / (period * SAMPLE_PERIOD_NS)) + 1)
    (outdir / "tb_config.txt").write_text(f"last_count {last_in_time:08x}\n"
                                          f"beyond_counts {beyond}\n"
                                          f"deadline_us {settings['deadline_us']}\n"
                                          f"hb_period {period}\n"
                                          + latency_lines(case))
    return scenario, end_ns, period


def latency_lines(case):
    """The case's ASIC latencies in ns, sample start to first bit, for the testbench."""
    latencies = yaml.safe_load(pathlib.Path(case).read_text()).get("asic_latency_ns")
    if latencies is None:
        return ""
    if len(latencies) != 8 or not all(100 <= value <= 460 for value in latencies):
        raise ValueError(f"{case}: asic_latency_ns needs eight values from 100 to 460 ns")
    return "".join(f"asic{asic}_latency_ps {round(value * 1000)}\n" for asic, value in enumerate(latencies))


def write_frame_table(path, frames, period, data_start):
    """Last sample number of every frame but gap frames, and whether it is a data frame."""
    timed = []
    for fields in frames:
        values = dict(zip(fields[1::2], fields[2::2]))
        if int(values["flags"], 16) & FLAG_GAP:
            continue
        timed.append((int(fields[0], 16), int(values["sample"]), int(values["pass"])))
    lines = []
    for position, (count, sample, first_pass) in enumerate(timed):
        length = timed[position + 1][2] - first_pass if position + 1 < len(timed) else period
        if length <= 0:
            raise RuntimeError(f"frame {count:08x} has no samples")
        lines.append(f"{count:08x} {sample + length - 1} {int(sample >= data_start)}\n")
    path.write_text("".join(lines))


def simulate(binary, outdir, name, end_ns, period, timeout, coverage, dump, extra=()):
    command = [str(binary), f"+case={outdir}", f"+end_ns={end_ns}", f"+name={name}",
               f"+hb_period={period}", f"+status_replies={outdir / 'status_replies.txt'}", *extra]
    if dump:
        command.append(f"+dump={outdir / 'received.txt'}")
    if coverage:
        (outdir / "coverage.dat").unlink(missing_ok=True)
        command.append(f"+verilator+coverage+file+{outdir / 'coverage.dat'}")
    with open(outdir / "sim.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, "time-out"
    text = (outdir / "sim.log").read_text()
    summary = [line for line in text.splitlines() if line.startswith(f"case {name}:")]
    if result.returncode != 0 or len(summary) < 3:
        tail = "\n".join(text.splitlines()[-15:])
        return False, "\n  ".join(summary) if summary else f"exit {result.returncode}\n{tail}"
    if coverage and not (outdir / "coverage.dat").is_file():
        return False, "no coverage.dat written"
    return True, "\n  ".join(summary)


def planned_us(case):
    """Simulated time of a case in microseconds, roughly, to start the longest cases first."""
    text = case.read_text()
    frames = re.search(r"^data_frames: *([0-9]+)", text, re.MULTILINE)
    period = re.search(r"hb_period: *([0-9]+)", text)
    outages = re.findall(r"(?:outage|duration)_us: *([0-9.]+)", text)
    samples = int(frames.group(1)) * (int(period.group(1)) if period else 64) if frames else 0
    return samples * 0.25 + sum(float(us) for us in outages)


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
    parser.add_argument("--frames", type=int, default=0,
                        help="compare the first N frames of each case and stop after them")
    parser.add_argument("--dump", action="store_true",
                        help="write every data packet received to received.txt in the case folder")
    parser.add_argument("--trace", action="store_true",
                        help="write every frame's close and release check to dispatch_trace.txt in the case folder")
    parser.add_argument("--coverage", action="store_true",
                        help="write coverage.dat into each case folder and require it")
    parser.add_argument("--bad-expected", action="store_true",
                        help="corrupt one expected packet and require the case to fail")
    parser.add_argument("--bad-stored", action="store_true",
                        help="corrupt the first expected stored packet and require the case to fail")
    parser.add_argument("--bad-wire", action="store_true",
                        help="put a stray byte into a gap on port 0 and require the gap and preamble checks to fail")
    parser.add_argument("--bad-reset", action="store_true",
                        help="force transfers into ports, FIFO and register block in reset and require each reported")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra simulator plusarg, without the +, given to every case")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    def run_one(case):
        name = case.stem
        outdir = pathlib.Path(args.build).resolve() / name
        outdir.mkdir(parents=True, exist_ok=True)
        try:
            scenario, end_ns, period = prepare(case, outdir, args.frames)
            if args.bad_expected:
                corrupt_one_packet(outdir)
            if args.bad_stored:
                corrupt_stored_packet(outdir)
            started = time.monotonic()
            extra = ["+bad_reset_accept"] if args.bad_reset else []
            extra += [f"+{plusarg}" for plusarg in args.plusarg]
            if args.bad_wire:
                extra.append("+bad_wire")
            if args.trace:
                extra.append(f"+dispatch_trace={outdir / 'dispatch_trace.txt'}")
            ok, summary = simulate(args.binary, outdir, name, end_ns, period, args.timeout, args.coverage,
                                   args.dump, extra)
            if (outdir / "tb_status.txt").stat().st_size > 0:
                checker = status_requests.Checker(case, outdir)
                errors = checker.run()
                (outdir / "status_check.txt").write_text("".join(error + "\n" for error in errors))
                ok = ok and not errors
                summary += (f"\n  status: {checker.checked} commands checked, {len(errors)} wrong"
                            + "".join(f"\n    {error}" for error in errors[:40]))
            summary += f"\n  wall time {time.monotonic() - started:.0f} s for {end_ns / 1e6:.2f} ms simulated"
        except (subprocess.CalledProcessError, RuntimeError, KeyError, ValueError) as error:
            ok, summary = False, f"preparation failed: {error}"
        if args.bad_expected:
            ok = not ok and "differs" in (outdir / "sim.log").read_text()
            summary = "wrong expected packet detected" if ok else f"wrong expected packet NOT detected: {summary}"
        elif args.bad_reset:
            text = (outdir / "sim.log").read_text()
            unseen = [message for message in BAD_RESET_MESSAGES if message not in text]
            ok = not ok and not unseen
            summary = ("every transfer taken in reset detected" if ok
                       else f"transfer taken in reset NOT detected ({'; '.join(unseen)}): {summary}")
        elif args.bad_wire:
            text = (outdir / "sim.log").read_text()
            unseen = [message for message in BAD_WIRE_MESSAGES if message not in text]
            ok = not ok and not unseen
            summary = ("stray byte caught by the gap and preamble checks" if ok
                       else f"stray byte NOT caught ({'; '.join(unseen)}): {summary}")
        elif args.bad_stored:
            ok = not ok and "missing stored packet" in (outdir / "sim.log").read_text()
            summary = "wrong stored packet detected" if ok else f"wrong stored packet NOT detected: {summary}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {summary}", flush=True)
        return ok

    # The longest cases go first, so that none of them is left to run alone at the end.
    cases = sorted(map(pathlib.Path, args.cases), key=planned_us, reverse=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_one, cases))
    passed = sum(results)
    failed = len(results) - passed
    print(f"top: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
