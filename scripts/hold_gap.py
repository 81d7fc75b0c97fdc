#!/usr/bin/env python3
import argparse
import sys


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="each end's hold slack in the flow against sign-off's")
    parser.add_argument("--flow", required=True, help="end and slack in ps, from hold_estimate.tcl")
    parser.add_argument("--signoff", required=True, help="sta.tsv of one sign-off corner and mode")
    parser.add_argument("--near", type=float, default=20.0, help="ends under this flow slack, ps")
    options = parser.parse_args()

    flow = {}
    with open(options.flow) as table:
        for line in table:
            pin, slack = line.rstrip("\n").split("\t")
            flow[pin.replace("\\", "")] = float(slack)
    signoff = {}
    with open(options.signoff) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                signoff[fields[5]] = 1e3 * float(fields[4])
    if not flow or not signoff:
        sys.exit("FAIL no ends read")

    gaps = [(signoff[pin] - slack, pin, slack, signoff[pin])
            for pin, slack in flow.items() if pin in signoff and slack < options.near]
    if not gaps:
        sys.exit("FAIL no common ends")
    values = [gap[0] for gap in gaps]
    print(f"{len(gaps)} ends under {options.near:.0f} ps in the flow, of {len(signoff)} timed by sign-off")
    print(f"sign-off minus flow: min {min(values):.1f}  p1 {percentile(values, 0.01):.1f}  "
          f"median {percentile(values, 0.5):.1f}  max {max(values):.1f} ps")
    for gap, pin, slack, other in sorted(gaps)[:5]:
        print(f"  {gap:6.1f}  flow {slack:6.1f}  sign-off {other:6.1f}  {pin}")


if __name__ == "__main__":
    main()
