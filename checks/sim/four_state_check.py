#!/usr/bin/env python3
"""Four-state Icarus run of the slice from power-up, on its RTL or with the partition netlist in place."""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bank-netlist", help="replaces the partition's RTL")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    def fail(text):
        print(f"FOUR-STATE FAIL {args.label}: {text}")
        sys.exit(1)

    # The PLL's black box gives way to its model, and the partition's RTL to its netlist
    rtl = [path for path in args.rtl if os.path.basename(path) != "core_pll.sv"]
    if args.bank_netlist:
        rtl = [path for path in rtl if os.path.basename(path) != "pbuf_bank.sv"] + [args.bank_netlist]
    sources = [args.cells] + args.models + rtl + [args.bench]
    packages = []
    for path in sources:
        if not os.path.exists(path):
            fail(f"missing {path}")
        with open(path, errors="replace") as source:
            if re.search(r"^\s*package\s+\w+\s*;", source.read(), re.M):
                packages.append(path)
    sources = packages + [path for path in sources if path not in packages]

    top = os.path.splitext(os.path.basename(args.bench))[0]
    image = os.path.join(args.work, "sim.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", top] + sources, stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        fail(f"iverilog failed, see {compile_log}")

    run_log = os.path.join(args.work, "sim.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        fail(f"vvp timed out after {args.timeout} s")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {run_log}")

    verdict = None
    with open(run_log) as log:
        for line in log.read().splitlines():
            if line in ("FOUR-STATE PASS", "FOUR-STATE FAIL"):
                verdict = line
            elif line.startswith("FOUR-STATE "):
                print(line.replace("FOUR-STATE ", f"four-state {args.label}: ", 1))
            elif re.match(r"\S+: \$finish called at \d+ \(1ps\)$", line) or not line.strip():
                continue
            else:
                fail(f"unparsed line in {run_log}: {line}")
    if verdict is None:
        fail(f"no verdict in {run_log}")
    if verdict != "FOUR-STATE PASS":
        fail("a control output was unknown after reset, or the traffic did not complete")
    print(f"FOUR-STATE PASS {args.label}")


if __name__ == "__main__":
    main()
