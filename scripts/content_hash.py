#!/usr/bin/env python3
import hashlib
import os
import sys

USAGE = "usage: content_hash.py STAGE.sha FILE... [-- NAME=VALUE...]\n"


def main(argv):
    if len(argv) < 2:
        sys.stderr.write(USAGE)
        return 2
    target = argv[1]
    words = argv[2:]
    settings = []
    if "--" in words:
        cut = words.index("--")
        settings = words[cut + 1:]
        words = words[:cut]

    digest = hashlib.sha256()
    for path in sorted(set(words)):
        if not os.path.isfile(path):
            sys.stderr.write(f"content_hash: missing input {path}\n")
            return 1
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digest.update(b"\0")
    for setting in settings:
        digest.update(setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # make compares dates, so the file is written only when the hash differs.
    old = None
    if os.path.exists(target):
        with open(target) as stream:
            old = stream.read()
    if old != text:
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        with open(target + ".tmp", "w") as stream:
            stream.write(text)
        os.replace(target + ".tmp", target)
        print(f"inputs changed: {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
