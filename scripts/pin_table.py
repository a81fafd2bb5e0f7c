#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py
# Pin order tables by edge from the pin file
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Edges in the order of the pin file, each with the sense in which its
# pins are listed
EDGES = {
    "south": ("x", "west to east"),
    "east": ("y", "south to north"),
    "notch_south": ("x", "west to east"),
    "notch_west": ("y", "south to north"),
    "north": ("x", "west to east"),
    "west": ("y", "south to north"),
}
TITLES = {
    "south": "south edge",
    "east": "east edge",
    "notch_south": "south-facing edge of the notch",
    "notch_west": "west-facing edge of the notch",
    "north": "north edge",
    "west": "west edge",
}


def read_pins(path):
    pins = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["port", "edge", "layer", "x_um", "y_um"]:
        sys.exit(f"pin_table: {path} has no pin file header")
    for line in lines[1:]:
        port, edge, layer, x, y = line.split()
        if edge not in EDGES:
            sys.exit(f"pin_table: {port} lies on unknown edge {edge}")
        along = float(x) if EDGES[edge][0] == "x" else float(y)
        pins.append({"port": port, "edge": edge, "layer": layer, "along": along})
    return pins


# ==================================================================
# Grouping
# ==================================================================

# A bus becomes one row when its bits follow one another in index
# order along the edge. Pins of other ports inside its span are named.
def group_edge(pins):
    buses = {}
    rows = []
    for order, pin in enumerate(pins):
        match = BIT.match(pin["port"])
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), order, pin))
        else:
            rows.append({"name": pin["port"], "layer": pin["layer"], "first": pin["along"],
                         "last": pin["along"], "pitch": None, "order": order, "between": []})

    for base, bits in buses.items():
        indices = [index for index, _, _ in bits]
        if indices != sorted(indices) or indices != list(range(indices[0], indices[-1] + 1)):
            sys.exit(f"pin_table: bits of {base} are not in index order along the edge")
        first_order, last_order = bits[0][1], bits[-1][1]
        own = {order for _, order, _ in bits}
        between = []
        for order in range(first_order, last_order + 1):
            if order not in own:
                match = BIT.match(pins[order]["port"])
                other = match.group(1) if match else pins[order]["port"]
                if other not in between:
                    between.append(other)
        layers = {pin["layer"] for _, _, pin in bits}
        if len(layers) != 1:
            sys.exit(f"pin_table: {base} spans layers {sorted(layers)}")
        first, last = bits[0][2]["along"], bits[-1][2]["along"]
        pitch = (last - first) / (len(bits) - 1) if len(bits) > 1 else None
        rows.append({"name": f"{base}[{indices[-1]}:{indices[0]}]", "layer": layers.pop(),
                     "first": first, "last": last, "pitch": pitch,
                     "order": first_order, "between": between})

    return sorted(rows, key=lambda row: row["order"])


# ==================================================================
# Tables
# ==================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin order tables by edge from the pin file")
    parser.add_argument("pin_file", help="pin file that make views writes")
    arguments = parser.parse_args()

    pins = read_pins(arguments.pin_file)
    blocks = []
    for edge, (axis, sense) in EDGES.items():
        edge_pins = [pin for pin in pins if pin["edge"] == edge]
        if not edge_pins:
            continue
        layers = sorted({pin["layer"] for pin in edge_pins})
        rows = []
        for row in group_edge(edge_pins):
            pitch = "" if row["pitch"] is None else f"{row['pitch']:.3f}"
            note = ", ".join(f"alternates with {other}" for other in row["between"])
            last = "" if row["last"] == row["first"] else f"{row['last']:.3f}"
            rows.append([f"``{row['name']}``", row["layer"], f"{row['first']:.3f}", last, pitch, note])
        if not any(row[5] for row in rows):
            rows = [row[:5] for row in rows]
        header = ["Port", "Layer", f"First {axis} (um)", f"Last {axis} (um)", "Pitch (um)", "Note"][:len(rows[0])]
        blocks.append(
            f"The {TITLES[edge]} carries {len(edge_pins)} pins on {' and '.join(layers)}, "
            f"listed {sense}.\n\n{table(header, rows)}")
    print("\n\n".join(blocks))


if __name__ == "__main__":
    main()
