#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from scan_shift_sim import write_cell_models  # noqa: E402

# A run must show this many noisy core cycles, so that a bench that ends early
# or never drives the noise cannot pass.
LEAST_CYCLES = 2000


def fail(message):
    print(f"scan_noise_sim: FAIL {message}")
    sys.exit(1)


def scan_inputs(path):
    """Scan flops, and the scan_in bits that some cell pin reads, in one netlist."""
    flops = 0
    read = set()
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*SDF[HL]x\d+_ASAP7_75t_", line):
                flops += 1
            for bit in re.findall(r"\.\w+\(scan_in\[(\d+)\]\)", line):
                read.add(int(bit))
    return flops, read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the top's design.json, for its bench files")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--run", default="+test=workload", help="plusargs of one bench run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", default="1.0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default="tools/four_state.sh")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"missing {arguments.design}")
    with open(arguments.design) as handle:
        bench = json.load(handle)["bench"]
    for path in arguments.netlist + arguments.models + bench["files"]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Scan inputs
    # Every scan_in bit of the top must reach a cell, or the noise proves nothing.
    flops = 0
    for path in arguments.netlist:
        flops += scan_inputs(path)[0]
    if flops == 0:
        fail("no scan flop in the netlists")
    with open(arguments.netlist[0]) as handle:
        match = re.search(r"input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", handle.read())
    if not match:
        fail(f"no scan_in port in {arguments.netlist[0]}")
    top_ports = set(range(int(match.group(2)), int(match.group(1)) + 1))
    starts = scan_inputs(arguments.netlist[0])[1]

    # Run
    cells = write_cell_models(arguments.out)
    log = os.path.join(arguments.out, "sim.log")
    plusargs = arguments.run.split() + ["+scan_noise", f"+seed={arguments.seed}", f"+period_ns={arguments.period_ns}"]
    # The divider's phase counter has no reset by design, so every sequential
    # cell starts from a random value rather than unknown.
    command = [arguments.simulator, bench["top"], log, "--timescale", "1ns/1ps", "--seed", str(arguments.seed),
               "-initreg", f"random:{arguments.seed}", cells, *arguments.models, *arguments.netlist,
               *bench["files"], *plusargs]
    with open(os.path.join(arguments.out, "sim.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    result = subprocess.run(command)
    seconds = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()

    # Verdict
    problems = []
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    noise = [re.match(r"SCAN NOISE (\d+) core cycles, (\d+) scan_in bit changes", line) for line in lines]
    noise = [match for match in noise if match]
    cycles = int(noise[-1].group(1)) if noise else 0
    changes = int(noise[-1].group(2)) if noise else 0
    if result.returncode != 0:
        problems.append(f"simulation exit {result.returncode}")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append(f"bench verdict {verdicts[-1] if verdicts else 'missing'}")
    for line in errors[:5]:
        problems.append(line)
    if cycles < LEAST_CYCLES:
        problems.append(f"scan_in driven in {cycles} core cycles, at least {LEAST_CYCLES} expected")
    missing = sorted(top_ports - starts)
    if missing:
        problems.append(f"scan_in bits that no cell reads: {' '.join(str(bit) for bit in missing)}")
    for problem in problems:
        print(f"scan_noise_sim: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"scan_noise_sim: {verdict} {arguments.run}, {cycles} core cycles with {changes} scan_in bit changes, "
          f"{flops} scan flops in {len(arguments.netlist)} netlists, {seconds:.0f} s, see {log}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
