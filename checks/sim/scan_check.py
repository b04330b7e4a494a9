#!/usr/bin/env python3
"""Scan shift through every chain of a placed netlist, and at the slice a capture with the PLL held in reset."""

import argparse
import os
import re
import subprocess
import sys

SHIFT_MARGIN = 256
MATCH_MIN = 64
SYNC_RESET = re.compile(r"\$_SDFF(C?E)?_P[NP][01][NP]?_$")


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain listing of netlist.tcl: stages of each chain in shift order, with their parities."""
    if not os.path.exists(path):
        raise CheckError(f"missing {path}")
    chains = {}
    problems = []
    counts = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if re.match(r"chain \d+ stages \d+ inverted [01] end \S+$", line.strip()):
                chains[int(words[1])] = {"stages": [], "count": int(words[3]), "parity": int(words[5]),
                                         "end": words[7]}
            elif re.match(r"chain \d+ broken ", line):
                problems.append(line.strip())
            elif re.match(r"flop \d+ \d+ [01] \S+$", line.strip()):
                chains[int(words[1])]["stages"].append(("flop", int(words[3]), words[4]))
            elif re.match(r"block \d+ \d+ [01] \S+ \d+$", line.strip()):
                chains[int(words[1])]["stages"].append(("block", int(words[3]), words[4], int(words[5])))
            elif re.match(r"unchained \S+$", line.strip()):
                problems.append(f"scan flop {words[1]} is on no chain")
            elif re.match(r"flops \d+ chained \d+$", line.strip()):
                counts = (int(words[1]), int(words[3]))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if counts is None:
        raise CheckError(f"{path}: no flop count")
    for chain, entry in chains.items():
        if len(entry["stages"]) != entry["count"]:
            raise CheckError(f"{path}: chain {chain} lists {len(entry['stages'])} of {entry['count']} stages")
    return chains, problems, counts


def expected_chains(chains, block_chains):
    """Length and end-to-end parity of each chain, with a block's own chain counted in."""
    expected = {}
    for chain, entry in chains.items():
        length = 0
        parity = entry["parity"]
        blocks = []
        for stage in entry["stages"]:
            if stage[0] == "flop":
                length += 1
            else:
                _, _, instance, index = stage
                if block_chains is None or index not in block_chains:
                    raise CheckError(f"chain {chain} enters {instance} chain {index}, which has no listing")
                length += len(block_chains[index]["stages"])
                parity ^= block_chains[index]["parity"]
                blocks.append((instance, index))
        expected[chain] = {"length": length, "parity": parity, "blocks": blocks}
    return expected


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


def build(args, top, sources):
    obj = os.path.join(args.work, "obj")
    os.makedirs(obj, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--top-module", top, "--Mdir", obj, "-o", "sim",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
               "-j", str(args.threads), "--build-jobs", str(args.threads)] + sources
    log_path = os.path.join(args.work, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"verilator build failed, see {log_path}")
    return os.path.join(obj, "sim")


def run(args, binary, plusargs):
    command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+seed={args.seed}"] + plusargs
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                cwd=args.work)
    with open(log_path) as log:
        lines = log.read().splitlines()
    if result.returncode != 0:
        raise CheckError(f"simulation exited with {result.returncode}, see {log_path}")
    return lines, log_path


def parse_streams(lines, log_path):
    streams = {}
    done = None
    for line in lines:
        match = re.match(r"(SHIFT|UNLOAD \w+) (in|out) (\d+) ([01x]+)$", line)
        if match:
            streams[(match.group(1), match.group(2), int(match.group(3)))] = match.group(4)
        elif line.startswith("SCAN DONE"):
            done = line
        elif line.startswith("- ") or line.strip() == "":
            continue
        else:
            raise CheckError(f"{log_path}: unparsed line: {line}")
    if done is None:
        raise CheckError(f"{log_path}: the simulation did not finish")
    return streams, done


def measure_shift(stream_in, stream_out):
    """First delay and polarity at which scan_out repeats scan_in to the end of the run."""
    size = len(stream_in)
    for delay in range(1, size - MATCH_MIN + 1):
        for polarity in (0, 1):
            good = True
            for t in range(delay, size):
                bit = stream_out[t]
                if bit == "x" or (int(bit) ^ polarity) != int(stream_in[t - delay]):
                    good = False
                    break
            if good:
                return delay, polarity
    return None, None


def judge_shift(expected, streams):
    failures = 0
    for chain in sorted(expected):
        want = expected[chain]
        key_in = ("SHIFT", "in", chain)
        key_out = ("SHIFT", "out", chain)
        if key_in not in streams or key_out not in streams:
            print(f"FAIL chain {chain}: no shift streams")
            failures += 1
            continue
        delay, polarity = measure_shift(streams[key_in], streams[key_out])
        polarity_text = {0: "true", 1: "inverted"}
        if delay is None:
            print(f"FAIL chain {chain}: {want['length']} flops, scan_out never repeats scan_in")
            failures += 1
            continue
        good = delay == want["length"] and polarity == want["parity"]
        print(f"{'PASS' if good else 'FAIL'} chain {chain}: {want['length']} flops "
              f"({polarity_text[want['parity']]}), measured {delay} ({polarity_text[polarity]})")
        failures += not good
    return failures


