#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of the inputs changes, so that make follows content."""
import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if path.startswith("env:"):
            total.update(os.environ.get(path[4:], "").encode())
            continue
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    stamp, inputs = sys.argv[1], sys.argv[2:]
    missing = [path for path in inputs if not path.startswith("env:") and not os.path.exists(path)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")
    value = digest(inputs) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == value:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)


if __name__ == "__main__":
    main()
