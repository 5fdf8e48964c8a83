#!/usr/bin/env python3
"""Compares the clock arrivals of two clock reports (scripts/eco_clock_report.tcl) sink by sink.

Every sink of a touched net is listed with its arrival before and after the ECO at SS and FF,
relative to the mean register arrival of its own run, and the largest change of a 1.0 sink is
printed last. A report that lacks its mean line, or a sink without a figure, fails.
"""
import argparse
import sys


def read(path):
    sinks = {}
    mean = None
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["net", "sink", "slow_ps", "fast_ps"]:
            sys.exit(f"clock compare: {path} has no header line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"clock compare: {path}:{number}: unreadable line")
            net, sink, slow, fast = fields
            if net == "mean":
                mean = (float(slow), float(fast))
            elif sink != "-":
                sinks[sink] = (net, float(slow), float(fast))
    if mean is None:
        sys.exit(f"clock compare: {path} has no mean arrival")
    return sinks, mean


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before, mean_before = read(args.before)
    after, mean_after = read(args.after)
    if not after:
        sys.exit("clock compare: the ECO's report lists no sink")

    lines = ["net\tsink\tslow_before_ps\tslow_after_ps\tfast_before_ps\tfast_after_ps\tslow_change_ps\tfast_change_ps"]
    worst = (0.0, "")
    for sink in sorted(after, key=lambda name: (after[name][0], name)):
        net, slow, fast = after[sink]
        if sink in before:
            _, old_slow, old_fast = before[sink]
            changes = (slow - old_slow, fast - old_fast)
            for change in changes:
                if abs(change) > abs(worst[0]):
                    worst = (change, sink)
            lines.append(f"{net}\t{sink}\t{old_slow:.1f}\t{slow:.1f}\t{old_fast:.1f}\t{fast:.1f}"
                         f"\t{changes[0]:+.1f}\t{changes[1]:+.1f}")
        else:
            lines.append(f"{net}\t{sink}\t-\t{slow:.1f}\t-\t{fast:.1f}\tnew\tnew")
    lines.append(f"mean\t-\t{mean_before[0]:.1f}\t{mean_after[0]:.1f}\t{mean_before[1]:.1f}\t{mean_after[1]:.1f}"
                 f"\t{mean_after[0] - mean_before[0]:+.1f}\t{mean_after[1] - mean_before[1]:+.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    old = sum(1 for sink in after if sink in before)
    print(f"clock compare: {len(after)} sinks, {old} of 1.0, {len(after) - old} new; "
          f"largest change of a 1.0 sink {worst[0]:+.1f} ps at {worst[1] or '-'}")


if __name__ == "__main__":
    main()
