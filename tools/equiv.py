#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # the checker refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(options.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    shutil.copy(options.netlist, inputs / "netlist.v")
    hints = []
    if options.stages:
        shutil.copytree(options.stages, inputs / "stages")
        hints.append("in/stages")

    # reference
    reference = ["gatesyn", "ref", "--top", options.top, "--ignore-assertions", "-o", str(inputs / "reference.v"),
                 "--findings", str(inputs / "reference.findings"), "--threads", str(options.threads)]
    for library in options.lib:
        reference += ["--lib", library]
    for port in options.remove_port:
        reference += ["--remove-port", port]
    for define in options.define:
        reference += ["-D", define]
    reference += [os.path.abspath(source) for source in options.rtl]
    if subprocess.run(reference).returncode:
        sys.exit("equivalence: the reference was not written")

    findings = (inputs / "reference.findings").read_text().split("\n")
    loose = [line for line in findings if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case", "z")]
    for line in loose:
        print(f"reference finding: {line}")

    # job
    constants = ", ".join(item.replace("=", ": ") for item in options.constant)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(os.path.abspath(library) for library in options.lib)}",
        "mode: replace",
        "golden_x: dont_care" if loose else "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
        f"hints: {quoted(hints)}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    if len(options.clock) > 1:
        job.append("control_rule: off")
    if constants:
        job.append(f"constants: {{{constants}}}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # only a proof passes; no answer (2) fails as well as a difference
    done = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence of {options.top}: exit {done.returncode}")
    sys.exit(done.returncode)


if __name__ == "__main__":
    main()
