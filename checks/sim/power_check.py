#!/usr/bin/env python3
"""Idle against full-load standard-cell power, summed over the slice's own cells and its four partitions."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ANNOTATED_MIN = 0.95
PARTITIONS = 4


class CheckError(Exception):
    pass


def session(args, name, level, odb, sdc, saif, scope):
    """One OpenROAD power session; standard-cell power in W and the share of pins with activity."""
    out = os.path.join(args.work, name)
    for suffix in (".json", ".annotation"):
        if os.path.exists(out + suffix):
            os.remove(out + suffix)
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_ODB=odb, CHECK_SDC=sdc, CHECK_SAIF=saif,
                       CHECK_SCOPE=scope, CHECK_OUT=out, BANK_VIEWS=args.bank_views)
    log_path = out + ".log"
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", args.script],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"{name}: openroad exited with {result.returncode}, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if re.search(r"^\[ERROR", text, re.M):
        raise CheckError(f"{name}: errors in {log_path}")
    match = re.search(r"^Annotated (\d+) pin activities\.$", text, re.M)
    if not match or int(match.group(1)) == 0:
        raise CheckError(f"{name}: the SAIF annotated no pins, see {log_path}")

    counts = {}
    with open(out + ".annotation") as annotation:
        for line in annotation:
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                raise CheckError(f"{name}: unparsed annotation line: {line.strip()}")
            counts[words[0]] = int(words[1])
    total_pins = sum(counts.values())
    if "saif" not in counts or total_pins == 0:
        raise CheckError(f"{name}: no SAIF annotation in {out}.annotation")
    share = counts["saif"] / total_pins

    with open(out + ".json") as report:
        groups = json.load(report)
    for group in ("Total", "Macro", "Pad"):
        if group not in groups or "total" not in groups[group]:
            raise CheckError(f"{name}: no {group} power in {out}.json")
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return {"name": name, "cells_w": cells, "macro_w": groups["Macro"]["total"], "annotated": share}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--idle", required=True, help="SAIF of the idle window")
    parser.add_argument("--load", required=True, help="SAIF of the workload window")
    parser.add_argument("--bank-odb", required=True)
    parser.add_argument("--bank-sdc", required=True)
    parser.add_argument("--slice-odb")
    parser.add_argument("--slice-sdc")
    parser.add_argument("--bank-views", default="build/bank/views")
    parser.add_argument("--scope", default="TOP/pbuf_tb/dut")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    level = "pbuf_slice" if args.slice_odb else "pbuf_bank partitions"

    try:
        for path in [args.idle, args.load, args.bank_odb, args.bank_sdc, args.script] + \
                ([args.slice_odb, args.slice_sdc] if args.slice_odb else []):
            if not path or not os.path.exists(path):
                raise CheckError(f"missing {path}")
        if os.path.realpath(args.idle) == os.path.realpath(args.load):
            raise CheckError("the idle and workload activity are one file")

        # The slice's own cells, then each partition copy with its own activity
        jobs = []
        for window, saif in (("idle", args.idle), ("load", args.load)):
            if args.slice_odb:
                jobs.append((window, (args, f"{window}_slice", "pbuf_slice", args.slice_odb, args.slice_sdc, saif,
                                      args.scope)))
            for partition in range(PARTITIONS):
                jobs.append((window, (args, f"{window}_bank_{partition}", "pbuf_bank", args.bank_odb,
                                      args.bank_sdc, saif, f"{args.scope}/u_bank_{partition}")))
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            futures = [(window, pool.submit(session, *job)) for window, job in jobs]
            results = [(window, future.result()) for window, future in futures]
    except (CheckError, subprocess.TimeoutExpired, OSError, json.JSONDecodeError) as error:
        print(f"POWER FAIL {level}: {error}")
        sys.exit(1)

    failures = 0
    totals = {"idle": 0.0, "load": 0.0}
    for window, result in results:
        good = result["annotated"] >= ANNOTATED_MIN
        print(f"{'PASS' if good else 'FAIL'} {result['name']}: standard cells {result['cells_w'] * 1e3:.4f} mW, "
              f"macros {result['macro_w'] * 1e3:.4f} mW (not counted), "
              f"{result['annotated'] * 100:.1f}% of pins with activity")
        failures += not good
        totals[window] += result["cells_w"]

    if totals["load"] <= 0:
        print(f"POWER FAIL {level}: no full-load power")
        sys.exit(1)
    ratio = 100.0 * totals["idle"] / totals["load"]
    good = ratio <= args.limit_pct and failures == 0
    print(f"POWER {'PASS' if good else 'FAIL'} {level}: idle {totals['idle'] * 1e3:.3f} mW, full load "
          f"{totals['load'] * 1e3:.3f} mW of standard-cell power, idle {ratio:.1f}% of full load "
          f"(limit {args.limit_pct:g}%)")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
