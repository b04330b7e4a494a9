#!/usr/bin/env python3
"""Switching activity of the placed netlists over the bench's idle and workload windows, as SAIF."""

import argparse
import json
import os
import re
import subprocess
import sys


class CheckError(Exception):
    pass


def order_sources(paths):
    """Packages first, since Verilator wants them before their users."""
    packages = []
    others = []
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")
        with open(path, errors="replace") as source:
            if re.search(r"^\s*package\s+\w+\s*;", source.read(), re.M):
                packages.append(path)
            else:
                others.append(path)
    return packages + others


def build(args, bench):
    obj = os.path.join(args.work, "obj")
    os.makedirs(obj, exist_ok=True)
    sources = order_sources([args.cells] + args.models + args.netlists + bench["files"])
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--top-module", bench["top"], "--prefix", "Vbench", "--Mdir", obj, "-o", "sim",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
               "-j", str(args.threads), "--build-jobs", str(args.threads)] + sources + [args.main]
    log_path = os.path.join(args.work, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"verilator build failed, see {log_path}")
    return os.path.join(obj, "sim")


def run(args, binary, name, plusargs):
    """One bench run; its FIGURE lines, after a BENCH PASS."""
    log_path = os.path.join(args.work, f"{name}.log")
    command = [binary] + plusargs + ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                cwd=args.work)
    with open(log_path) as log:
        lines = log.read().splitlines()
    if result.returncode != 0:
        raise CheckError(f"run {name} exited with {result.returncode}, see {log_path}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"run {name} did not pass, see {log_path}")
    figures = {}
    saif_times = []
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?[0-9.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"SAIF (open|close) (\d+)$", line)
        if match:
            saif_times.append((match.group(1), int(match.group(2))))
        if line.startswith("SAIF ended early"):
            raise CheckError(f"run {name} ended inside its window, see {log_path}")
    return figures, saif_times, log_path


NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def window_saif(raw_path, start_path, out_path, opened, closed):
    """SAIF of the window alone.

    Verilator's SAIF counts from time zero, takes every bit as low until the file opens, and counts a
    rising edge for each bit that is high when it opens. The start file holds exactly those edges, so the
    two files are read side by side: T1 stays, T0 and DURATION count from the opening, and TC loses the
    start file's count.
    """
    duration = closed - opened
    nets = 0
    with open(raw_path) as raw, open(start_path) as start, open(out_path, "w") as out:
        for number, (line, start_line) in enumerate(zip(raw, start), 1):
            if line.startswith("(DURATION "):
                if line.strip() != f"(DURATION {closed})":
                    raise CheckError(f"{raw_path}:{number}: duration other than the closing time {closed}")
                out.write(f"(DURATION {duration})\n")
                continue
            match = NET.match(line.rstrip("\n"))
            if not match:
                if line != start_line:
                    raise CheckError(f"{raw_path}:{number}: differs from {start_path}")
                out.write(line)
                continue
            start_match = NET.match(start_line.rstrip("\n"))
            if not start_match or start_match.group(2) != match.group(2):
                raise CheckError(f"{raw_path}:{number}: no matching net in {start_path}")
            high = int(match.group(4))
            toggles = int(match.group(5)) - int(start_match.group(5))
            if high > duration or toggles < 0:
                raise CheckError(f"{raw_path}:{number}: activity outside the window")
            out.write(f"{match.group(1)}{match.group(2)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) "
                      f"(TB 0) (TC {toggles}))\n")
            nets += 1
        if raw.readline() or start.readline():
            raise CheckError(f"{raw_path} and {start_path} differ in length")
    if nets == 0:
        raise CheckError(f"{raw_path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True, help="design.json with the bench")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--main", required=True)
    parser.add_argument("--window", action="append", required=True,
                        help="NAME:PLUSARGS:START_FIGURE:END_FIGURE")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        if not bench or not period:
            raise CheckError(f"{args.design}: no bench or no period for its first clock")
        binary = build(args, bench)

        for window in args.window:
            parts = window.split(":")
            if len(parts) != 4:
                raise CheckError(f"window {window}: expected NAME:PLUSARGS:START_FIGURE:END_FIGURE")
            name, plusargs, start_figure, end_figure = parts
            base = plusargs.split() + [f"+period_ns={period}"]

            # Window times from a run without tracing, then the same run traced
            figures, _, log_path = run(args, binary, f"{name}_times", base)
            if start_figure not in figures or end_figure not in figures:
                raise CheckError(f"{log_path}: no FIGURE {start_figure} or {end_figure}")
            start_ps = round(figures[start_figure] * 1000)
            end_ps = round(figures[end_figure] * 1000)
            if end_ps <= start_ps:
                raise CheckError(f"{log_path}: empty window {start_ps} to {end_ps} ps")

            raw = os.path.join(args.work, f"{name}_raw.saif")
            start = os.path.join(args.work, f"{name}_start.saif")
            traced, times, log_path = run(args, binary, name, base + [f"+saif_from={start_ps}",
                                                                   f"+saif_to={end_ps}", f"+saif_file={raw}"])
            if traced != figures:
                raise CheckError(f"{log_path}: the traced run printed other figures than the first")
            if [kind for kind, _ in times] != ["open", "close"]:
                raise CheckError(f"{log_path}: the SAIF window did not open and close once")
            opened, closed = times[0][1], times[1][1]
            _, start_times, log_path = run(args, binary, f"{name}_start",
                                           base + [f"+saif_from={start_ps}", f"+saif_to={start_ps}",
                                                   f"+saif_file={start}"])
            if start_times != [("open", opened), ("close", opened)]:
                raise CheckError(f"{log_path}: the start file did not open at {opened} ps")

            out = os.path.join(args.work, f"{name}.saif")
            nets = window_saif(raw, start, out, opened, closed)
            os.remove(raw)
            os.remove(start)
            print(f"power activity {name}: {nets} nets from {opened / 1000:.1f} to {closed / 1000:.1f} ns "
                  f"({figures[start_figure]:.1f} to {figures[end_figure]:.1f} ns in the bench)")
    except (CheckError, subprocess.TimeoutExpired, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"POWER FAIL activity: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
