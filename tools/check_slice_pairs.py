#!/usr/bin/env python3
"""Fails on flip-flops that nextpnr-ecp5 would pack into a slice that no site accepts."""
import argparse
import collections
import json
import sys

CONTROL_PORTS = ("CLK", "LSR", "CE")
CONTROL_PARAMS = ("GSR", "SRMODE", "CLKMUX", "LSRMUX", "CEMUX")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    top = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("check_slice_pairs: no single top module in the netlist")
    cells = top[0]["cells"]

    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    loads[bit].append((name, port))

    # A flip-flop whose D input is the only flip-flop load of a LUT output goes into that LUT's
    # slice, whatever else the output drives.
    def only_flip_flop(bit):
        flops = [name for name, port in loads.get(bit, [])
                 if port == "DI" and cells[name]["type"] == "TRELLIS_FF"]
        return flops[0] if len(flops) == 1 else None

    def control(name):
        cell = cells[name]
        return (tuple(str(cell["connections"].get(port)) for port in CONTROL_PORTS),
                tuple(cell["parameters"].get(param) for param in CONTROL_PARAMS))

    # CARRY CELLS
    # Both sums of a carry cell share one slice, so their flip-flops must share a control set.
    carries = 0
    clashes = []
    for name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        carries += 1
        pair = [only_flip_flop(cell["connections"][port][0]) for port in ("S0", "S1")]
        if pair[0] and pair[1] and control(pair[0]) != control(pair[1]):
            clashes.append("%s feeds %s and %s, which differ in clock, reset or enable" % (name, *pair))

    # LUT RAM
    # A LUT RAM slice takes its write clock on the slice clock, which its flip-flops share.
    rams = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_DPR16X4":
            continue
        rams += 1
        write_clock = str(cell["connections"]["WCK"])
        for bit in cell["connections"]["DO"]:
            flop = only_flip_flop(bit)
            if flop and str(cells[flop]["connections"].get("CLK")) != write_clock:
                clashes.append("%s feeds %s, which runs on another clock than the RAM's writes" % (name, flop))

    if carries == 0 or rams == 0:
        sys.exit("check_slice_pairs: no carry cells or no LUT RAM in the netlist")
    for clash in clashes:
        print("check_slice_pairs: " + clash)
    if clashes:
        print("check_slice_pairs: FAIL, %d clashes over %d carry cells and %d LUT RAMs" % (len(clashes), carries, rams))
        sys.exit(1)
    print("check_slice_pairs: PASS, %d carry cells and %d LUT RAMs" % (carries, rams))


if __name__ == "__main__":
    main()
