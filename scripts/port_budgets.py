#!/usr/bin/env python3
# ============================================================================
# port_budgets.py: time left inside the block by interface
# ============================================================================

"""Print the time left inside the block for each interface and corner."""

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            figures[fields[0]] = fields[1:]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="timing.tsv of each corner's layout session")
    arguments = parser.parse_args()

    corners = [read_figures(path) for path in arguments.figures]
    names = [figures["corner"][0] for figures in corners]
    first = corners[0]
    keys = sorted({tuple(name.split("/")[1:3]) for name in first if name.startswith("external/")})

    for figures in corners:
        print(f"{figures['corner'][0]}: period {float(figures['period'][0]):g} ps, setup uncertainty "
              f"{float(figures['uncertainty/setup'][0]):g} ps, mean clock arrival "
              f"{float(figures['arrival/mean'][0]):.1f} ps, reference {figures['arrival/late'][1]} "
              f"{float(figures['arrival/early'][0]):.1f} to {float(figures['arrival/late'][0]):.1f} ps")

    header = f"{'ports':8s} {'dir':4s} {'external':>8s} {'inside':>7s}"
    for name in names:
        header += f"  {name + ' used':>8s} {name + ' slack':>9s} {name + ' hold':>8s}"
    print(header)
    for interface, direction in keys:
        # Used is the time inside less the slack: setup time and the port
        # register's clock offset from the reference included
        external = float(first[f"external/{interface}/{direction}/max"][0])
        inside = float(first["period"][0]) - float(first["uncertainty/setup"][0]) - external
        row = f"{interface + '_*':8s} {direction:4s} {external:8.0f} {inside:7.0f}"
        for figures in corners:
            setup = figures.get(f"slack/setup/{interface}/{direction}")
            hold = figures.get(f"slack/hold/{interface}/{direction}")
            if setup is None or hold is None:
                row += f"  {'-':>8s} {'-':>9s} {'-':>8s}"
                continue
            slack = float(setup[0])
            row += f"  {inside - slack:8.1f} {slack:+9.1f} {float(hold[0]):+8.1f}"
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
