#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan targets on the placed design
# ============================================================================

import argparse
import os
import re
import sys

MACROS = ("fakeram7_256x34", "fakeram_256x64", "fakeram7_256x32")
TAP_PREFIX = "TAPCELL"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Targets
# The outline and the pin rows were fixed at RTL freeze, at 52% of the
# netlist of release 1.0. The clock gates of release 1.1 took the hold
# multiplexers out, and the same outline then holds the netlist at 49%. The
# band is centred there and lets the netlist grow or shrink by about 4% of its
# area before the outline must be derived again.
DIE = (0.0, 0.0, 350.622, 73.44)
CORE = (2.16, 2.16, 348.462, 71.28)
UTILIZATION_BAND = (0.47, 0.51)
ASPECT = 5.0
ASPECT_TOLERANCE = 0.05
PIN_ROWS = {"south": (9.708, 0.720, 461), "north": (130.956, 0.336, 264)}
TOP_LAYER = "M7"
CHANNEL = (7.0, 9.0)
GAP = 85.0
CLOCK_OFFSET = 0.02

SOUTH_PORTS = re.compile(r"^(mesh_|scan_|clk_core$|rst_core_n$)")
NORTH_PORTS = re.compile(r"^(d2d_|clk_d2d$|rst_d2d_n$)")


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures.append(text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_masters(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pin_layers": set(), "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pin = None
                elif name and pin and words[0] == "LAYER":
                    masters[name]["pin_layers"].add(words[1])
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                text, re.M)]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        return [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []

    components = []
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        components.append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None})

    pins = []
    for item in section("PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layers": layers,
                     "x": float(place.group(2)) / units if place else None,
                     "y": float(place.group(3)) / units if place else None})

    blockages = []
    # Soft blockages are the placer's halos around the macros, which keep
    # only global placement off and let legalization use the rows.
    for item in section("BLOCKAGES"):
        if "PLACEMENT" in item and "SOFT" not in item:
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append([float(value) / units for value in box])

    special_layers = set(re.findall(r"\+\s+(?:ROUTED|FIXED|SHIELD)\s+(M\d+)|NEW\s+(M\d+)",
                                    " ".join(section("SPECIALNETS"))))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages,
            "special_layers": {layer for pair in special_layers for layer in pair if layer}}


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-3 and height > 1e-3


def core_of(design):
    lows = [row[0] for row in design["rows"]]
    highs = [row[0] + row[2] * row[3] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    return [min(lows), min(ys), max(highs), max(ys) + 0.27]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def numbers(text):
    try:
        return [float(value) for value in (text or "").split()]
    except ValueError:
        return []


def same(first, second):
    return len(first) == len(second) and all(abs(a - b) < 1e-4 for a, b in zip(first, second))


def check_settings(report, settings):
    report.check(same(numbers(settings.get("DIE_AREA")), DIE),
                 "die setting is %s" % settings.get("DIE_AREA"))
    report.check(same(numbers(settings.get("CORE_AREA")), CORE),
                 "core setting is %s" % settings.get("CORE_AREA"))
    for edge, row in sorted(PIN_ROWS.items()):
        key = "TIF_%s_PIN_" % edge.upper()
        found = numbers(" ".join([settings.get(key + "FIRST", ""), settings.get(key + "PITCH", "")]))
        report.check(same(found, row[:2]), "%s pin row setting starts at %s, pitch %s"
                     % (edge, settings.get(key + "FIRST"), settings.get(key + "PITCH")))
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check(low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high)
                 and high == TOP_LAYER,
                 "signal routing layers %s to %s, top %s" % (low, high, TOP_LAYER))
    clock_low = settings.get("MIN_CLK_ROUTING_LAYER")
    report.check(clock_low in LAYERS and LAYERS.index(clock_low) <= LAYERS.index(TOP_LAYER),
                 "clock routing from %s" % clock_low)


def check_floorplan(report, design, masters):
    report.check(same(design["die"], DIE), "die %.3f x %.3f um at (%.3f %.3f)"
                 % (design["die"][2] - design["die"][0], design["die"][3] - design["die"][1],
                    design["die"][0], design["die"][1]))
    core = core_of(design)
    width, height = core[2] - core[0], core[3] - core[1]
    report.check(same(core, CORE) and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 "core %.3f x %.3f um at (%.3f %.3f), aspect %.2f"
                 % (width, height, core[0], core[1], width / height))
    cells = macros = 0.0
    for component in design["components"]:
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if component["master"] in MACROS:
            macros += area
        elif not component["master"].startswith(TAP_PREFIX):
            cells += area
    utilization = (cells + macros) / (width * height)
    report.check(UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1],
                 "utilization at floorplan %.1f%%, band %.0f%% to %.0f%% (cells %.0f um2, macros %.0f um2)"
                 % (100 * utilization, 100 * UTILIZATION_BAND[0], 100 * UTILIZATION_BAND[1], cells, macros))


