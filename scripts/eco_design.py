#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py
# Design description of the patched source copy
# ------------------------------------------------------------------
"""Writes the design.json of the patched copy with its paths taken from
the project's root, and the bench pointed at the copy's cases."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy, from the project's root")
    args = parser.parse_args()

    source = Path(args.source)
    design = json.loads((source / "design.json").read_text())

    def moved(path):
        if not (source / path).exists():
            sys.exit(f"eco_design: {source / path} does not exist")
        return str(source / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = source / "tests" / "cases"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
