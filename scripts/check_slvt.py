#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


# VIEWS
def read_lef_sizes(folder):
    sizes = {}
    classes = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = words[1].rstrip(";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not sizes:
        raise Unreadable(f"no cell sizes in {folder}")
    return sizes, classes


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not (units and die and section):
        raise Unreadable(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    design = {
        "path": path,
        "die": [int(value) / scale for value in die.groups()],
        "components": [],
        "rows": [],
    }
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, flags=re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"].append((name, master, location))
    if len(design["components"]) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(design['components'])} components read, {section.group(1)} declared")
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, flags=re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))
    return design


# COUNTS
def vt_counts(design, sizes):
    counts = {"R": 0, "L": 0, "SL": 0}
    areas = {"R": 0.0, "L": 0.0, "SL": 0.0}
    unplaced = 0
    for _, master, location in design["components"]:
        if PHYSICAL.match(master):
            continue
        match = VT.search(master)
        if not match:
            continue
        if master not in sizes:
            raise Unreadable(f"{design['path']}: no LEF size for {master}")
        counts[match.group(1)] += 1
        width, height = sizes[master]
        areas[match.group(1)] += width * height
        if location is None:
            unplaced += 1
    return counts, areas, unplaced


def utilization(design, sizes, site_height):
    cell_area = 0.0
    macro_area = 0.0
    for _, master, _ in design["components"]:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise Unreadable(f"{design['path']}: no LEF size for {master}")
        width, height = sizes[master]
        if VT.search(master):
            cell_area += width * height
        else:
            macro_area += width * height
    if not design["rows"]:
        raise Unreadable(f"{design['path']}: no rows")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    y1 = max(row[1] + site_height for row in design["rows"])
    core_area = (x1 - x0) * (y1 - y0) - macro_area
    return cell_area / core_area, cell_area, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], help="NAME=DEF of a hardened block placed in it")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--slvt-max", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--utilization", type=float, help="target utilization in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="points")
    parser.add_argument("--utilization-listed-miss", metavar="REASON",
                        help="the utilization target is a listed miss: a miss prints MISS with this reason, "
                             "and a utilization within the target fails, so that the list stays true")
    parser.add_argument("--channel-max", type=float, default=12.0, help="um between neighbouring blocks")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    name = arguments.def_file
    lines = []
    problems = []
    try:
        sizes, classes = read_lef_sizes(os.path.join(arguments.platform, "lef"))
        design = read_def(arguments.def_file)
        site_height = sizes.get("TAPCELL_ASAP7_75t_R", (0.0, 0.27))[1]

        # SLVT share
        counts, areas, unplaced = vt_counts(design, sizes)
        lines.append(f"{name}: {sum(counts.values())} cells, RVT {counts['R']}, LVT {counts['L']}, "
                     f"SLVT {counts['SL']}, {unplaced} unplaced")
        blocks = {}
        for entry in arguments.block:
            block_name, _, block_def = entry.partition("=")
            blocks[block_name] = read_def(block_def)
        for block_name, block in blocks.items():
            instances = [component for component in design["components"] if component[1] == block_name]
            if not instances:
                raise Unreadable(f"{name} has no instance of {block_name}")
            block_counts, block_areas, block_unplaced = vt_counts(block, sizes)
            lines.append(f"{block_name}: {len(instances)} instances of {sum(block_counts.values())} cells, "
                         f"SLVT {block_counts['SL']}, {block_unplaced} unplaced")
            for vt in counts:
                counts[vt] += len(instances) * block_counts[vt]
                areas[vt] += len(instances) * block_areas[vt]
        total = sum(counts.values())
        if total == 0:
            raise Unreadable(f"{name} holds no standard cell")
        share = 100.0 * counts["SL"] / total
        area_share = 100.0 * areas["SL"] / sum(areas.values())
        figures = [f"SLVT {share:.2f}% of {total} cells ({area_share:.2f}% of cell area)"]
        if share > arguments.slvt_max:
            problems.append(f"SLVT {share:.2f}% of cells, limit {arguments.slvt_max:g}%")

        # Utilization
        if arguments.utilization is not None:
            ratio, cell_area, core_area = utilization(design, sizes, site_height)
            lines.append(f"{name}: cell area {cell_area:.1f} um2, core less macros {core_area:.1f} um2")
            figures.append(f"utilization {100 * ratio:.1f}%")
            text = (f"utilization {100 * ratio:.1f}%, target {arguments.utilization:g}% "
                    f"within {arguments.utilization_tolerance:g} points")
            missed = abs(100 * ratio - arguments.utilization) > arguments.utilization_tolerance
            if arguments.utilization_listed_miss is None:
                if missed:
                    problems.append(text)
            elif missed:
                lines.append(f"MISS {text} (listed: {arguments.utilization_listed_miss})")
                print(f"check_slvt: MISS {text} (listed: {arguments.utilization_listed_miss})")
            else:
                problems.append(f"{text} is met, but listed as a miss: take it off the list")

        # Channels
        # Neighbouring blocks in one row, ordered by x, leave channels between
        # their outlines. The outline is the block's die, whatever its orientation.
        for block_name, block in blocks.items():
            width = block["die"][2] - block["die"][0]
            height = block["die"][3] - block["die"][1]
            placed = sorted((location[0], location[1], instance) for instance, master, location in design["components"]
                            if master == block_name and location)
            if len(placed) < 2:
                raise Unreadable(f"{name}: fewer than two placed instances of {block_name}")
            channels = []
            for (x_left, y_left, left), (x_right, y_right, right) in zip(placed, placed[1:]):
                channel = x_right - (x_left + width)
                overlap_y = min(y_left, y_right) + height - max(y_left, y_right)
                channels.append(channel)
                lines.append(f"channel {left} to {right}: {channel:.3f} um")
                if overlap_y <= 0:
                    problems.append(f"{left} and {right} are not side by side")
                if channel > arguments.channel_max + 1e-6:
                    problems.append(f"channel {left} to {right} {channel:.3f} um, limit {arguments.channel_max:g} um")
                if channel < -1e-6:
                    problems.append(f"{left} overlaps {right} by {-channel:.3f} um")
            figures.append(f"channels {min(channels):.2f} to {max(channels):.2f} um")
    except (Unreadable, OSError, ValueError) as error:
        problems.append(str(error))
        figures = []

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")
    for problem in problems:
        print(f"check_slvt: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"check_slvt: {verdict} {name}, {', '.join(figures) if figures else 'no figure'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
