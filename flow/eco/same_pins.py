#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# outline, and every pin with its direction, layers and shapes
def frozen(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, flags=re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        pins[name] = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
    return (size.group(1) if size else None), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    options = parser.parse_args()

    base_size, base_pins = frozen(options.base)
    size, pins = frozen(options.changed)
    faults = []
    if base_size is None or not base_pins:
        faults.append(f"no outline or pins read from {options.base}")
    if size != base_size:
        faults.append(f"outline {size} against {base_size}")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is gone")
        elif name not in base_pins:
            faults.append(f"pin {name} is new")
        elif pins[name] != base_pins[name]:
            faults.append(f"pin {name} differs")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    print(f"lane abstract: outline and {len(pins)} pins as in the base")


if __name__ == "__main__":
    main()