def captured_values(chain_entry, stream_out):
    """Value held by each flop of a chain after the capture edge, from the unload stream."""
    stages = chain_entry["stages"]
    length = len(stages)
    values = {}
    for position, stage in enumerate(stages):
        _, in_parity, name = stage
        sample = stream_out[length - 1 - position]
        if sample == "x":
            values[name] = None
        else:
            values[name] = int(sample) ^ chain_entry["parity"] ^ in_parity
    return values


def judge_capture(chains, streams, top_chains):
    """Top flops after a capture edge with the PLL held in reset: with rst_n high, the units with
    synchronous-reset registers must capture other values than with rst_n low from the same loaded state."""
    captures = {}
    for label in ("logic_0", "reset_0", "logic_1", "reset_1"):
        captures[label] = {}
        for chain in top_chains:
            key = (f"UNLOAD {label}", "out", chain)
            if key not in streams:
                raise CheckError(f"no unload stream {label} of chain {chain}")
            if any(stage[0] != "flop" for stage in chains[chain]["stages"]):
                raise CheckError(f"top chain {chain} runs through a block")
            captures[label].update(captured_values(chains[chain], streams[key]))

    units = {}
    for name in captures["reset_0"]:
        unit = name.split(".")[0] if "." in name else "top"
        entry = units.setdefault(unit, {"flops": 0, "reset_registers": 0, "differ": 0, "unknown": 0})
        entry["flops"] += 1
        entry["reset_registers"] += bool(SYNC_RESET.search(name))
        values = [captures[label][name] for label in captures]
        if None in values:
            entry["unknown"] += 1
        elif values[0] != values[1] or values[2] != values[3]:
            entry["differ"] += 1

    failures = 0
    judged = 0
    for unit in sorted(units):
        entry = units[unit]
        if entry["reset_registers"] == 0:
            print(f"note: capture, {unit}: {entry['flops']} flops without a synchronous reset, not judged")
            continue
        judged += 1
        good = entry["differ"] > 0 and entry["unknown"] == 0
        print(f"{'PASS' if good else 'FAIL'} capture with the PLL in reset, {unit}: {entry['differ']} of "
              f"{entry['flops']} flops ({entry['reset_registers']} with a synchronous reset) captured other "
              f"values with rst_n high than with rst_n low"
              + (f", {entry['unknown']} unknown" if entry["unknown"] else ""))
        failures += not good
    if judged == 0:
        print("FAIL capture: no unit with synchronous-reset registers on the top chains")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["bank", "slice"], required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--bank-chains")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    design = "pbuf_bank" if args.level == "bank" else "pbuf_slice"
    try:
        chains, problems, counts = read_chains(args.chains)
        block_chains = None
        netlists = [args.netlist]
        if args.level == "slice":
            if not args.bank_chains or not args.bank_netlist:
                raise CheckError("the slice needs the partition's netlist and chain listing")
            block_chains, block_problems, _ = read_chains(args.bank_chains)
            problems += [f"partition: {text}" for text in block_problems]
            netlists.append(args.bank_netlist)
        expected = expected_chains(chains, block_chains)

        failures = 0
        for text in problems:
            print(f"FAIL {text}")
            failures += 1
        scan_flops, chained = counts
        print(f"{'PASS' if scan_flops == chained else 'FAIL'} {design} netlist: {chained} of {scan_flops} "
              f"scan flops on {len(chains)} traced chains")
        failures += scan_flops != chained

        # Slice chains 8 to 15 run through u_bank_0, 16 to 23 through u_bank_1 and so on, each through the
        # partition chain of its index modulo 8
        if args.level == "slice":
            for chain in sorted(expected):
                blocks = expected[chain]["blocks"]
                want = [] if chain < 8 else [(f"u_bank_{chain // 8 - 1}", chain % 8)]
                if blocks != want:
                    print(f"FAIL chain {chain}: runs through {blocks or 'no partition'}, expected {want or 'none'}")
                    failures += 1

        sources = order_sources([args.cells] + args.models + netlists + [args.bench])
        binary = build(args, os.path.splitext(os.path.basename(args.bench))[0], sources)
        longest = max((entry["length"] for entry in expected.values()), default=0)
        if longest == 0:
            raise CheckError("no complete chain to simulate")
        plusargs = [f"+cycles={longest + SHIFT_MARGIN}", f"+load={longest + 8}"]
        lines, log_path = run(args, binary, plusargs)
        streams, done = parse_streams(lines, log_path)

        failures += judge_shift(expected, streams)
        if args.level == "slice":
            if "pll_locked=0" not in done:
                print(f"FAIL capture: the PLL lock was not low ({done})")
                failures += 1
            failures += judge_capture(chains, streams, [chain for chain in sorted(chains) if chain < 8])
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL {design}: {error}")
        sys.exit(1)

    if failures:
        print(f"SCAN FAIL {design}: {failures} failed items")
        sys.exit(1)
    print(f"SCAN PASS {design}: {len(expected)} chains")


if __name__ == "__main__":
    main()
