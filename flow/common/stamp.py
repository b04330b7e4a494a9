#!/usr/bin/env python3
"""Write the content hash of a stage's inputs, touching the file only when the hash changes."""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... [KEY=VALUE...]")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = pathlib.Path(item)
        if path.is_file():
            digest.update(item.encode() + b"\0" + path.read_bytes() + b"\0")
        elif "=" in item:
            digest.update(item.encode() + b"\0")
        else:
            sys.exit(f"stamp.py: input {item} does not exist")
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
