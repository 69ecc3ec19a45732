#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of the listed inputs changes."""
import hashlib
import sys
from pathlib import Path


def digest(paths):
    total = hashlib.sha256()
    for name in paths:
        path = Path(name)
        total.update(name.encode() + b"\0")
        if path.is_file():
            total.update(path.read_bytes())
        else:
            total.update(b"missing")
    return total.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [INPUT ...]")
    stamp = Path(sys.argv[1])
    inputs = sorted(set(sys.argv[2:]))
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        sys.exit(f"stamp.py: missing input {' '.join(missing)}")
    value = digest(inputs) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
