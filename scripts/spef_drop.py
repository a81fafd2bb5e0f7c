#!/usr/bin/env python3
# ------------------------------------------------------------------
# spef_drop.py
# SPEF copy without the named nets
# ------------------------------------------------------------------
"""Copies a SPEF file without the parasitics of the named nets, so that
a tool reading it estimates them instead."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="net names, one a line, as the database gives them")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wanted = {plain(name) for name in open(args.nets).read().split()}
    dropped = set()
    found = set()
    in_map = False
    skipping = False
    copied = 0
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                match = re.match(r"\*(\d+) (\S+)", line)
                if match and plain(match.group(2)) in wanted:
                    dropped.add("*" + match.group(1))
                    found.add(plain(match.group(2)))
            if line.startswith("*D_NET "):
                skipping = line.split()[1] in dropped
                copied += not skipping
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False

    missing = sorted(wanted - found)
    if missing:
        sys.exit(f"spef_drop: {len(missing)} nets not in {args.spef}, {missing[:5]}")
    print(f"spef_drop: {len(found)} nets dropped, {copied} kept")


if __name__ == "__main__":
    main()