def check_macros(report, design, masters):
    core = core_of(design)
    middle = (core[0] + core[2]) / 2
    rams = {}
    for component in design["components"]:
        if component["master"] not in MACROS:
            continue
        match = re.search(r"u_way([0-3])[./]u_(tag|vec)_ram[./]u_macro$", component["name"])
        key = match.group(2) + match.group(1) if match else (
            "summary" if re.search(r"u_summary[./]u_ram[./]u_macro$", component["name"]) else component["name"])
        rams[key] = dict(component, box=box_of(component, masters))
    report.check(len(rams) == 9, "nine SRAM macros found (%d)" % len(rams))

    for key, ram in sorted(rams.items()):
        layers = masters[ram["master"]]["pin_layers"]
        report.check(ram["orient"] in ("N", "FN") and layers == {"M4"},
                     "%s orientation %s, signal pins on %s" % (key, ram["orient"], ",".join(sorted(layers))))
        report.check(abs(ram["box"][3] - core[3]) < 0.3, "%s top at %.2f, core top %.2f"
                     % (key, ram["box"][3], core[3]))

    for way in range(4):
        tag, vec = rams.get("tag%d" % way), rams.get("vec%d" % way)
        if not tag or not vec:
            report.check(False, "way %d has both macros" % way)
            continue
        west, east = sorted((tag, vec), key=lambda ram: ram["box"][0])
        channel = east["box"][0] - west["box"][2]
        report.check(west["orient"] == "FN" and east["orient"] == "N" and CHANNEL[0] <= channel <= CHANNEL[1],
                     "way %d pins face a %.1f um channel (%s %s)" % (way, channel, west["orient"], east["orient"]))
        side = "west" if way < 2 else "east"
        report.check((max(tag["box"][2], vec["box"][2]) < middle) if side == "west"
                     else (min(tag["box"][0], vec["box"][0]) > middle),
                     "way %d lies %s of the gap" % (way, side))

    ways = [ram for key, ram in rams.items() if key != "summary"]
    west_edge = max([ram["box"][2] for ram in ways if ram["box"][2] < middle] or [core[0]])
    east_edge = min([ram["box"][0] for ram in ways if ram["box"][0] > middle] or [core[2]])
    report.check(east_edge - west_edge >= GAP, "central gap %.1f um" % (east_edge - west_edge))
    summary = rams.get("summary")
    if summary:
        order = sorted(rams.values(), key=lambda ram: ram["box"][0])
        report.check(summary is order[0] or summary is order[-1], "summary macro at an end of the row")
    return rams


def check_keepouts(report, design, masters, rams, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    zones = [[ram["box"][0] - halo_x + 0.01, ram["box"][1] - halo_y + 0.01,
              ram["box"][2] + halo_x - 0.01, ram["box"][3]] for ram in rams.values()]
    zones += [[box[0] + 0.01, box[1] + 0.01, box[2] - 0.01, box[3] - 0.01] for box in design["blockages"]]
    intruders = unplaced = 0
    for component in design["components"]:
        if component["master"] in MACROS:
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        box = box_of(component, masters)
        if any(overlap(box, zone) for zone in zones):
            intruders += 1
    report.check(unplaced == 0, "every cell placed (%d unplaced)" % unplaced)
    report.check(intruders == 0, "no cell in a macro halo or placement blockage (%d)" % intruders)

    order = sorted(rams.values(), key=lambda ram: ram["box"][0])
    for left, right in zip(order, order[1:]):
        space = right["box"][0] - left["box"][2]
        if 0 < space < CHANNEL[0]:
            covered = any(box[0] <= left["box"][2] + 0.01 and box[2] >= right["box"][0] - 0.01
                          for box in design["blockages"])
            report.check(covered, "space of %.1f um east of x=%.1f is blocked" % (space, left["box"][2]))


def check_pins(report, design):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    width = die[2] - die[0]
    misplaced = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        south = abs(pin["y"] - die[1]) < 1.0
        north = abs(pin["y"] - die[3]) < 1.0
        if SOUTH_PORTS.match(pin["name"]) and not south:
            misplaced.append(pin["name"] + " off the south edge")
        if NORTH_PORTS.match(pin["name"]):
            if not north:
                misplaced.append(pin["name"] + " off the north edge")
            elif abs(pin["x"] - middle) > width / 6:
                misplaced.append(pin["name"] + " outside the middle third")
        if any(layer not in LAYERS[:LAYERS.index(TOP_LAYER) + 1] for layer in pin["layers"]):
            misplaced.append(pin["name"] + " above " + TOP_LAYER)
    report.check(not misplaced, "signal pins on their edges (%d misplaced%s)"
                 % (len(misplaced), ": " + ", ".join(misplaced[:5]) if misplaced else ""))
    for edge, (first, pitch, count) in sorted(PIN_ROWS.items()):
        y = die[1] if edge == "south" else die[3]
        row = sorted((pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")
                      and pin["y"] is not None and abs(pin["y"] - y) < 1.0), key=lambda pin: pin["x"])
        moved = [pin["name"] for order, pin in enumerate(row)
                 if abs(pin["x"] - (first + order * pitch)) > 0.0005]
        report.check(len(row) == count and not moved,
                     "%s pins at their fixed positions (%d of %d pins, %d moved%s)"
                     % (edge, len(row), count, len(moved), ": " + ", ".join(moved[:3]) if moved else ""))
    for clock in ("clk_core", "clk_d2d"):
        pin = next((pin for pin in design["pins"] if pin["name"] == clock), None)
        report.check(pin is not None and pin["x"] is not None and abs(pin["x"] - middle) <= CLOCK_OFFSET * width,
                     "%s in the middle of its edge" % clock)
    supply = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    report.check(bool(supply) and all(set(pin["layers"]) == {TOP_LAYER} for pin in supply),
                 "supply pins on %s" % TOP_LAYER)
    report.check(all(layer in LAYERS[:LAYERS.index(TOP_LAYER) + 1] for layer in design["special_layers"]),
                 "power grid within M1 to %s" % TOP_LAYER)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, macro + ".lef") for macro in MACROS]
    masters = read_lef_masters(lefs)
    settings = read_make_settings(arguments.config)

    report = Report()
    check_settings(report, settings)
    check_floorplan(report, read_def(arguments.floorplan), masters)
    placed = read_def(arguments.placed)
    rams = check_macros(report, placed, masters)
    check_keepouts(report, placed, masters, rams, settings)
    check_pins(report, placed)

    if report.failures:
        print("FLOORPLAN CHECK FAILED: %d of the targets missed" % len(report.failures))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
