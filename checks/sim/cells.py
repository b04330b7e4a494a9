#!/usr/bin/env python3
"""Simulation models of the ASAP7 standard cells at the typical corner, from their Liberty functions."""

import argparse
import os
import re
import subprocess
import sys

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = [
    ("AO", "211120"),
    ("OA", "211120"),
    ("SIMPLE", "211120"),
    ("INVBUF", "220122"),
    ("SEQ", "220123"),
]

# The clock gates' Liberty has a statetable that Yosys does not turn into logic. The enable is caught by a
# latch that is open while the clock is low, and the test enable forces it on.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_files(lib_dir):
    files = []
    for vt in VT_TAGS.values():
        for group, date in GROUPS:
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            path = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}{suffix}")
            if not os.path.exists(path):
                sys.exit(f"cells: missing {path}")
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = liberty_files(lib_dir)
    functions = args.output + ".liberty.v"
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in files])
    script += f"; write_verilog -noattr {functions}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cells: yosys failed\n{result.stdout}{result.stderr}")

    clock_gates = set()
    for path in files:
        if "_SEQ_" in path:
            with open(path) as liberty:
                clock_gates.update(re.findall(r"cell \((ICG\w+)\)", liberty.read()))
    if not clock_gates:
        sys.exit("cells: no clock gate cells found")

    with open(functions) as source, open(args.output, "w") as target:
        text = source.read()
        for name in clock_gates:
            if re.search(rf"^module {name}\(", text, re.M):
                sys.exit(f"cells: {name} already has a Liberty model")
        target.write(text)
        for name in sorted(clock_gates):
            target.write(ICG_MODEL.format(name=name))
    os.remove(functions)
    print(f"cells: {len(re.findall(r'^module ', text, re.M)) + len(clock_gates)} models in {args.output}")


if __name__ == "__main__":
    main()
