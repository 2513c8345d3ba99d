#!/usr/bin/env python3
import re
import sys

USAGE = "usage: move_def_pin.py IN.def OUT.def PIN\n"


def main(argv):
    if len(argv) != 4:
        sys.stderr.write(USAGE)
        return 2
    source, target, pin = argv[1:]
    text = open(source).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.stderr.write("move_def_pin: no DIEAREA\n")
        return 1
    south = int(die.group(2))

    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    section = text[start:end]
    entry = re.search(r"- " + re.escape(pin) + r" \+ NET .*?;", section, re.S)
    if not entry:
        sys.stderr.write(f"move_def_pin: no pin {pin}\n")
        return 1
    old = entry.group(0)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", old)
    if not place:
        sys.stderr.write(f"move_def_pin: pin {pin} is not placed\n")
        return 1
    layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", old)
    depth = abs(int(layer.group(4)) - int(layer.group(2))) // 2 if layer else 0
    moved = old.replace(place.group(0), f"+ {place.group(1)} ( {place.group(2)} {south + depth} ) S")
    section = section.replace(old, moved)
    with open(target, "w") as stream:
        stream.write(text[:start] + section + text[end:])
    print(f"move_def_pin: {pin} moved to the south edge in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
