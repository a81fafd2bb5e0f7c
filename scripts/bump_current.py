#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_current.py
# Current of each bump from the static drop analysis
# ------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
RAILS = ["VDD", "VSS"]
TOTAL_MATCH = 0.01


class InputError(Exception):
    pass


# ==================================================================
# Bump grid and feed points
# ==================================================================

def read_grid(config_path):
    text = Path(config_path).read_text()
    values = {}
    for name in ["bump_pitch", "bump_offset", "top_supply_layer"]:
        match = re.search(rf"^set {name}\s+(\S+)\s*$", text, re.M)
        if not match:
            raise InputError(f"{config_path} sets no {name}")
        values[name] = match.group(1)
    layer = values["top_supply_layer"]
    match = re.search(rf"^set pdn_straps .*?^\s*{layer} \{{([\d.]+) ", text, re.M | re.S)
    if not match:
        raise InputError(f"{config_path} gives no strap width on {layer}")
    return float(values["bump_pitch"]), float(values["bump_offset"]), layer, float(match.group(1))


def grid_point(value, pitch, offset):
    return offset + pitch * round((value - offset) / pitch)


# The sign-off drop check feeds each point through a square of strap
# width, so the same square is used here to find the feed nodes.
def read_feeds(power_path, pitch, offset, layer, width):
    with open(power_path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    feeds = {}
    owner = {}
    for rail in RAILS:
        if not sources.get(rail):
            raise InputError(f"{power_path} has no power.sources.{rail}")
        for point in sources[rail]:
            if len(point) != 3 or point[0] != layer:
                raise InputError(f"{power_path}: feed point {point} of {rail} is not on {layer}")
            x, y = float(point[1]), float(point[2])
            bump = (grid_point(x, pitch, offset), grid_point(y, pitch, offset))
            if owner.setdefault(bump, rail) != rail:
                raise InputError(f"{power_path}: bump at x = {bump[0]:g}, y = {bump[1]:g} um "
                                 "is fed on both rails")
            box = (x - width / 2, y - width / 2, x + width / 2, y + width / 2)
            feeds.setdefault(rail, {}).setdefault(bump, []).append(box)
    return feeds


# ==================================================================
# Currents
# ==================================================================

def feed_box(boxes, pitch, offset, x, y):
    bump = (grid_point(x, pitch, offset), grid_point(y, pitch, offset))
    for index, (x0, y0, x1, y1) in enumerate(boxes.get(bump, [])):
        if x0 <= x <= x1 and y0 <= y <= y1:
            return bump, index
    return None


# A resistor counts for a feed box when one of its nodes lies on the top
# layer inside the box and the other does not. This takes in the vias
# down to M8 as well as the strap segments, because the nodes under a
# feed point are tied to the source and much of the current leaves them
# through the vias.
def bump_currents(path, boxes, pitch, offset, layer):
    currents = {bump: 0.0 for bump in boxes}
    crossings = {bump: 0 for bump in boxes}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise InputError(f"{path}: line 1 is not the current file header")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if not line.endswith("\n") or len(fields) != 7 or not fields[0] or not fields[3]:
                    raise ValueError
                x0, y0, x1, y1, current = (float(fields[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise InputError(f"{path}: line {number} is not a resistor: {line.strip()!r}")
            ends = [None, None]
            if fields[0] == layer:
                ends[0] = feed_box(boxes, pitch, offset, x0, y0)
            if fields[3] == layer:
                ends[1] = feed_box(boxes, pitch, offset, x1, y1)
            if ends[0] == ends[1]:
                continue
            for end in ends:
                if end is not None:
                    currents[end[0]] += current
                    crossings[end[0]] += 1
    for bump, count in crossings.items():
        if count == 0:
            raise InputError(f"{path}: no resistor crosses the feed points of the bump "
                             f"at x = {bump[0]:g}, y = {bump[1]:g} um")
    return currents


# ==================================================================
# Tables
# ==================================================================

def bump_map(currents, pitch):
    columns = sorted({x for rail in currents.values() for x, _ in rail})
    rows = sorted({y for rail in currents.values() for _, y in rail}, reverse=True)
    columns = [columns[0] + pitch * step for step in range(round((columns[-1] - columns[0]) / pitch) + 1)]
    rows = [rows[0] - pitch * step for step in range(round((rows[0] - rows[-1]) / pitch) + 1)]
    widths = [10] + [13] * len(columns)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [rule, line(["y (um)"] + [f"x = {x:g}" for x in columns]), rule]
    for y in rows:
        cells = [f"{y:g}"]
        for x in columns:
            # Grid points without a bump lie in the notch
            cell = "notch"
            for rail in RAILS:
                if (x, y) in currents[rail]:
                    cell = f"{rail} {currents[rail][(x, y)] * 1e3:.1f}"
            cells.append(cell)
        lines.append(line(cells))
    lines.append(rule)
    return "\n".join(lines)


def rail_table(currents):
    rule = "====  =====  ==========="
    lines = [rule, "Rail  Bumps  Total (mA)", rule]
    for rail in RAILS:
        lines.append(f"{rail:<4}  {len(currents[rail]):<5}  {sum(currents[rail].values()) * 1e3:.2f}")
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Current of each bump from the static drop analysis")
    parser.add_argument("ir_dir", nargs="?", default="build/signoff/tenaya_dls/ir",
                        help="ir/ folder of a sign-off run")
    parser.add_argument("--power", default="signoff/tenaya_dls.power.toml",
                        help="sign-off power configuration with the feed points")
    parser.add_argument("--config", default="flow/config.tcl",
                        help="flow settings with the bump grid and strap widths")
    arguments = parser.parse_args()

    try:
        pitch, offset, layer, width = read_grid(arguments.config)
        feeds = read_feeds(arguments.power, pitch, offset, layer, width)
        currents = {}
        for rail in RAILS:
            path = Path(arguments.ir_dir) / f"{rail}.current.csv"
            currents[rail] = bump_currents(path, feeds[rail], pitch, offset, layer)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"bump_current: {error}")

    totals = [sum(currents[rail].values()) for rail in RAILS]
    print(bump_map(currents, pitch))
    print()
    print(rail_table(currents))
    if max(totals) - min(totals) > TOTAL_MATCH * max(totals):
        sys.exit(f"bump_current: rail totals {totals[0] * 1e3:.2f} and {totals[1] * 1e3:.2f} mA "
                 f"differ by more than {TOTAL_MATCH:.0%}")


if __name__ == "__main__":
    main()
