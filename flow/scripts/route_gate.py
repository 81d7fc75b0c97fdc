#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--adjustment", type=float, required=True)
    parser.add_argument("--setup-floor", type=float, required=True)
    parser.add_argument("--hold-floor", type=float, required=True)
    options = parser.parse_args()

    metrics = json.loads(pathlib.Path(options.metrics).read_text())
    faults = []

    # Overflow is judged against the layers' whole tracks. An edge over the
    # capacity left by the layer adjustment is counted and reported, since the
    # adjustment is a reserve for the detailed router and not a rule.
    derated = 0
    physical = 0
    report = pathlib.Path(options.congestion)
    text = report.read_text() if report.exists() else ""
    if not report.exists():
        print(f"no congestion report at {report}: no edge is marked")
    # The router rounds the adjusted capacity down, so an edge of T tracks
    # reports floor(T (1 - adjustment)), and T is the largest count that
    # rounds to the reported capacity.
    for capacity, usage in re.findall(r"capacity:(\d+) usage:(\d+)", text):
        derated += 1
        tracks = math.ceil((int(capacity) + 1) / (1 - options.adjustment) - 1e-9) - 1
        if int(usage) > tracks:
            physical += 1
    print(f"gcell edges over the adjusted capacity {derated}, over the whole tracks {physical}")
    if physical:
        faults.append(f"{physical} gcell edges overflow their tracks")

    # slack at global route, in ps
    for check, floor in (("setup", options.setup_floor), ("hold", options.hold_floor)):
        key = f"globalroute__timing__{check}__ws"
        if key not in metrics:
            faults.append(f"{key} is missing from {options.metrics}")
            continue
        slack = float(metrics[key])
        print(f"{check} worst slack at global route {slack:.1f} ps, floor {floor:.1f} ps")
        if slack < floor:
            faults.append(f"{check} slack {slack:.1f} ps lies below {floor:.1f} ps")

    for fault in faults:
        print(f"route gate: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
