#!/usr/bin/env python3
"""Compare the flow's hold slack per endpoint with sign-off's."""

import argparse
import statistics
import sys


def flow_slacks(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"hold_compare: {path}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    return slacks


def signoff_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                value = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="endpoint and hold slack in ps, from hold_compare.tcl")
    parser.add_argument("signoff", help="sta.tsv of the sign-off run's mode and corner")
    parser.add_argument("--below", type=float, default=25.0, help="compare ends under this sign-off slack, ps")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    if not flow or not signoff:
        sys.exit("hold_compare: an input holds no hold slack")
    ends = [end for end in flow if end in signoff and signoff[end] < args.below]
    if not ends:
        sys.exit(f"hold_compare: no common endpoint under {args.below} ps")
    differences = sorted(flow[end] - signoff[end] for end in ends)
    worst = min(ends, key=lambda end: signoff[end])
    print(f"{len(ends)} endpoints under {args.below:g} ps at sign-off, of {len(flow)} in the flow and {len(signoff)} at sign-off")
    print(f"flow minus sign-off: mean {statistics.mean(differences):+.2f} ps, "
          f"least {differences[0]:+.2f} ps, most {differences[-1]:+.2f} ps")
    print(f"worst end at sign-off: {worst} {signoff[worst]:.2f} ps, flow {flow[worst]:.2f} ps")


if __name__ == "__main__":
    main()
