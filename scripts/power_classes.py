#!/usr/bin/env python3
# ============================================================================
# power_classes.py  Sign-off power by group and by threshold class
# ============================================================================

import argparse
import glob
import gzip
import json
import math
import os
import re
import sys

REQUIRED_FIGURES = (
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "pad_power_mw",
)
GROUP_FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "pad_power_mw")
KIND_FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = ("internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("LVT", "RVT", "SLVT", "macro", "other")

# The SLVT target counts standard cells by LEF class. In the ASAP7 library
# the spacer and well-tap masters are exactly those named below, so the name
# gives the same count from the power table alone.
NOT_STANDARD = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_AREA = re.compile(r"\barea\s*:\s*([-+0-9.eE]+)")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def threshold_class(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.endswith("_SL"):
        return "SLVT"
    if cell.endswith("_L"):
        return "LVT"
    if cell.endswith("_R"):
        return "RVT"
    return "other"


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError("%s: %r is not a number" % (where, text))
    if not math.isfinite(value):
        raise InputError("%s: %r is not a finite number" % (where, text))
    return value


def read_figures(path):
    if not os.path.isfile(path):
        raise InputError("%s: no such file" % path)
    try:
        with open(path) as stream:
            report = json.load(stream)
    except ValueError as error:
        raise InputError("%s: not valid JSON (%s)" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError("%s: no figures section" % path)

    missing = [key for key in REQUIRED_FIGURES if key not in figures]
    if missing:
        raise InputError("%s: figures lack %s" % (path, ", ".join(missing)))

    power = {}
    for key, value in figures.items():
        if not key.endswith("power_mw"):
            continue
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError("%s: figure %s is %r, not a number" % (path, key, value))
        power[key] = float(value)
    return power


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError("%s: no such file" % path)
    classes = {name: {"instances": 0, "standard": 0, "cells": {}, **{key: 0.0 for key in POWERS}}
               for name in CLASSES}
    others = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise InputError("%s line 1: header is %r, expected %s" % (path, "\t".join(header), " ".join(COLUMNS)))
        rows = 0
        for index, line in enumerate(stream, start=2):
            where = "%s line %d" % (path, index)
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError("%s: %d fields, expected %d" % (where, len(fields), len(COLUMNS)))
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise InputError("%s: empty instance or cell name" % where)
            values = [number(text, where) for text in fields[2:]]
            if any(value < 0 for value in values):
                raise InputError("%s: negative power" % where)

            name = threshold_class(cell)
            entry = classes[name]
            entry["instances"] += 1
            entry["cells"][cell] = entry["cells"].get(cell, 0) + 1
            if name != "macro" and not NOT_STANDARD.match(cell):
                entry["standard"] += 1
            for key, value in zip(POWERS, values):
                entry[key] += value
            if name == "other":
                others[cell] = others.get(cell, 0) + 1
            rows += 1
    if rows == 0:
        raise InputError("%s: no instances" % path)
    return classes, others


def read_areas(directories):
    areas = {}
    for directory in directories:
        files = sorted(glob.glob(os.path.join(directory, "*_TT_*.lib*")) +
                       glob.glob(os.path.join(directory, "fakeram*.lib")))
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
            for position, (start, cell) in enumerate(starts):
                end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
                found = LIBERTY_AREA.search(text, start, end)
                if found:
                    areas.setdefault(cell, float(found.group(1)))
    return areas


def class_area(entry, areas):
    cells = {cell: count for cell, count in entry["cells"].items() if not NOT_STANDARD.match(cell)}
    if not areas or any(cell not in areas for cell in cells):
        return None
    return sum(areas[cell] * count for cell, count in cells.items())


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for position, row in enumerate([headers] + rows):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in
                                                  zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if position == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def milliwatts(watts):
    return "%.4f" % (1e3 * watts)


def percent(part, whole):
    return "%.2f" % (100.0 * part / whole) if whole else "n/a"


def class_table(classes, areas):
    leakage = sum(entry["leakage_w"] for entry in classes.values())
    headers = ["class", "instances", "std cells", "area um2", "internal mW", "switching mW", "leakage mW",
               "total mW", "leakage share %"]
    rows = []
    for name in CLASSES:
        entry = classes[name]
        area = class_area(entry, areas)
        rows.append([name, entry["instances"], entry["standard"] if name != "macro" else "-",
                     "n/a" if area is None else "%.1f" % area,
                     milliwatts(entry["internal_w"]), milliwatts(entry["switching_w"]),
                     milliwatts(entry["leakage_w"]), milliwatts(entry["total_w"]),
                     percent(entry["leakage_w"], leakage)])
    totals = {key: sum(entry[key] for entry in classes.values()) for key in POWERS}
    area_values = [class_area(classes[name], areas) for name in CLASSES]
    rows.append(["all", sum(entry["instances"] for entry in classes.values()),
                 sum(classes[name]["standard"] for name in CLASSES if name != "macro"),
                 "n/a" if None in area_values else "%.1f" % sum(area_values),
                 milliwatts(totals["internal_w"]), milliwatts(totals["switching_w"]),
                 milliwatts(totals["leakage_w"]), milliwatts(totals["total_w"]), "100.00"])
    return table(headers, rows)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by threshold class.")
    parser.add_argument("signoff", nargs="+", metavar="SIGNOFF_DIR",
                        help="sign-off output folder holding report.json and power/instances.tsv")
    parser.add_argument("--label", action="append", default=[], metavar="NAME",
                        help="column name of a run, once for each SIGNOFF_DIR in order")
    parser.add_argument("--liberty-dir", action="append", default=[], metavar="DIR",
                        help="folder of TT Liberty files for cell areas (default: the ASAP7 platform)")
    parser.add_argument("--no-area", action="store_true", help="leave the area column out")
    args = parser.parse_args()

    if args.label and len(args.label) != len(args.signoff):
        parser.error("give --label once for each SIGNOFF_DIR, or not at all")
    labels = args.label or [os.path.basename(os.path.normpath(path)) for path in args.signoff]

    areas = {}
    if not args.no_area:
        for path in args.liberty_dir:
            if not os.path.isdir(path):
                parser.error("no Liberty folder %s" % path)
        directories = args.liberty_dir or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "lib", "NLDM")]
        areas = read_areas([path for path in directories if os.path.isdir(path)])

    runs = []
    try:
        for label, path in zip(labels, args.signoff):
            figures = read_figures(os.path.join(path, "report.json"))
            classes, others = read_instances(os.path.join(path, "power", "instances.tsv"))
            runs.append((label, path, figures, classes, others))
    except (InputError, OSError) as error:
        sys.exit("power_classes.py: %s" % error)

    # Groups of the sign-off report
    output = ["Sign-off power groups at TT on the workload (mW, from report.json)", ""]
    keys = list(REQUIRED_FIGURES) + sorted({key for run in runs for key in run[2]} - set(REQUIRED_FIGURES))
    rows = []
    for key in keys:
        rows.append([key] + [("%.4f" % run[2][key]) if key in run[2] else "not reported" for run in runs])
    rows.append(["sum of the five groups"] + ["%.4f" % sum(run[2][key] for key in GROUP_FIGURES)
                                              for run in runs])
    rows.append(["internal + switching + leakage"] + ["%.4f" % sum(run[2][key] for key in KIND_FIGURES)
                                                      for run in runs])
    rows.append(["power_mw less these three"] + ["%.4f" % (run[2]["power_mw"] - sum(run[2][key] for key in
                                                                                   KIND_FIGURES)) for run in runs])
    output += table(["figure"] + labels, rows)
    output.append("")

    # Threshold classes of the instance table
    for label, path, _, classes, others in runs:
        output.append("Power by threshold class, %s (%s)" % (label, os.path.join(path, "power", "instances.tsv")))
        output.append("")
        output += class_table(classes, areas)
        output.append("")
        if others:
            output.append("Cells of class other:")
            for cell, count in sorted(others.items()):
                output.append("  %-40s %7d" % (cell, count))
        else:
            output.append("Cells of class other: none")
        output.append("")

    # SLVT target and cross-checks
    rows = []
    standard = [sum(run[3][name]["standard"] for name in CLASSES if name != "macro") for run in runs]
    rows.append(["SLVT standard cells"] + [run[3]["SLVT"]["standard"] for run in runs])
    rows.append(["standard cells (LVT, RVT, SLVT, other)"] + standard)
    rows.append(["SLVT share of standard cells %"] + [percent(run[3]["SLVT"]["standard"], count)
                                                      for run, count in zip(runs, standard)])
    rows.append(["SLVT leakage mW"] + [milliwatts(run[3]["SLVT"]["leakage_w"]) for run in runs])
    rows.append(["table leakage mW"] + [milliwatts(sum(entry["leakage_w"] for entry in run[3].values()))
                                        for run in runs])
    rows.append(["report leakage_power_mw"] + ["%.4f" % run[2]["leakage_power_mw"] for run in runs])
    rows.append(["table total mW"] + [milliwatts(sum(entry["total_w"] for entry in run[3].values()))
                                      for run in runs])
    rows.append(["report power_mw"] + ["%.4f" % run[2]["power_mw"] for run in runs])
    rows.append(["table macro mW"] + [milliwatts(run[3]["macro"]["total_w"]) for run in runs])
    rows.append(["report macro_power_mw"] + ["%.4f" % run[2]["macro_power_mw"] for run in runs])
    output.append("SLVT share as the SLVT target counts it, and table against report")
    output.append("")
    output += table(["figure"] + labels, rows)
    output.append("")
    output.append("Standard cells leave out macros and the TAPCELL, FILLER and DECAP masters.")
    output.append("The area column is the Liberty area of the standard cells and macros of a class.")
    if not areas:
        output.append("Cell areas were not read, so the area column is n/a.")
    else:
        unknown = sorted({cell for run in runs for entry in run[3].values() for cell in entry["cells"]
                          if cell not in areas and not NOT_STANDARD.match(cell)})
        if unknown:
            output.append("No Liberty area for %d cells (%s), so their classes show area n/a."
                          % (len(unknown), ", ".join(unknown[:5]) + (" ..." if len(unknown) > 5 else "")))
    print("\n".join(output))


if __name__ == "__main__":
    main()
