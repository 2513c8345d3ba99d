#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter

M5_PITCH = 0.048
ROW_GAP = 2.0                  # um between two pins of one bus that starts a new row
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
INGRESS = ("host_in_valid", "host_in_ready", "host_in_data")
EGRESS = ("host_out_valid", "host_out_ready", "host_out_data", "host_phase")
PLB_MACROS = ("fakeram_256x128", "fakeram7_256x34")
LANE_GROUPS = (("shd_*", "shd_"), ("rsp_*", "rsp_"), ("retire_*", "retire_"), ("clk_core, clk_media", "clk_"),
               ("cmd_*", "cmd_"), ("cfg_*", "cfg_"), ("rst_core_n, rst_media_n", "rst_"), ("scan_*", "scan_"))


# DEF
def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def placed_box(box, origin, orient):
    corners = [transform(orient, x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path, masters=()):
    design = {"pins": {}, "components": {}}
    entry = None
    section = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                    entry = None
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("END PINS"):
                break
            if section == "components":
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and fields[2] in masters:
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    design["components"][fields[1].replace("\\", "")] = (fields[2], int(place.group(1)),
                                                                         int(place.group(2)), place.group(3))
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                entry = stripped
            elif entry is not None:
                entry += " " + stripped
            if entry is not None and entry.endswith(";"):
                add_pin(design, entry)
                entry = None
    if "die" not in design:
        raise SystemExit(f"pin_table: {path} has no DIEAREA")
    return design


def add_pin(design, text):
    name = text.split()[1].replace("\\", "")
    if "+ USE POWER" in text or "+ USE GROUND" in text:
        return
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not (direction and layer and place):
        raise SystemExit(f"pin_table: pin {name} has no direction, shape or place")
    box = placed_box([int(value) for value in layer.groups()[1:]], (int(place.group(1)), int(place.group(2))),
                     place.group(3))
    scale = design["units"]
    design["pins"][name] = {
        "direction": direction.group(1).lower(),
        "layer": layer.group(1),
        "box": tuple(value / scale for value in box),
    }


def die_um(design):
    return tuple(value / design["units"] for value in design["die"])


def edge_of(box, die):
    if box[3] >= die[3]:
        return "north"
    if box[1] <= die[1]:
        return "south"
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    return "inside"


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# SDC
class Constraints:
    """Runs an SDC in a Tcl interpreter whose commands only record what it sets on ports."""

    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.clocks = {}
        self.delays = {}
        self.held = {}
        self.max_delay = {}
        self.false_setup = set()
        self.false_hold = set()
        self.time_scale = 0.001
        self.tcl = tkinter.Tcl()
        commands = {
            "get_ports": self.get_ports, "all_inputs": self.all_inputs, "all_outputs": self.all_outputs,
            "get_clocks": lambda *words: self.quote([word for word in words if not word.startswith("-")]),
            "all_clocks": lambda *words: self.quote(list(self.clocks)),
            "get_pins": self.nothing, "get_cells": self.nothing, "get_lib_cells": self.nothing,
            "get_nets": self.nothing,
            "create_clock": self.create_clock, "create_generated_clock": self.create_generated_clock,
            "set_input_delay": lambda *words: self.port_delay("in", words),
            "set_output_delay": lambda *words: self.port_delay("out", words),
            "set_case_analysis": self.set_case_analysis, "set_max_delay": self.set_max_delay,
            "set_false_path": self.set_false_path, "set_units": self.set_units,
            "at_mean_arrival": lambda clock: f"-clock {clock}",
            "set_clock_uncertainty": self.nothing, "set_timing_derate": self.nothing,
            "set_driving_cell": self.nothing, "set_load": self.nothing, "set_propagated_clock": self.nothing,
            "set_clock_latency": self.nothing, "set_clock_transition": self.nothing,
        }
        for name, command in commands.items():
            self.tcl.createcommand(name, command)
        self.tcl.createcommand("source", self.source)
        self.tcl.eval(f"source {{{path}}}")

    def quote(self, names):
        return " ".join("{" + name + "}" for name in names)

    def nothing(self, *words):
        return ""

    def source(self, *words):
        if words[-1] == SIGNOFF_HELPER:
            return ""
        if words[-1] != self.path:
            raise tkinter.TclError(f"pin_table: {self.path} sources {words[-1]}")
        with open(self.path) as stream:
            return self.tcl.eval(stream.read())

    def match(self, pattern):
        expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")
        return [name for name in self.ports if expression.match(name)]

    def get_ports(self, *words):
        found = []
        for word in words:
            if word.startswith("-"):
                continue
            for pattern in self.tcl.splitlist(word):
                found += [name for name in self.match(pattern) if name not in found]
        return self.quote(found)

    def all_inputs(self, *words):
        return self.quote([name for name, pin in self.ports.items() if pin["direction"] == "input"])

    def all_outputs(self, *words):
        return self.quote([name for name, pin in self.ports.items() if pin["direction"] == "output"])

    def options(self, words, flags, valued):
        found = {}
        rest = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in valued:
                found[word] = words[index + 1]
                index += 2
                continue
            if word in flags:
                found[word] = True
            elif word.startswith("-"):
                raise tkinter.TclError(f"pin_table: option {word} is not read")
            else:
                rest.append(word)
            index += 1
        return found, rest

    def port_names(self, word):
        return [name for name in self.tcl.splitlist(word) if name in self.ports]

    def set_units(self, *words):
        found, _ = self.options(words, (), ("-time", "-capacitance"))
        self.time_scale = {"ps": 0.001, "ns": 1.0}[found.get("-time", "ps")]
        return ""

    def create_clock(self, *words):
        found, rest = self.options(words, ("-add",), ("-name", "-period", "-waveform"))
        ports = self.port_names(rest[-1]) if rest else []
        name = found.get("-name", ports[0] if ports else "")
        self.clocks[name] = {"period": float(found["-period"]) * self.time_scale, "ports": ports}
        return ""

    def create_generated_clock(self, *words):
        found, rest = self.options(words, ("-add", "-combinational", "-invert"),
                                   ("-name", "-source", "-edges", "-divide_by", "-multiply_by", "-master_clock"))
        source = self.port_names(found["-source"])
        master = next(clock for clock in self.clocks.values() if clock["ports"] == source)
        if "-edges" in found:
            edges = [int(edge) for edge in self.tcl.splitlist(found["-edges"])]
            period = master["period"] * (edges[-1] - edges[0]) / 2
        else:
            period = master["period"] * int(found.get("-divide_by", 1)) / int(found.get("-multiply_by", 1))
        self.clocks[found["-name"]] = {"period": period, "ports": [], "source": source}
        return ""

    def port_delay(self, kind, words):
        found, rest = self.options(words, ("-max", "-min", "-add_delay", "-rise", "-fall", "-network_latency_included",
                                           "-source_latency_included"), ("-clock", "-reference_pin", "-clock_fall"))
        value = float(rest[0]) * self.time_scale
        sides = [side for side in ("max", "min") if found.get(f"-{side}")] or ["max", "min"]
        for name in self.port_names(rest[1]):
            for side in sides:
                # Without -add_delay a delay replaces those of every clock on the
                # same side, as the timer does.
                delays = self.delays.setdefault(name, {})
                if not found.get("-add_delay"):
                    for other in [other for other in delays if other[0] == kind and other[2] == side]:
                        del delays[other]
                delays[(kind, found.get("-clock", ""), side)] = value
        return ""

    def set_case_analysis(self, value, objects):
        for name in self.port_names(objects):
            self.held[name] = value
        return ""

    def set_max_delay(self, *words):
        found, rest = self.options(words, ("-ignore_clock_latency",), ("-from", "-to", "-through"))
        for name in self.port_names(found.get("-from", "")) + self.port_names(found.get("-to", "")):
            self.max_delay[name] = float(rest[0]) * self.time_scale
        return ""

    def set_false_path(self, *words):
        found, rest = self.options(words, ("-setup", "-hold"), ("-from", "-to", "-through"))
        for name in self.port_names(found.get("-from", "")) + self.port_names(found.get("-to", "")):
            if not found.get("-hold"):
                self.false_setup.add(name)
            if not found.get("-setup"):
                self.false_hold.add(name)
        return ""

    def clock_of(self, name):
        return [clock for clock, info in self.clocks.items() if name in info["ports"]]

    def budget(self, name):
        if name in self.held:
            return f"held {self.held[name]}"
        clocks = self.clock_of(name)
        if clocks:
            return ", ".join(f"{clock} {self.clocks[clock]['period']:g} ns" for clock in clocks)
        words = []
        by_clock = {}
        for (kind, clock, side), value in self.delays.get(name, {}).items():
            by_clock.setdefault(clock, {})[side] = value
        for clock, sides in by_clock.items():
            text = f"{sides.get('max', 0):.2f} {clock}"
            if sides.get("min", 0):
                text += f" (min {sides['min']:.2f})"
            words.append(text)
        if name in self.max_delay:
            words.append(f"max delay {self.max_delay[name]:.2f}")
        if name in self.false_setup and name in self.false_hold:
            words.append("false path")
        elif name in self.false_setup:
            words.append("no setup check")
        elif name in self.false_hold:
            words.append("no hold check")
        return ", ".join(words) or "none"

    def domain(self, name, modes):
        if any(mode.clock_of(name) for mode in modes):
            return "clock root"
        if name in self.held:
            return "static"
        if name in self.max_delay and not self.delays.get(name):
            return "async"
        clocks = []
        for kind, clock, side in self.delays.get(name, {}):
            if clock not in clocks:
                clocks.append(clock)
        return ", ".join(clocks) or "none"

    def minimum_delays(self):
        return {value for delays in self.delays.values() for (kind, clock, side), value in delays.items()
                if side == "min"}


# ROWS
def split_name(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bus_label(base, indexes):
    if indexes[0] is None:
        return base
    if len(indexes) == 1:
        return f"{base}[{indexes[0]}]"
    return f"{base}[{max(indexes)}:{min(indexes)}]"


def bus_ranges(names):
    runs = []
    for name in sorted(names, key=lambda name: (split_name(name)[0], split_name(name)[1] or -1)):
        base, index = split_name(name)
        if runs and runs[-1][0] == base and index is not None and runs[-1][1][-1] == index - 1:
            runs[-1][1].append(index)
        else:
            runs.append((base, [index]))
    return [bus_label(base, indexes) for base, indexes in runs]


def table_rows(design, modes):
    die = die_um(design)
    described = []
    for name, pin in design["pins"].items():
        base, index = split_name(name)
        edge = edge_of(pin["box"], die)
        x, y = centre(pin["box"])
        along = x if edge in ("north", "south", "inside") else y
        func = modes["func"]
        key = (base, pin["direction"], edge, pin["layer"], func.domain(name, modes.values()),
               tuple(modes[mode].budget(name) for mode in modes))
        described.append((key, index, along, name))

    rows = []
    groups = {}
    for key, index, along, name in described:
        groups.setdefault(key, []).append((index if index is not None else -1, along, name))
    for key, members in groups.items():
        members.sort()
        run = [members[0]]
        for member in members[1:]:
            last = run[-1]
            if member[0] != last[0] + 1 or abs(member[1] - last[1]) > ROW_GAP:
                rows.append((key, run))
                run = []
            run.append(member)
        rows.append((key, run))

    edges = {"north": 0, "south": 1, "west": 2, "east": 3, "inside": 4}
    table = []
    for key, run in sorted(rows, key=lambda row: (edges[row[0][2]], min(member[1] for member in row[1]))):
        base, direction, edge, layer, domain, budgets = key
        indexes = [split_name(member[2])[1] for member in run]
        places = [member[1] for member in run]
        axis = "y" if edge in ("west", "east") else "x"
        place = f"{axis} {min(places):.3f}" if len(run) == 1 else f"{axis} {min(places):.3f} to {max(places):.3f}"
        table.append([bus_label(base, indexes), direction, edge, layer, place, str(len(run)), domain, *budgets])
    return table


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# RULES
def rule(results, text, broken, detail=""):
    state = "holds" if not broken else "1 pin breaks it" if len(broken) == 1 else f"{len(broken)} pins break it"
    results.append((text, state, broken, detail))


def spacing_rule(results, design):
    die = die_um(design)
    crowded = set()
    for side in ("north", "south"):
        row = sorted((centre(pin["box"])[0], name) for name, pin in design["pins"].items()
                     if edge_of(pin["box"], die) == side)
        for (x0, name0), (x1, name1) in zip(row, row[1:]):
            if x1 - x0 < 2 * M5_PITCH - 1e-6:
                crowded.update((name0, name1))
    rule(results, "One free M5 track between neighbouring pins (0.096 um)", sorted(crowded))


def span(pins, names):
    boxes = [pins[name]["box"] for name in names]
    return min(box[0] for box in boxes), max(box[2] for box in boxes)


def lane_window(lane, origin, orient, sizes):
    north = [name for name, pin in lane["pins"].items() if edge_of(pin["box"], die_um(lane)) == "north"]
    width, height = sizes
    boxes = []
    for name in north:
        box = lane["pins"][name]["box"]
        if orient == "FN":
            box = (width - box[2], box[1], width - box[0], box[3])
        boxes.append((origin[0] + box[0], origin[0] + box[2]))
    return min(low for low, _ in boxes), max(high for _, high in boxes)


def lane_pin_x(lane, name, origin, orient, width):
    box = lane["pins"][name]["box"]
    low, high = (width - box[2], width - box[0]) if orient == "FN" else (box[0], box[2])
    return origin + (low + high) / 2


def top_rules(design, lane, sizes):
    pins = design["pins"]
    die = die_um(design)
    scale = design["units"]
    results = []

    column = []
    for name, (master, x, y, orient) in design["components"].items():
        if master in PLB_MACROS:
            column += [x / scale, x / scale + sizes[master][0]]
    west, east = min(column), max(column)

    ingress = [name for name in pins if split_name(name)[0] in INGRESS]
    egress = [name for name in pins if split_name(name)[0] in EGRESS]
    rule(results, f"Host ingress ({len(ingress)} pins) ends west of the PLB column (x = {west:.3f} um)",
         sorted(name for name in ingress if pins[name]["box"][2] > west or edge_of(pins[name]["box"], die) != "north"),
         "x {:.3f} to {:.3f} um".format(*span(pins, ingress)))
    rule(results, f"Host egress ({len(egress)} pins) starts east of the PLB column (x = {east:.3f} um)",
         sorted(name for name in egress if pins[name]["box"][0] < east or edge_of(pins[name]["box"], die) != "north"),
         "x {:.3f} to {:.3f} um".format(*span(pins, egress)))

    middle = (die[0] + die[2]) / 2
    offset = centre(pins["clk_core"]["box"])[0] - middle
    rule(results, f"clk_core on the centre line (x = {middle:.3f} um), within one M5 pitch",
         [] if abs(offset) <= M5_PITCH + 1e-9 and edge_of(pins["clk_core"]["box"], die) == "north" else ["clk_core"],
         f"{offset * 1000:+.0f} nm from it")

    lanes = sorted((name for name, place in design["components"].items() if place[0] == "smu_lane"),
                   key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    width = sizes["smu_lane"][0]
    astray = []
    worst = 0.0
    media = 0
    for index, lane_name in enumerate(lanes):
        master, x, y, orient = design["components"][lane_name]
        low = x / scale
        for name, pin in pins.items():
            if not name.startswith(f"media{index}_"):
                continue
            media += 1
            box = pin["box"]
            inner = "media_" + name[len(f"media{index}_"):]
            if edge_of(box, die) != "south" or box[0] < low or box[2] > low + width or inner not in lane["pins"]:
                astray.append(name)
                continue
            worst = max(worst, abs(centre(box)[0] - lane_pin_x(lane, inner, low, orient, width)))
    rule(results, f"Each lane's media pins ({media}) on the south edge beneath that lane", sorted(astray),
         f"at most {worst * 1000:.0f} nm from the lane pin above")

    inward = []
    details = []
    for lane_name in lanes:
        master, x, y, orient = design["components"][lane_name]
        low, high = lane_window(lane, (x / scale, y / scale), orient, sizes["smu_lane"])
        lane_middle = x / scale + width / 2
        outer = high <= lane_middle if lane_middle < middle else low >= lane_middle
        details.append(f"{lane_name} {low:.1f} to {high:.1f}")
        if not outer:
            inward.append(lane_name)
    rule(results, "Each lane's top-facing window at the lane's outer end, away from the centre",
         inward, ", ".join(details) + " um")

    sides = sorted(name for name, pin in pins.items() if edge_of(pin["box"], die) in ("east", "west", "inside"))
    rule(results, "No pin on the east or west edge", sides)
    spacing_rule(results, design)
    return results


def lane_rules(design):
    pins = design["pins"]
    die = die_um(design)
    results = []
    media = [name for name in pins if name.startswith("media_")]
    facing = [name for name in pins if not name.startswith("media_")]
    rule(results, f"Media pins ({len(media)}) on the south edge",
         sorted(name for name in media if edge_of(pins[name]["box"], die) != "south"))
    north = [name for name in facing if edge_of(pins[name]["box"], die) == "north"]
    rule(results, f"Top-facing pins ({len(facing)}) on the north edge",
         sorted(name for name in facing if name not in north))
    middle = (die[0] + die[2]) / 2
    low, high = span(pins, north) if north else (0.0, 0.0)
    rule(results, "Top-facing window in the west half, the outer end of lanes 0 to 3 (mirrored for lanes 4 to 7)",
         sorted(name for name in north if pins[name]["box"][2] > middle), f"x {low:.3f} to {high:.3f} um")
    spacing_rule(results, design)
    return results


def window_order(design):
    pins = design["pins"]
    die = die_um(design)
    places = {}
    for name, pin in pins.items():
        if edge_of(pin["box"], die) != "north":
            continue
        for label, prefix in LANE_GROUPS:
            if name.startswith(prefix):
                places.setdefault(label, []).append(centre(pin["box"])[0])
    ranked = sorted(places.items(), key=lambda item: -sum(item[1]) / len(item[1]))
    return [(label, min(xs), max(xs), len(xs)) for label, xs in ranked]


# OUTPUT
def write_table(args, design, modes, results, order):
    level = args.level
    die = die_um(design)
    header = ["Port", "Dir", "Edge", "Layer", "Location (um)", "Pins", "Clock", *[f"{mode} (ns)" for mode in modes]]
    rows = table_rows(design, modes)
    minimums = set().union(*(modes[mode].minimum_delays() for mode in modes))
    sources = ", ".join([args.def_path] + [modes[mode].path for mode in modes])
    title = f"{level} pins"
    lines = [title, "=" * len(title), "",
             f"Generated by scripts/pin_table.py from {sources}. Do not edit; run ``make pin-tables``.", "",
             f"The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Locations are pin centres along the "
             "edge, from the die's lower left corner. A budget is the maximum input or output delay outside the "
             "block, against the named clock at the mean arrival of its registers"
             + (", and every minimum delay is 0." if minimums <= {0.0} else ".")
             + " Held ports are constant by case analysis in that mode.", ""]
    lines += [simple_table(header, rows), ""]

    lines += ["Ordering rules", "--------------", "",
              "Checked on the routed DEF by the same script.", ""]
    rule_rows = []
    for text, state, broken, detail in results:
        rule_rows.append([text, state, "; ".join(filter(None, [detail, ", ".join(bus_ranges(broken))]))])
    lines += [simple_table(["Rule", "Result", "As routed"], rule_rows), ""]

    if order:
        lines += ["Window order", "------------", "",
                  "Groups of top-facing pins as routed, from the window's inner end (east, towards the PLB "
                  "column for lanes 0 to 3) to its outer end.", ""]
        lines += [simple_table(["Group", "Pins", "x (um)"],
                               [[label, str(count), f"{high:.3f} to {low:.3f}"] for label, low, high, count in order]),
                  ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write a level's pin table from its routed DEF and SDCs.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the SIZE of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail when a pin breaks an ordering rule")
    args = parser.parse_args()

    design = read_def(args.def_path, masters=set(PLB_MACROS) | {"smu_lane"})
    modes = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        modes[mode] = Constraints(path, design["pins"])
    if "func" not in modes:
        raise SystemExit("pin_table: no func SDC")

    if args.block:
        sizes = read_lef_sizes(args.lef)
        name, _, path = args.block[0].partition("=")
        lane = read_def(path)
        lane_die = die_um(lane)
        sizes[name] = (lane_die[2] - lane_die[0], lane_die[3] - lane_die[1])
        results = top_rules(design, lane, sizes)
        order = []
    else:
        results = lane_rules(design)
        order = window_order(design)

    write_table(args, design, modes, results, order)
    broken = [text for text, state, names, detail in results if names]
    for text, state, names, detail in results:
        print(f"{'FAIL' if names else 'PASS'} {text}: {state}{'; ' + detail if detail else ''}"
              + (f" ({', '.join(bus_ranges(names))})" if names else ""))
    print(f"pin_table: {len(design['pins'])} pins in {args.out}, {len(results) - len(broken)} passed, "
          f"{len(broken)} failed")
    return 1 if broken and args.check else 0


if __name__ == "__main__":
    sys.exit(main())
