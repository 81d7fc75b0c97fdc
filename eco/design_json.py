#!/usr/bin/env python3
"""Write the dwell revision's design files from the base revision's."""

import argparse
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]

# directories that eco/apply.sh copies into the dwell tree
TREE_DIRS = ("rtl", "model", "tb", "tests", "designs", "models")

DWELL_RUNS = [
    "+test=dwell_one",
    "+test=dwell_most",
    "+test=dwell_all",
    "+test=dwell_mixed",
    "+test=dwell_workload3",
]

DESIGNS = {
    "chest.json": "chest_dwell.json",
    "chest_lane.json": "chest_lane_dwell.json",
}


def in_tree(path, tree):
    if path.split("/", 1)[0] in TREE_DIRS:
        return f"{tree}/{path}"
    return path


def dwell_design(base, tree):
    design = json.loads(json.dumps(base))
    design["files"] = [in_tree(p, tree) for p in base["files"]]
    design["inc"] = [in_tree(p, tree) for p in base["inc"]]
    design["model"] = in_tree(base["model"], tree)

    bench = design["bench"]
    bench["files"] = [in_tree(p, tree) for p in bench["files"]]
    bench["inc"] = [in_tree(p, tree) for p in bench["inc"]]
    bench["data"] = [in_tree(p, tree) for p in bench["data"]]
    # The bench runs from the repository's root and reads its cases from
    # tests/cases unless told otherwise.
    cases = in_tree("tests/cases", tree)
    runs = bench["plusargs"] + [run for run in DWELL_RUNS if run not in bench["plusargs"]]
    bench["plusargs"] = [f"{run} +cases={cases}" for run in runs]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", default="build/dwell/source",
                        help="dwell tree that eco/apply.sh writes, relative to the repository")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "designs")
    args = parser.parse_args()

    tree = args.tree.rstrip("/")
    for name, dwell_name in DESIGNS.items():
        base = json.loads((ROOT / "designs" / name).read_text())
        text = json.dumps(dwell_design(base, tree), indent=2) + "\n"
        (args.out / dwell_name).write_text(text)
        print(f"wrote {args.out / dwell_name}")


if __name__ == "__main__":
    main()
