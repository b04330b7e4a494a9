#!/usr/bin/env python3
"""Print the RTL files that a top module needs, in dependency order, from one module per file."""

import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.M | re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"module", "if", "for", "case", "assign", "always", "always_ff", "always_comb", "function", "task",
            "begin", "end", "else", "return", "wire", "logic", "reg", "input", "output", "inout", "generate"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_files.py TOP RTL_DIR")
    top, folder = sys.argv[1], pathlib.Path(sys.argv[2])
    defined = {}
    uses = {}
    for path in sorted(folder.glob("*.sv")):
        text = COMMENT.sub("", path.read_text())
        for name in MODULE.findall(text):
            defined[name] = path
            uses[name] = {m for m, _ in INSTANCE.findall(text) if m not in KEYWORDS}
    if top not in defined:
        sys.exit(f"rtl_files.py: no module {top} in {folder}")
    order = []

    def visit(name):
        if name not in defined or defined[name] in order:
            return
        order.append(defined[name])
        for child in sorted(uses[name]):
            visit(child)

    visit(top)
    print(" ".join(str(path) for path in reversed(order)))


if __name__ == "__main__":
    main()
