#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(top, message):
    print(f"four_state_sim: FAIL {top}, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design.json, for its RTL files")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--patch", help="applied to a copy of the RTL before the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default="tools/four_state.sh")
    parser.add_argument("--settle-ns", type=float, default=200.0)
    parser.add_argument("--window-ns", type=float, default=2000.0)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail("?", f"missing {arguments.design}")
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    files = design["files"]
    for path in files + arguments.models + [arguments.bench] + ([arguments.patch] if arguments.patch else []):
        if not os.path.isfile(path):
            fail(top, f"missing {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Patched copy
    if arguments.patch:
        copy = os.path.join(arguments.out, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        for path in files:
            os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
            shutil.copy(path, os.path.join(copy, path))
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", copy, "-i", os.path.abspath(arguments.patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(top, f"{arguments.patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        files = [os.path.join(copy, path) for path in files]

    # Run
    bench_top = os.path.splitext(os.path.basename(arguments.bench))[0]
    log = os.path.join(arguments.out, "sim.log")
    command = [arguments.simulator, bench_top, log, "-I", os.path.dirname(arguments.bench),
               f"+settle_ns={arguments.settle_ns}", f"+window_ns={arguments.window_ns}",
               *files, *arguments.models, arguments.bench]
    result = subprocess.run(command)
    with open(log) as handle:
        lines = handle.read().splitlines()

    # Verdict
    unknown = [line.split()[1] for line in lines if line.startswith("OUTPUT") and line.endswith("FAIL")]
    controls = [line for line in lines if line.startswith("OUTPUT")]
    assertions = {}
    for index, line in enumerate(lines):
        if "assertion failed" in line:
            scope = lines[index + 1].split("Scope:")[-1].strip() if index + 1 < len(lines) else "?"
            name = f"{line.split()[1].rstrip(':')} {scope.split('.')[-1]}"
            assertions[name] = assertions.get(name, 0) + 1
    passed = any(line.startswith("FOUR_STATE PASS") for line in lines)
    problems = []
    if unknown:
        problems.append(f"{len(unknown)} of {len(controls)} control outputs unknown ({' '.join(unknown[:8])}"
                        f"{' ...' if len(unknown) > 8 else ''})")
    for name, count in sorted(assertions.items()):
        problems.append(f"assertion {name} failed {count} times")
    if not controls:
        problems.append("no output was checked")
    if result.returncode != 0 and not unknown and not assertions:
        problems.append(f"simulator exit {result.returncode}")
    if not passed and not problems:
        problems.append("no verdict from the testbench")

    for problem in problems:
        print(f"four_state_sim: {problem}")
    window = f"{arguments.settle_ns:g} to {arguments.settle_ns + arguments.window_ns:g} ns after a 40 ns block reset"
    if problems:
        print(f"four_state_sim: FAIL {top}, {len(unknown)} of {len(controls)} control outputs unknown, "
              f"{sum(assertions.values())} assertion failures, {window}, log {log}")
        return 1
    print(f"four_state_sim: PASS {top}, {len(controls)} control outputs known {window}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
