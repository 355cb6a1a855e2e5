#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py: flow hold slack against sign-off's, by endpoint
# ============================================================================

import argparse
import csv
import sys
from collections import defaultdict


def read_signoff(paths):
    """Worst fast-corner hold slack of each endpoint over the modes, in ps."""
    slack = {}
    for path in paths:
        rows = 0
        with open(path) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                rows += 1
                endpoint = fields[5]
                value = 1000.0 * float(fields[4])
                slack[endpoint] = min(value, slack.get(endpoint, value))
        if rows == 0:
            sys.exit(f"hold_correlation: no hold slack in {path}")
    return slack


def read_flow(path):
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows or "slack" not in rows[0]:
        sys.exit(f"hold_correlation: no endpoints in {path}")
    return {row["endpoint"]: (row["class"], float(row["slack"])) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", required=True, metavar="NAME=TSV[@LOW,HIGH]",
                        help="a stage's estimates, and the band of estimates that its repair sets")
    parser.add_argument("--window", type=float, default=30.0,
                        help="endpoints whose sign-off slack is below this, in ps")
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    print(f"{'estimate':14s} {'class':22s} {'endpoints':>9s} {'mean':>7s} {'worst':>7s} {'missing':>7s}")
    for item in args.flow:
        name, path = item.split("=", 1)
        band = None
        if "@" in path:
            path, limits = path.split("@", 1)
            band = tuple(float(limit) for limit in limits.split(","))
            if len(band) != 2 or band[0] > band[1]:
                sys.exit(f"hold_correlation: {item}: the band of ends set must be LOW,HIGH")
        flow = read_flow(path)
        differences = defaultdict(list)
        missing = 0
        for endpoint, value in signoff.items():
            if value >= args.window:
                continue
            if endpoint not in flow:
                missing += 1
                continue
            kind, estimate = flow[endpoint]
            differences[kind].append(estimate - value)
            differences["all"].append(estimate - value)
            # Ends that a repair to the stage's margin sets: its estimate
            # lies in the band just above the margin
            if band and band[0] <= estimate <= band[1]:
                differences["ends set"].append(estimate - value)
        if not differences["all"]:
            sys.exit(f"hold_correlation: no common endpoints for {name}")
        if band and not differences["ends set"]:
            sys.exit(f"hold_correlation: no end of {name} lies in its band {band[0]:g} to {band[1]:g} ps")
        for kind in sorted(differences, key=lambda k: (k in ("all", "ends set"), k)):
            values = differences[kind]
            print(f"{name:14s} {kind:22s} {len(values):9d} {sum(values) / len(values):+7.1f} {max(values):+7.1f}"
                  f" {missing if kind == 'all' else '':>7}")


if __name__ == "__main__":
    main()
