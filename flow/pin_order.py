#!/usr/bin/env python3
# ============================================================================
# pin_order.py  Signal pin order along each block edge
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "south", "east", "west")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path} has no PINS section")

    pins = []
    for entry in re.split(r"^\s+- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if layer is None or place is None:
            raise ValueError(f"pin {name} is not placed")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x = int(place.group(1)) + (x0 + x1) // 2
        y = int(place.group(2)) + (y0 + y1) // 2
        pins.append({"name": name, "direction": direction, "layer": layer.group(1), "x": x, "y": y})
    return units, die, pins


def edge_of(pin, die):
    x_min, y_min, x_max, y_max = die
    gaps = {"south": pin["y"] - y_min, "north": y_max - pin["y"],
            "west": pin["x"] - x_min, "east": x_max - pin["x"]}
    return min(gaps, key=gaps.get)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the pin order of each edge from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="folder for pins_EDGE.txt")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_pins(arguments.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"cannot read pins of {arguments.def_file}: {error}")
        return 1

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for edge in EDGES:
        members = [pin for pin in pins if edge_of(pin, die) == edge]
        path = folder / f"pins_{edge}.txt"
        if not members:
            path.unlink(missing_ok=True)
            continue
        # North and south pins run west to east, east and west pins south to north.
        along = "x" if edge in ("north", "south") else "y"
        members.sort(key=lambda pin: (pin[along], pin["name"]))
        lines = [f"# {edge} edge of {arguments.def_file}, {len(members)} pins",
                 f"# {'order':>5}  {'pin':<24} {'direction':<9} {'layer':<5} {'x um':>10} {'y um':>10}"]
        for order, pin in enumerate(members):
            lines.append(f"  {order:>5}  {pin['name']:<24} {pin['direction']:<9} {pin['layer']:<5}"
                         f" {pin['x'] / units:>10.3f} {pin['y'] / units:>10.3f}")
        path.write_text("\n".join(lines) + "\n")
        print(f"{path}: {len(members)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
