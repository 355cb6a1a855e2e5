#!/usr/bin/env python3
# ============================================================================
# patched_design.py: design description of a patched copy
# ============================================================================

import argparse
import json
import sys


def relocate(paths, copy):
    return [f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("plusargs", nargs="*", help="files of bench cases to add, one plusarg a line")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = relocate(design["files"], args.copy)
    design["bench"]["files"] = relocate(design["bench"]["files"], args.copy)
    design["model"] = relocate([design["model"]], args.copy)[0]

    # Bench cases that an ECO adds run beside the frozen ones
    runs = design["bench"]["plusargs"]
    for name in args.plusargs:
        with open(name) as handle:
            for line in handle:
                case = line.strip()
                if not case:
                    continue
                if not case.startswith("+test="):
                    sys.exit(f"patched_design: {name}: not a bench case: {case}")
                if case in runs:
                    sys.exit(f"patched_design: {name}: {case} is already run")
                runs.append(case)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
