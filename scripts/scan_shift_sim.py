#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
AND_GATE = re.compile(r"^AND\dx\d+_ASAP7_75t_(R|L|SL)$")
CONSTANT = re.compile(r"^(\d+)'[bBhHdD]([0-9a-fA-FxXzZ_]+)$")

# Ports held at 1 in shift mode. A gate input fed from one of them passes the
# other input straight through.
SHIFT_HIGH = ("scan_mode", "scan_en")


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # (direction, name, msb, lsb)
        self.widths = {}             # signal name: (msb, lsb)
        self.instances = []          # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []            # (target bit, source bit)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, module):
    """Bit nets of a connection, most significant first."""
    items = tokens(expression)
    position = 0

    def parse():
        nonlocal position
        token = items[position]
        if token == "{":
            position += 1
            result = []
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                result += parse()
            position += 1
            return result
        position += 1
        match = CONSTANT.match(token)
        if match:
            width = int(match.group(1))
            value = match.group(2).replace("_", "")
            if token.lower().find("'b") >= 0:
                digits = value.rjust(width, value[0] if value[0] in "xXzZ" else "0")[-width:]
                return [f"1'b{digit}" for digit in digits]
            number = int(value, 16 if "'h" in token.lower() else 10)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = strip_escape(token)
        if position < len(items) and items[position] == "[":
            close = items.index("]", position)
            select = items[position + 1:close]
            position = close + 1
            if ":" in select:
                split = select.index(":")
                msb = int("".join(select[:split]))
                lsb = int("".join(select[split + 1:]))
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{name}[{''.join(select)}]"]
        return module.bits(name)

    result = []
    while position < len(items):
        result += parse()
    return result


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            header, _, rest = body.partition(";")
            module = Module(strip_escape(header.split("(")[0].strip()))
            for statement in statements(rest):
                parse_statement(statement, module)
            modules[module.name] = module
    return modules


def statements(text):
    # Escaped names end at whitespace and may hold ';', so split outside them.
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)
        index += 1


