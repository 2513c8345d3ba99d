#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def tail(path, size=4096):
    with open(path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(path) - size))
        return stream.read().decode("latin-1")


def check_gds(path, level, blocks):
    with open(path, "rb") as stream:
        start = stream.read(4)
    if start != b"\x00\x06\x00\x02":
        return "does not start with a GDS header record"
    if b"\x00\x04\x04\x00" not in tail(path, 64).encode("latin-1"):
        return "does not end with an ENDLIB record"
    return None


def check_lef(path, level, blocks):
    text = tail(path)
    if f"MACRO {level}" not in head(path):
        return f"has no MACRO {level}"
    if not re.search(rf"END {level}\s+END LIBRARY\s*$", text):
        return f"does not end with END {level} and END LIBRARY"
    return None


def check_lib(path, level, blocks):
    text = head(path)
    corner = os.path.basename(path)[len(level) + 1:-len(".lib")]
    if not re.search(rf"library \({level}_{corner}\)", text):
        return f"has no library {level}_{corner}"
    if not tail(path, 64).rstrip().endswith("}"):
        return "does not end with the library's closing brace"
    with open(path, encoding="latin-1") as stream:
        body = stream.read()
    if f'cell ("{level}")' not in body:
        return f"has no cell {level}"
    if body.count("{") != body.count("}"):
        return "has unbalanced braces"
    return None


def check_netlist(path, level, blocks):
    with open(path, encoding="latin-1") as stream:
        body = stream.read()
    modules = re.findall(r"^module (\S+)", body, re.M)
    missing = [name for name in [level, *blocks] if name not in modules]
    if missing:
        return f"has no module {' '.join(missing)}"
    if body.count("\nendmodule") != len(modules):
        return "has a module without endmodule"
    if not re.search(r"^\s*input \[\d+:0\] scan_in;", body, re.M) or not re.search(r"^\s*output \[\d+:0\] scan_out;", body, re.M):
        return "has no scan_in and scan_out ports"
    if not re.search(r"^\s*SDFH\w+ ", body, re.M):
        return "has no scan flops"
    return None


def check_spef(path, level, blocks):
    text = head(path, 4096)
    if not text.startswith("*SPEF"):
        return "does not start with *SPEF"
    if f'*DESIGN "{level}"' not in text:
        return f"is not for {level}"
    if "*D_NET" not in tail(path, 1 << 22) or not tail(path, 64).rstrip().endswith("*END"):
        return "does not end with a complete *D_NET"
    return None


def check_sdc(path, level, blocks):
    text = head(path)
    if not re.search(r"^create_clock ", text, re.M):
        return "creates no clock"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check a level's hand-off views.")
    parser.add_argument("level")
    parser.add_argument("folder")
    parser.add_argument("--block", action="append", default=[], help="block whose netlist the level's must hold")
    parser.add_argument("--same-libs", metavar="DIR", help="folder of Liberty views that the level above was built with")
    args = parser.parse_args()

    level = args.level
    views = [(f"{level}.gds", check_gds), (f"{level}.lef", check_lef), (f"{level}.v", check_netlist),
             (f"{level}.spef", check_spef)]
    views += [(f"{level}_{corner}.lib", check_lib) for corner in CORNERS]
    views += [(f"{level}_{mode}.sdc", check_sdc) for mode in MODES]

    failures = 0
    for name, check in views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            problem = "is missing"
        elif os.path.getsize(path) == 0:
            problem = "is empty"
        else:
            problem = check(path, level, args.block)
        if problem is None and args.same_libs and name.endswith(".lib"):
            reference = os.path.join(args.same_libs, name)
            if not os.path.isfile(reference) or not filecmp.cmp(path, reference, shallow=False):
                problem = f"differs from {reference}, which the level above was built with"
        if problem:
            failures += 1
            print(f"FAIL {name} {problem}")
        else:
            print(f"PASS {name}, {os.path.getsize(path)} bytes")

    print(f"check_handoff: {len(views) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
