#!/usr/bin/env python3
"""Tie a bus of every instance of a block to zero in a copy of a netlist."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin", required=True, help="bus name, such as scan_in")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--count", type=int, required=True, help="instances that must be found")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = pathlib.Path(options.netlist).read_text()
    pattern = re.compile(r"\." + re.escape(options.pin) + r"\(\{[^}]*\}\)")
    text, count = pattern.subn(f".{options.pin}({options.width}'b0)", text)
    if count != options.count:
        sys.exit(f"tie: {count} connections of {options.pin} found, {options.count} expected")
    pathlib.Path(options.out).write_text(text)
    print(f"tie: {options.pin} of {count} instances tied to 0")


if __name__ == "__main__":
    main()
