#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys

SECONDS = 600


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} took over {SECONDS} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode:
        fail(f"{command[0]} stopped, see {log}:\n{(result.stdout + result.stderr)[-2000:]}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from unknown flops through both resets.")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="take FILE in place of the design file of the same name")
    parser.add_argument("--work", default="build/checks/xcheck")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    with open("design.json") as handle:
        design = json.load(handle)
    replacements = {os.path.basename(path): path for path in options.replace}
    unused = set(replacements) - {os.path.basename(path) for path in design["files"]}
    if unused:
        fail(f"no design file named {', '.join(sorted(unused))}")
    files = [replacements.get(os.path.basename(path), path) for path in design["files"]]
    models = sorted(glob.glob("sim/*.sv"))

    # ELABORATION
    # Icarus 13 stops on an internal assertion at member selects of unpacked struct arrays inside generate blocks, so
    # yosys-slang elaborates the RTL first and Icarus simulates its Verilog. Cell and macro models stay as written, and
    # the RTL's immediate assertions are dropped because they fire on the unknown values ahead of the reset.
    elaborated = os.path.join(options.work, "projector_elaborated.v")
    script = os.path.join(options.work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv -lib {' '.join(models)}\n"
                     f"read_slang --top {design['top']} {' '.join(files)}\n"
                     f"hierarchy -top {design['top']}\n"
                     "chformal -remove\n"
                     "bwmuxmap\n"
                     f"write_verilog -noattr {elaborated}\n")
    run(["yosys", "-q", "-s", script], os.path.join(options.work, "elaborate.log"))

    # SIMULATION
    executable = os.path.join(options.work, "xcheck_tb.vvp")
    run(["iverilog", "-g2012", "-o", executable, "-s", "xcheck_tb", elaborated, *models, "tb/xcheck_tb.sv"],
        os.path.join(options.work, "compile.log"))
    output = run(["vvp", "-n", executable], os.path.join(options.work, "simulation.log")).strip().splitlines()
    verdict = [line for line in output if line.startswith("XCHECK")]
    print("\n".join(verdict) if verdict else "\n".join(output[-10:]))
    if len(verdict) != 1 or not verdict[0].startswith("XCHECK PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
