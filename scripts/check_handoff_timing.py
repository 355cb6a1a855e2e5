#!/usr/bin/env python3
# ============================================================================
# check_handoff_timing.py: parent session against the layout session
# ============================================================================

"""Compare a bare timing session on the hand-off views with the layout session."""

import argparse
import sys


def read_figures(path):
    figures = {}
    texts = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "check_setup/text":
                texts.append(fields[1])
            elif len(fields) >= 2:
                figures[fields[0]] = fields[1:]
    return figures, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="timing.tsv of the layout session")
    parser.add_argument("parent", help="timing.tsv of the parent session")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()

    layout, _ = read_figures(arguments.layout)
    parent, setup_text = read_figures(arguments.parent)
    failures = 0

    lines = parent.get("check_setup/lines")
    if lines is None:
        print("FAIL  check_setup: no count in the parent session's figures")
        failures += 1
    elif int(lines[0]) != 0:
        print(f"FAIL  unconstrained: check_setup printed {lines[0]} lines")
        for text in setup_text[:10]:
            print(f"      {text}")
        failures += 1
    else:
        print("pass  check_setup: nothing unconstrained")

    slacks = sorted(name for name in layout if name.startswith("slack/"))
    if not slacks:
        print("FAIL  layout: no slack figures")
        failures += 1
    for name in slacks:
        layout_slack = float(layout[name][0])
        if name not in parent:
            print(f"FAIL  {name}: missing in the parent session (layout {layout_slack:.3f} ps)")
            failures += 1
            continue
        parent_slack = float(parent[name][0])
        difference = parent_slack - layout_slack
        # Plain output delays drop the reconvergence credit that the layout
        # session takes between the launching and the reference register, so
        # an output may read lower but not higher
        output = name.endswith("/out")
        within = difference <= arguments.tolerance if output else abs(difference) <= arguments.tolerance
        verdict = "pass" if within else "FAIL"
        failures += not within
        print(f"{verdict}  {name:24s} layout {layout_slack:9.3f}  parent {parent_slack:9.3f}  "
              f"difference {difference:+8.3f} ps  {parent[name][1] if len(parent[name]) > 1 else ''}")

    print(f"{len(slacks) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
