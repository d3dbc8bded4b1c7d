#!/usr/bin/env python3
import argparse
import pathlib
import sys

import yaml

from tpcmodel import scenario as cases
from tpcmodel.board import _Run
from tpcmodel.settings import address_of

# A PEDESTAL read returns the tracked pedestal rounded to whole counts. It is compared with the
# model's value at the end of the case, because the sample at which the read takes the value is
# not fixed. A settled pedestal moves far less than a count over a few frames.
PEDESTAL_TOLERANCE = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("outdir")
    args = parser.parse_args()

    spec = yaml.safe_load(pathlib.Path(args.case).read_text())
    lines = []
    reads = spec.get("reads") or []
    if reads:
        # the board's own run keeps no engine state, so the run is repeated here
        scenario = cases.load(args.case)
        run = _Run(scenario.reset_settings.copy(), scenario)
        run.execute()
        pedestal = run.engines.pedestal
        period = scenario.settings.hb_period
        for read in reads:
            if read.get("table") != "pedestal":
                sys.exit(f"{args.case}: reads of {read.get('table')} are not supported")
            sample = scenario.data_start + period * int(read.get("frame", 0)) + int(read.get("sample", 0))
            time = scenario.time_of(sample)
            for pad in read["pads"]:
                value = (int(pedestal[pad // 32, pad % 32]) + (1 << 13)) >> 14
                lines.append(f"read {int(round(time))} {address_of('pedestal', pad):08x} {value} "
                             f"{PEDESTAL_TOLERANCE}\n")
    (pathlib.Path(args.outdir) / "tb_reads.txt").write_text("".join(lines))


if __name__ == "__main__":
    main()