def parse_statement(statement, module):
    if not statement:
        return
    words = statement.split(None, 1)
    keyword = words[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = words[1] if len(words) > 1 else ""
        msb = lsb = None
        match = re.match(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\](.*)", rest, flags=re.S)
        if match:
            msb, lsb, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        for name in rest.split(","):
            name = strip_escape(name.strip())
            if not name:
                continue
            module.widths[name] = (msb, lsb)
            if keyword != "wire":
                module.ports.append((keyword, name, msb, lsb))
        return
    if keyword == "assign":
        target, source = words[1].split("=", 1)
        for left, right in zip(expand(target, module), expand(source, module)):
            module.assigns.append((left, right))
        return
    match = re.match(r"(\\?\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match:
        return
    cell, name, pins_text = strip_escape(match.group(1)), strip_escape(match.group(2)), match.group(3)
    pins = {}
    for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins_text):
        connection = connection.strip()
        pins[pin] = expand(connection, module) if connection else []
    module.instances.append((cell, name, pins))


# CHAIN TRACE
class Design:
    """Drivers of every bit net, per module, with the instance hierarchy."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.drivers = {}
        self.by_name = {}
        for module in modules.values():
            self.by_name[module.name] = {name: (cell, pins) for cell, name, pins in module.instances}
            drivers = {}
            for cell, name, pins in module.instances:
                for pin, nets in pins.items():
                    if self.is_output(cell, pin):
                        for offset, net in enumerate(nets):
                            drivers[net] = (cell, name, pin, offset)
            for left, right in module.assigns:
                drivers[left] = ("assign", right, None, 0)
            self.drivers[module.name] = drivers

    def is_output(self, cell, pin):
        if cell in self.modules:
            return any(direction == "output" and name == pin
                       for direction, name, _, _ in self.modules[cell].ports)
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    def port_bit(self, cell, pin, offset):
        module = self.modules[cell]
        return module.bits(pin)[offset]

    def instance_pins(self, module_name, instance):
        return self.by_name[module_name][instance]

    def shift_high(self, module_name, net, context):
        """Whether a net is one of the ports held high in shift, through buffers and hierarchy."""
        for _ in range(64):
            bare = net.split("[")[0]
            if bare in SHIFT_HIGH and not context:
                return True
            driver = self.drivers[module_name].get(net)
            if driver is None:
                if not context or bare not in [name for _, name, _, _ in self.modules[module_name].ports]:
                    return False
                parent, instance = context[-1]
                cell, pins = self.instance_pins(parent, instance)
                offset = self.modules[module_name].bits(bare).index(net)
                net = pins[bare][offset]
                module_name = parent
                context = context[:-1]
                continue
            cell = driver[0]
            if cell == "assign":
                net = driver[1]
            elif BUFFER.match(cell):
                net = self.instance_pins(module_name, driver[1])[1]["A"][0]
            else:
                return False
        return False

    def trace(self, chain, scan_in, scan_out):
        """Walks back from the top's scan_out bit to a scan_in bit."""
        module_name = self.top
        context = []
        net = f"{scan_out}[{chain}]"
        flops = []
        inverted = 0
        for _ in range(10_000_000):
            drivers = self.drivers[module_name]
            driver = drivers.get(net)
            if driver is None:
                bare = net.split("[")[0]
                ports = {name for _, name, _, _ in self.modules[module_name].ports}
                if bare in ports and context:
                    parent, instance = context.pop()
                    cell, pins = self.instance_pins(parent, instance)
                    offset = self.modules[module_name].bits(bare).index(net)
                    net = pins[bare][offset]
                    module_name = parent
                    continue
                if bare in ports:
                    return flops, inverted, net, None
                return flops, inverted, net, f"net {net} in {module_name} has no driver"
            cell, name, pin, offset = driver
            if cell == "assign":
                net = name
                continue
            if cell in self.modules:
                context.append((module_name, name))
                module_name = cell
                net = self.port_bit(cell, pin, offset)
                continue
            pins = self.instance_pins(module_name, name)[1]
            path = "/".join([instance for _, instance in context] + [name])
            if SCAN_FLOP.match(cell):
                flops.append(path)
                inverted ^= 1
                net = pins["SI"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inverted ^= 1
                net = pins["A"][0]
            elif AND_GATE.match(cell):
                inputs = [pins[input_pin][0] for input_pin in sorted(pins) if input_pin != "Y"]
                passing = [input_net for input_net in inputs
                           if not self.shift_high(module_name, input_net, context)]
                if len(passing) != 1:
                    return flops, inverted, net, f"gate {path} ({cell}) has {len(passing)} inputs live in shift"
                net = passing[0]
            else:
                return flops, inverted, net, f"chain passes {path} ({cell})"
        return flops, inverted, net, "trace did not end"

    def scan_flops(self, module_name=None, prefix=""):
        module_name = module_name or self.top
        found = []
        for cell, name, _ in self.modules[module_name].instances:
            if SCAN_FLOP.match(cell):
                found.append(prefix + name)
            elif cell in self.modules:
                found += self.scan_flops(cell, prefix + name + "/")
        return found


# CELL MODELS
# The kit ships behavioural models for RVT only. LVT and SLVT cells behave the
# same, so run-time copies under their own names serve them.
def write_cell_models(folder):
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    groups = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
    path = os.path.join(folder, "asap7_cells.v")
    with open(path, "w") as output:
        for vt in ("R", "L", "SL"):
            for group in groups:
                names = [name for name in os.listdir(source) if name.startswith(f"asap7sc7p5t_{group}_RVT_")]
                if len(names) != 1:
                    fail(f"no single kit model for {group} in {source}")
                with open(os.path.join(source, names[0])) as handle:
                    output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", handle.read()))
    return path


# BENCH SETUP
def write_setup(folder, top_module, chains, shifts, clocks):
    with open(os.path.join(folder, "scan_shift_setup.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SHIFTS = {shifts};\n")
        lengths = ", ".join(str(max(chain["length"], 1)) for chain in chains)
        inversions = ", ".join(str(chain["inverted"]) for chain in chains)
        handle.write(f"localparam int expected_length [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit expected_inverted [CHAINS] = '{{{inversions}}};\n")

    connections = []
    for direction, name, msb, lsb in top_module.ports:
        if direction != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name in clocks:
            connections.append(f".{name}(scan_clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name in SHIFT_HIGH:
            connections.append(f".{name}(1'b1)")
        elif name.startswith("rst_"):
            connections.append(f".{name}('1)")
        else:
            connections.append(f".{name}('0)")
    with open(os.path.join(folder, "scan_shift_dut.svh"), "w") as handle:
        handle.write(f"{top_module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def read_expected(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--clocks", required=True, help="inputs that carry the scan clock, comma separated")
    parser.add_argument("--expect", help="the flow's chain report, whose lengths must match")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", default="tests/cases/scan_shift_tb.sv")
    parser.add_argument("--simulator", default="tools/four_state.sh")
    parser.add_argument("--margin", type=int, default=512, help="shifts beyond the longest chain")
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.models + [arguments.bench]:
        if not os.path.isfile(path):
            fail(f"{arguments.top}: missing {path}")
    os.makedirs(arguments.out, exist_ok=True)

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"{arguments.top}: no such module in {' '.join(arguments.netlist)}")
    design = Design(modules, arguments.top)
    top_module = modules[arguments.top]
    widths = {name: (msb, lsb) for _, name, msb, lsb in top_module.ports}
    if "scan_in" not in widths or "scan_out" not in widths:
        fail(f"{arguments.top}: no scan_in or scan_out port")
    count = len(top_module.bits("scan_out"))

    # Trace
    problems = []
    chains = []
    on_chain = set()
    for index in range(count):
        flops, inverted, start, problem = design.trace(index, "scan_in", "scan_out")
        if problem is None and start != f"scan_in[{index}]":
            problem = f"starts at {start}"
        if problem:
            problems.append(f"chain {index}: {problem}")
        for flop in flops:
            if flop in on_chain:
                problems.append(f"chain {index}: {flop} is on two chains")
            on_chain.add(flop)
        chains.append({"length": len(flops), "inverted": inverted, "traced": problem is None})
    all_flops = design.scan_flops()
    missing = len(set(all_flops) - on_chain)
    if missing:
        problems.append(f"{missing} of {len(all_flops)} scan flops are on no chain")
    if arguments.expect:
        if not os.path.isfile(arguments.expect):
            fail(f"{arguments.top}: missing {arguments.expect}")
        expected = read_expected(arguments.expect)
        for index, chain in enumerate(chains):
            if expected.get(index) != chain["length"]:
                problems.append(f"chain {index}: {chain['length']} flops, the flow reports {expected.get(index)}")
                if not chain["traced"] and expected.get(index):
                    chain["length"] = expected[index]

    # Simulate
    shifts = max(chain["length"] for chain in chains) + arguments.margin
    write_setup(arguments.out, top_module, chains, shifts, arguments.clocks.split(","))
    cells = write_cell_models(arguments.out)
    log = os.path.join(arguments.out, "sim.log")
    command = [arguments.simulator, "scan_shift_tb", log, "-I", arguments.out,
               cells, *arguments.models, *arguments.netlist, arguments.bench]
    result = subprocess.run(command)
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) inverted (\d) (?:checked (\d+) )?.*\b(PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = match.group(5)
        if line.startswith("CHAIN") and "FAIL" not in line and "PASS" not in line:
            problems.append(line.lower())
    for index in range(count):
        if results.get(index) != "PASS":
            problems.append(f"chain {index}: simulation {results.get(index, 'gave no result').lower()}")
    if result.returncode != 0 or not any(line.startswith("SCAN PASS") for line in lines):
        problems.append(f"simulation exit {result.returncode}, see {log}")

    lengths = " ".join(str(chain["length"]) for chain in chains)
    report = os.path.join(arguments.out, "chains.rpt")
    with open(report, "w") as handle:
        handle.write("chain length inverted simulation\n")
        for index, chain in enumerate(chains):
            handle.write(f"{index} {chain['length']} {chain['inverted']} {results.get(index, 'none')}\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")
    for problem in problems:
        print(f"scan_shift_sim: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"scan_shift_sim: {verdict} {arguments.top}, {count} chains, {len(on_chain)} of {len(all_flops)} "
          f"scan flops, lengths {lengths}, {shifts} shifts")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
