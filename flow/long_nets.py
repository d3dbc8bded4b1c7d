#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNITS = [
    ("link", re.compile(r"g_asic\[\d\]\.link\.")),
    ("skew", re.compile(r"g_asic\[\d\]\.skew\.")),
    ("engine", re.compile(r"g_asic\[\d\]\.engine\.")),
    ("suppressor", re.compile(r"g_asic\[\d\]\.suppressor\.")),
    ("builder", re.compile(r"^builder\.")),
    ("port", re.compile(r"g_port\[\d\]\.port_unit\.")),
    ("timing", re.compile(r"^timing\.")),
    ("registers", re.compile(r"^registers\.")),
    ("injector", re.compile(r"^injector\.")),
    ("clocking", re.compile(r"^clocks\.")),
    ("I/O", re.compile(r"\$tr_io|TRELLIS_IO")),
]


def unit_of(name):
    for label, pattern in UNITS:
        if pattern.search(name):
            return label
    return "top"


def main():
    parser = argparse.ArgumentParser(description="Group the long net sinks of a placement dump by unit pair.")
    parser.add_argument("long_nets")
    parser.add_argument("--min-distance", type=int, default=60)
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    sinks = collections.Counter()
    nets = collections.defaultdict(set)
    worst = collections.defaultdict(int)
    for number, line in enumerate(open(args.long_nets), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "HIGHFANOUT":
            print(f"high fanout net {fields[1]}: {fields[2]} sinks")
            continue
        if len(fields) != 5 or not fields[0].isdigit():
            sys.exit(f"long_nets: line {number} not understood")
        distance, net, driver, sink, port = int(fields[0]), *fields[1:]
        # global clocks and the constant nets are routed on their own networks
        if port == "CLK" or net.startswith("$glbnet$") or "PACKER" in net or distance < args.min_distance:
            continue
        pair = (unit_of(driver), unit_of(sink))
        sinks[pair] += 1
        nets[pair].add(net)
        worst[pair] = max(worst[pair], distance)
    print(f"sinks {args.min_distance} or more tiles from their driver, by unit pair")
    for pair, count in sinks.most_common(args.rows):
        print(f"{pair[0]:>11} -> {pair[1]:<11} {count:6d} sinks {len(nets[pair]):5d} nets  up to {worst[pair]:3d} tiles"
              f"  e.g. {sorted(nets[pair])[0][:60]}")


if __name__ == "__main__":
    main()
