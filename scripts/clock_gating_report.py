#!/usr/bin/env python3
"""Clock gating by unit, from a synthesized netlist and its register record.

Usage: clock_gating_report.py --netlist 1_synth.v --registers synth_registers.tsv
                              --log synth.log [--out REPORT]

For every unit (the first instance name of a register's source name) it
counts the register bits, those behind an inserted clock gate, and the
ungated ones by reason:

- excepted: named in the synthesis settings' list of registers that get no
  gate (reset synchronizers, the divider);
- feedback: the register's D input reads its own output within two cells.
  That is an enable that kept its multiplexer (synthesis keeps it where the
  enable arrives late or has no timing, and for banks under the least number
  of bits; the synthesis log's SEQ-011 line gives both totals), or a
  register that computes from itself (a counter, a shift, a flag);
- loads: the D input does not read the output, so the register loads every
  cycle and has no enable to gate.

Ungated feedback banks are listed by name, with their bit count. The script
tells the two apart only by this structure, not by synthesis' own reason.
The script fails on a record line or netlist instance that it cannot read,
or when its counts disagree with the synthesis log.
"""
import argparse
import collections
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s\)]*)\s*\)")


def fail(text):
    print(f"clock_gating_report: FAIL {text}")
    sys.exit(1)


def read_netlist(path):
    """Cells by instance name: (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(");") + 2:] if ");" in text else text
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[name.lstrip("\\").strip()] = (cell, dict(PIN.findall(pins)))
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--except-patterns", default="")
    parser.add_argument("--out")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                drivers[net] = name
    # Inserted gates have their test enable tied low; the RTL's own divider
    # gates have theirs on scan_mode, and their registers count as ungated.
    def inserted(name):
        cell, pins = cells[name]
        tie = drivers.get(pins.get("SE"))
        return cell.startswith("ICG") and tie is not None and cells[tie][0].startswith("TIELO")
    gates = {name for name in cells if inserted(name)}
    gate_nets = {cells[g][1].get("GCLK"): g for g in gates}

    excepted = [p for p in args.except_patterns.split() if p]
    units = collections.defaultdict(collections.Counter)
    banks = collections.defaultdict(collections.Counter)
    unit_gates = collections.defaultdict(set)
    lines = 0
    for line in open(args.registers):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"register record line not read: {line.strip()}")
        source, fate, instance, pin, _polarity, detail = fields
        lines += 1
        if fate != "kept":
            continue
        unit = source.split(".")[0] if "." in source else "(level)"
        if instance not in cells:
            fail(f"register {instance} of the record is not in the netlist")
        cell, pins = cells[instance]
        units[unit]["bits"] += 1
        clock = pins.get("CLK")
        if clock in gate_nets:
            if "clock gate " + gate_nets[clock] not in detail:
                fail(f"{instance} is behind {gate_nets[clock]} but the record names no gate")
            units[unit]["gated"] += 1
            unit_gates[unit].add(gate_nets[clock])
            continue
        named = re.search(r"behind the clock gate (\S+)", detail)
        if named and named.group(1) in gates:
            fail(f"{instance}: the record names {named.group(1)}, which does not drive it")
        if any(fnmatch.fnmatchcase(source, p) for p in excepted):
            units[unit]["excepted"] += 1
            continue
        # A hold path: the D input's cone within two cells reads the output.
        outputs = {pins.get("QN"), pins.get("Q")} - {None}
        frontier = {pins.get("D")}
        held = False
        for _ in range(2):
            nxt = set()
            for net in frontier:
                driver = drivers.get(net)
                if driver is None:
                    continue
                inputs = {n for p, n in cells[driver][1].items() if p not in ("Y", "QN", "Q")}
                if inputs & outputs:
                    held = True
                nxt |= inputs
            frontier = nxt
        reason = "feedback" if held else "loads"
        units[unit][reason] += 1
        if held:
            banks[unit][re.sub(r"\[\d+\]", "[*]", source)] += 1
    if not lines:
        fail(f"no register lines in {args.registers}")

    log = open(args.log).read()
    match = re.search(r"SEQ-011\] module \S+: (\d+) clock gates for (\d+) bits, of which (\d+) keep a "
                      r"multiplexer; no gate for (\d+) bits in small sets and (\d+) with a late or untimed enable", log)
    if not match:
        fail(f"no SEQ-011 line in {args.log}")
    log_gates, log_bits, _, small, late = map(int, match.groups())
    total_gated = sum(u["gated"] for u in units.values())
    if len(gates) != log_gates or total_gated != log_bits:
        fail(f"{len(gates)} gates and {total_gated} gated bits, against {log_gates} and {log_bits} in the log")

    out = []
    out.append("# Clock gating by unit, from the synthesized netlist and its register record")
    out.append("# (generated by scripts/clock_gating_report.py).")
    out.append(f"# {len(gates)} gates for {total_gated} bits; the log gives {small} bits in small sets and "
               f"{late} with a late or untimed enable that keep their multiplexer.")
    out.append("unit bits gated gates ungated_feedback ungated_loads excepted")
    for unit in sorted(units):
        u = units[unit]
        out.append(f"{unit} {u['bits']} {u['gated']} {len(unit_gates[unit])} {u['feedback']} {u['loads']} {u['excepted']}")
    total = collections.Counter()
    for u in units.values():
        total.update(u)
    out.append(f"total {total['bits']} {total['gated']} {len(gates)} {total['feedback']} {total['loads']} {total['excepted']}")
    out.append("")
    out.append("# Ungated banks whose D input reads their output, by unit: bank bits")
    for unit in sorted(banks):
        for bank, count in sorted(banks[unit].items()):
            out.append(f"{unit} {bank} {count}")
    text = "\n".join(out) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")
    print("clock_gating_report: PASS")


if __name__ == "__main__":
    main()
