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
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = relocate(design["files"], args.copy)
    design["bench"]["files"] = relocate(design["bench"]["files"], args.copy)
    design["model"] = relocate([design["model"]], args.copy)[0]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
