import argparse
import json
import os
import sys
import time

import numpy as np

from . import physics, scenario
from .cm import EngineBank
from .settings import Settings
from .zs import ZeroSuppressor

ASICS = 8
PADS = 32


# PULSE AND NOISE EFFICIENCY
def keep_fractions(samples, seed, common_mode=10.0, peak=40.0, rate=0.002, rise=2.0,
                   order=4.0, post=None, settle=1024):
    settings = Settings()
    if post is not None:
        settings.post_samples = post
    signal = physics.Signal(common_mode=common_mode, pulse_peak=peak, pulse_rate=rate,
                            pulse_rise=rise, pulse_order=order)
    data = physics.generate(signal, samples, seed)
    engines = EngineBank(settings, range(ASICS))
    suppressor = ZeroSuppressor(settings, asics=range(ASICS))
    kept = np.zeros((samples, ASICS, PADS), dtype=bool)
    hits = np.zeros((samples, ASICS, PADS), dtype=bool)
    valid = np.ones((ASICS, PADS), dtype=bool)
    period = settings.hb_period
    for sample in range(samples):
        frame_start = sample % period == 0
        result = engines.process(data.raw[sample], valid, np.full(ASICS, sample == 0), frame_start)
        hits[sample] = result[1]
        for cluster in suppressor.process(sample, frame_start, sample % period, result):
            first = cluster.last_sample - len(cluster.words) + 1
            kept[first:cluster.last_sample + 1, cluster.pad // PADS, cluster.pad % PADS] = True

    # Only samples whose decision is complete and whose pedestals have settled are counted.
    window = slice(settle, samples - 2 * period)
    pulse = data.pulse
    sigma = signal.noise
    pulse_samples = pulse[window] >= sigma
    reach = np.zeros_like(pulse, dtype=bool)
    for shift in range(-settings.pre_samples, settings.post_samples + 1):
        moved = np.roll(pulse > 0, shift, axis=0)
        reach |= moved
    noise_only = ~reach[window]
    plain_noise = pulse[window] == 0
    measured = kept[window]
    return {
        "samples": samples,
        "settle": settle,
        "common_mode_rms_counts": common_mode,
        "pulse_peak_counts": peak,
        "pulse_rise_samples": rise,
        "pulse_order": order,
        "post_samples": settings.post_samples,
        "pulse_rate_per_pad_sample": rate,
        "pulse_samples": int(pulse_samples.sum()),
        "pulse_kept": float(measured[pulse_samples].mean()),
        "noise_only_samples": int(noise_only.sum()),
        "noise_only_kept": float(measured[noise_only].mean()),
        "zero_signal_samples": int(plain_noise.sum()),
        "zero_signal_kept": float(measured[plain_noise].mean()),
        "noise_hits": float(hits[window][noise_only].mean()),
    }


# BOARD RUNS
# Pulses four samples to the peak give clusters of about ten samples, the length assumed in the
# bandwidth estimate, and isolated 20 sigma pulses two samples to the peak give about eight.
LONG = {"rise": 4.0, "rate": 0.0108}
SHORT = {"rise": 2.0, "rate": 0.0138}

def board_run(rate, period=512, frames=12, seed=7, share=Settings.port_share, rise=2.0, train=1):
    """A full-settings board run; figures are taken over the data frames only."""
    spec = {"name": f"rate{rate}", "base": "full", "seed": seed, "data_frames": frames,
            "settings": {"hb_period": period, "train_heartbeats": train, "port_share": share},
            "signal": {"noise": 2.0, "pulse_rate": rate, "pulse_rise": rise}}
    # The board is built with the run's settings as reset values, so that it starts in step with
    # the timing system at any period.
    reset = Settings.from_dict(spec["settings"])
    case = scenario.build(spec, reset_settings=reset)
    output, stats, frames_run = case.result()
    start = case.data_start
    data = [frame for frame in frames_run if frame.end_pass is not None
            and frame.start_pass >= start and frame.released]
    kept = sum(len(cluster.words) for frame in data for cluster in frame.clusters)
    clusters = sum(len(frame.clusters) for frame in data)
    samples = sum(frame.end_pass - frame.start_pass + 1 for frame in data)
    first_time = 100000.0 + start * 250.0
    last_time = 100000.0 + (start + samples) * 250.0
    wire = 0
    counted = {(frame.count, index) for frame in data for index in range(len(frame.packets))}
    from .packets import wire_bytes
    seen = set()
    for count, index, payload in output:
        if (count, index) in counted and (count, index) not in seen:
            seen.add((count, index))
            wire += wire_bytes(len(payload))
    frame_bytes = [sum(len(payload) for payload in frame.whole) for frame in data]

    # load once the token buckets have spent the credit they start with
    middle = (first_time + last_time) / 2
    late = sum(wire_bytes(len(payload)) for count, index, payload, port, sent
               in case.board.sent if middle <= sent < last_time)
    return {
        "hb_period": period,
        "pulse_rate": rate,
        "port_share": share,
        "data_frames": len(data),
        "occupancy": kept / (PADS * ASICS * samples) if samples else 0.0,
        "mean_cluster": kept / clusters if clusters else 0.0,
        "wire_gbps": 8.0 * wire / (last_time - first_time),
        "port_load": 8.0 * wire / (last_time - first_time) / 3.0,
        "port_load_second_half": 8.0 * late / (last_time - middle) / 3.0,
        "frame_kbytes_mean": float(np.mean(frame_bytes)) / 1024 if frame_bytes else 0.0,
        "frame_kbytes_max": float(np.max(frame_bytes)) / 1024 if frame_bytes else 0.0,
        "overflow_frames": sum(1 for frame in data if frame.overflow),
        "derandomizer_peak_kbytes": stats.derandomizer_peak / 1024,
        "derandomizer_mean_kbytes": stats.derandomizer_mean / 1024,
        "zs_buffer_peak_words": stats.zs_buffer_peak,
        "min_slack_us": (stats.min_slack_ns or 0.0) / 1000.0,
    }


def longest_period(rate, periods, frames, seed):
    rows = []
    best = None
    for period in periods:
        row = board_run(rate, period=period, frames=frames, seed=seed, rise=LONG["rise"])
        rows.append(row)
        if row["overflow_frames"] == 0:
            best = period
        else:
            break
    return best, rows


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tpcmodel.efficiency")
    parser.add_argument("outdir")
    parser.add_argument("--samples", type=int, default=40000)
    parser.add_argument("--quick", action="store_true", help="short runs for a smoke test")
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.outdir, exist_ok=True)
    report = {}
    started = time.time()

    def show(name, value):
        report[name] = value
        print(name, json.dumps(value, indent=1), flush=True)

    # pulses at 20 sigma under a 5 sigma common mode, semi-Gaussian and CR-RC2 shaping
    samples = 6000 if arguments.quick else arguments.samples
    show("efficiency", keep_fractions(samples, seed=11))
    show("efficiency_ten_percent", keep_fractions(samples, seed=12, rate=0.0143))
    show("efficiency_crrc2", keep_fractions(samples, seed=11, order=2.0))
    show("efficiency_crrc2_post5", keep_fractions(samples, seed=11, order=2.0, post=5))

    # output at 10% occupancy, long and short clusters
    frames = 4 if arguments.quick else 12
    show("ten_percent", board_run(LONG["rate"], frames=frames, rise=LONG["rise"]))
    show("ten_percent_short_clusters", board_run(SHORT["rate"], frames=frames,
                                                 rise=SHORT["rise"]))

    periods = [512, 1024] if arguments.quick else [512, 1024, 1152, 1216, 1280, 1344, 1408, 1536]
    best, rows = longest_period(LONG["rate"], periods, frames=3 if arguments.quick else 6,
                                seed=13)
    show("longest_period", {"hb_period": best, "runs": rows})

    # sustained occupancy around the limit set by the default token share
    load = report["ten_percent"]["port_load"]
    occupancy = report["ten_percent"]["occupancy"]
    limit = occupancy * (Settings.port_share / 256) / load
    rows = []
    for factor in ([1.1] if arguments.quick else [0.97, 1.08]):
        rate = LONG["rate"] * limit / occupancy * factor
        rows.append(board_run(rate, frames=6 if arguments.quick else 200, seed=17,
                              rise=LONG["rise"]))
    show("sustained", {"estimated_limit": limit, "runs": rows})

    report["runtime_s"] = round(time.time() - started, 1)
    with open(os.path.join(arguments.outdir, "efficiency.json"), "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")

    efficiency = report["efficiency"]
    passed = efficiency["pulse_kept"] >= 0.99 and efficiency["noise_only_kept"] < 0.01
    print(f"pulse samples kept {efficiency['pulse_kept']:.5f}, "
          f"noise-only samples kept {efficiency['noise_only_kept']:.5f}: "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
