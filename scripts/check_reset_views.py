#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

SYNCHRONIZER = "smu_reset_sync"
RAW_PORT = "rst_n"
ASYNC_PORT = "rst_async_n"
STATE_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}


def fail(message):
    print(f"reset_views: FAIL {message}")
    sys.exit(1)


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0) or name.startswith("$")
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if bit not in names or (names[bit][0] and not hidden):
                names[bit] = (hidden, label)
    return {bit: label for bit, (hidden, label) in names.items()}


def base_name(label):
    return re.sub(r"(\[\d+\])+$", "", label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design.json, for its RTL files and resets")
    parser.add_argument("--models", action="append", default=[], help="macro and cell models, read as black boxes")
    parser.add_argument("--own-reset", action="append", default=[], metavar="PREFIX=RESET",
                        help="outputs named PREFIX* may be forced low by RESET's asynchronous output")
    parser.add_argument("--front-end-reset", action="append", default=[], metavar="RESET",
                        help="RESET's asynchronous output may reach any register, since the far end restarts with it")
    parser.add_argument("--patch", help="applied to a copy of the RTL before the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"missing {arguments.design}")
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    files = design["files"]
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    own = {}
    for entry in arguments.own_reset:
        prefix, _, reset = entry.partition("=")
        if reset not in resets:
            fail(f"--own-reset {entry} names no reset of {top}")
        own[prefix] = reset
    for reset in arguments.front_end_reset:
        if reset not in resets:
            fail(f"--front-end-reset {reset} names no reset of {top}")
    for path in files + arguments.models + ([arguments.patch] if arguments.patch else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if shutil.which(arguments.yosys) is None:
        fail(f"{arguments.yosys} not found")
    os.makedirs(arguments.out, exist_ok=True)

    # PATCHED COPY
    if arguments.patch:
        copy = os.path.join(arguments.out, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        for path in files:
            os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
            shutil.copy(path, os.path.join(copy, path))
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", copy, "-i", os.path.abspath(arguments.patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{arguments.patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        files = [os.path.join(copy, path) for path in files]

    # ELABORATION
    # The synchronizers and macros stay black boxes, and memories become
    # registers, so that every stored bit has its own D and enable.
    netlist = os.path.join(arguments.out, "netlist.json")
    log = os.path.join(arguments.out, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    black_boxes = [SYNCHRONIZER]
    for path in arguments.models:
        with open(path) as handle:
            black_boxes += re.findall(r"^module\s+(\w+)", handle.read(), re.M)
    read = ["read_slang", "--top", top, "--ignore-assertions"]
    for name in black_boxes:
        read += ["--blackboxed-module", name]
    script = " ".join(read + files + arguments.models) + f"; hierarchy -top {top}; proc; opt_clean; memory; opt; write_json {netlist}"
    result = subprocess.run([arguments.yosys, "-q", "-l", log, "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.isfile(netlist):
        lines = (result.stdout + result.stderr).strip().splitlines()
        fail(f"elaboration stopped (exit {result.returncode}): {' | '.join(lines[-3:])}")
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail(f"{top} not in the elaborated netlist")
    module = modules[top]
    names = bit_names(module)

    # CONNECTIVITY
    port_of = {}
    for port, entry in module["ports"].items():
        for bit in entry["bits"]:
            if not isinstance(bit, str):
                port_of[bit] = port
    driver = {}
    readers = collections.defaultdict(list)
    kind = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        if cell["type"] == SYNCHRONIZER:
            kind[name] = "synchronizer"
        elif cell["type"] in STATE_TYPES or cell["type"].startswith("$mem") or not cell["type"].startswith("$"):
            kind[name] = "state"
        else:
            kind[name] = "logic"
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    readers[bit].append((name, port))

    # SYNCHRONIZERS
    synchronizers = {}
    for name, cell in module["cells"].items():
        if kind[name] != "synchronizer":
            continue
        raw = cell["connections"][RAW_PORT][0]
        if raw not in port_of or port_of[raw] not in resets:
            fail(f"{name}.{RAW_PORT} is not a reset port of {top}")
        synchronizers[name] = port_of[raw]
    for reset in resets:
        if reset not in synchronizers.values():
            fail(f"no synchronizer of {reset} found")

    # ASYNCHRONOUS CONES
    # Each asynchronous output is followed through logic to the registers,
    # macros, synchronizers and output ports that it reaches in the same cycle.
    reached = collections.defaultdict(set)
    for name, reset in synchronizers.items():
        start = module["cells"][name]["connections"][ASYNC_PORT][0]
        seen = {start}
        pending = [start]
        while pending:
            bit = pending.pop()
            if bit in port_of and module["ports"][port_of[bit]]["direction"] == "output":
                reached[("port", port_of[bit], bit)].add(name)
            for cell_name, port in readers.get(bit, []):
                if kind[cell_name] != "logic":
                    reached[(cell_name, port, bit)].add(name)
                    continue
                cell = module["cells"][cell_name]
                for out_port, direction in cell["port_directions"].items():
                    if direction != "output":
                        continue
                    for out_bit in cell["connections"][out_port]:
                        if not isinstance(out_bit, str) and out_bit not in seen:
                            seen.add(out_bit)
                            pending.append(out_bit)

    # CLOCKED RESETS
    # A register counts as reset by a reset when the cone of its synchronous
    # reset holds a clocked output of one of that reset's synchronizers.
    cone_cache = {}

    def clocked_resets(bit):
        if bit in cone_cache:
            return cone_cache[bit]
        found = set()
        seen = {bit}
        pending = [bit]
        while pending:
            current = pending.pop()
            if current not in driver:
                continue
            cell_name, port = driver[current]
            if kind[cell_name] == "synchronizer":
                if port != ASYNC_PORT:
                    found.add(synchronizers[cell_name])
                continue
            if kind[cell_name] != "logic":
                continue
            cell = module["cells"][cell_name]
            for in_port, direction in cell["port_directions"].items():
                if direction == "output":
                    continue
                for in_bit in cell["connections"][in_port]:
                    if not isinstance(in_bit, str) and in_bit not in seen:
                        seen.add(in_bit)
                        pending.append(in_bit)
        cone_cache[bit] = found
        return found

    # RULES
    findings = collections.Counter()
    allowed = collections.Counter()
    for (cell_name, port, bit), sources in reached.items():
        for source in sources:
            reset = synchronizers[source]
            if cell_name == "port":
                own_reset = next((value for prefix, value in own.items() if port.startswith(prefix)), None)
                if reset == own_reset:
                    allowed[f"output {port} by {source}.{ASYNC_PORT}, the reset of its own interface"] += 1
                else:
                    findings[f"output {port} is driven through logic by {source}.{ASYNC_PORT} ({reset})"] += 1
                continue
            cell = module["cells"][cell_name]
            if kind[cell_name] == "state" and cell["type"].startswith("$"):
                outputs = [b for p, d in cell["port_directions"].items() if d == "output" for b in cell["connections"][p]]
                label = base_name(names.get(outputs[0], cell_name)) if outputs else cell_name
                what = f"register {label}"
            else:
                what = f"{cell['type']} {cell_name}"
            srst = cell["connections"].get("SRST")
            if srst and reset in clocked_resets(srst[0]):
                allowed[f"{what} by {source}.{ASYNC_PORT}, reset by a clocked view of {reset}"] += 1
            elif reset in arguments.front_end_reset:
                allowed[f"{what} by {source}.{ASYNC_PORT}, whose far end also restarts with {reset}"] += 1
            else:
                findings[f"{what} takes {port} from {source}.{ASYNC_PORT} ({reset}), and no clocked view of {reset} resets it"] += 1

    with open(os.path.join(arguments.out, "reset_views.rpt"), "w") as report:
        for key in sorted(findings):
            report.write(f"FAIL {key}, {findings[key]} bits\n")
        for key in sorted(allowed):
            report.write(f"allowed {key}, {allowed[key]} bits\n")
    for key in sorted(findings):
        print(f"FAIL {key}, {findings[key]} bits")
    summary = f"{len(synchronizers)} synchronizers of {', '.join(resets)}, {len(allowed)} allowed reaches"
    if findings:
        print(f"reset_views: FAIL {top}, {len(findings)} findings; {summary}")
        sys.exit(1)
    print(f"reset_views: PASS {top}; {summary}")


if __name__ == "__main__":
    main()
