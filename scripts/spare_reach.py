#!/usr/bin/env python3
# ============================================================================
# spare_reach.py  Spare-cell groups and their reach over the logic
# ============================================================================

import argparse
import math
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d\d)_(\w+)$")


# Standard cells other than these subclasses are fill, decap, taps or caps.
LOGIC_SUBCLASSES = ("", "TIEHIGH", "TIELOW")
STATUSES = ("PLACED", "FIXED", "COVER", "FIRM")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s"]+')
COMMENT = re.compile(r"(^|\s)#.*$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_mix(path):
    # A complete group, from the flow's TIF_SPARE_CELLS (MASTER:kind:count)
    # and its two tie cells
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    settings = dict(re.findall(r"^export\s+(TIF_SPARE_\w+)\s*=\s*(.*)$", text, re.M))
    for key in ("TIF_SPARE_CELLS", "TIF_SPARE_TIE_HIGH", "TIF_SPARE_TIE_LOW"):
        if not settings.get(key, "").strip():
            raise ValueError("%s sets no %s" % (path, key))
    slots = {}
    for entry in settings["TIF_SPARE_CELLS"].split():
        fields = entry.split(":")
        if len(fields) != 3 or not fields[2].isdigit():
            raise ValueError("%s: bad spare entry %s" % (path, entry))
        for index in range(int(fields[2])):
            slots["%s_%d" % (fields[1], index)] = fields[0]
    slots["tiehi"] = settings["TIF_SPARE_TIE_HIGH"].strip()
    slots["tielo"] = settings["TIF_SPARE_TIE_LOW"].strip()
    return slots


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "subclass": "", "size": None}
                elif name is None:
                    continue
                elif words[0] in ("PIN", "OBS") or words[:2] == ["END", name]:
                    name = None
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1].rstrip(";")
                    masters[name]["subclass"] = words[2] if len(words) > 3 else ""
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise ValueError("entry does not start with '- name master'")
    entry = {"master": words[2], "status": "", "x": None, "y": None, "orient": ""}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ValueError("expected '+' at '%s'" % words[index])
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword in STATUSES:
            point = words[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise ValueError("bad %s location" % keyword)
            entry.update(status=keyword, x=int(point[1]), y=int(point[2]), orient=point[4])
            index += 5
        elif keyword == "UNPLACED":
            entry["status"] = keyword
        else:
            while index < len(words) and words[index] != "+":
                index += 1
    return entry


def read_def(path):
    design = {"units": None, "components": {}}
    declared = None
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = TOKEN.findall(COMMENT.sub("", line))
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    design["units"] = int(float(words[3]))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise ValueError("%s:%d: entry without ';'" % (path, start))
                break
            if not statement:
                start = number
            statement += words
            while ";" in statement:
                cut = statement.index(";")
                try:
                    entry = parse_component(statement[:cut])
                except (ValueError, IndexError) as error:
                    raise ValueError("%s:%d: %s" % (path, start, error))
                name = statement[1]
                if name in design["components"]:
                    raise ValueError("%s:%d: %s listed twice" % (path, start, name))
                design["components"][name] = entry
                statement = statement[cut + 1:]
                start = number
        else:
            raise ValueError("%s: no complete COMPONENTS section" % path)
    if design["units"] is None:
        raise ValueError("%s: no UNITS line" % path)
    if len(design["components"]) != declared:
        raise ValueError("%s: COMPONENTS %d declared, %d read" % (path, declared, len(design["components"])))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def footprint(entry, masters, units):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = entry["x"] / units
    bottom = entry["y"] / units
    return left, bottom, left + width, bottom + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="flow settings with the spare mix")
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--list", type=int, default=5)
    parser.add_argument("--map", help="write the complete groups' centres to this file")
    args = parser.parse_args()

    try:
        spare_slots = read_mix(args.config)
        masters = read_lef_masters(args.lef)
        design = read_def(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL  read: %s" % error)
        return 1

    # Sort the components
    units = design["units"]
    groups = {}
    logic = {}
    skipped = {"fill, decap and taps": 0, "macros": 0}
    problems = []
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if master is None or master["size"] is None:
            problems.append("%s: master %s not in the LEFs" % (name, entry["master"]))
            continue
        if entry["x"] is None:
            problems.append("%s: not placed" % name)
            continue
        box = footprint(entry, masters, units)
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                problems.append("%s: not a spare name of the form spare_NN_<cell>" % name)
                continue
            slot = match.group(2)
            groups.setdefault("spare_" + match.group(1), {})[slot] = (entry["master"], box)
        elif master["class"] != "CORE":
            skipped["macros"] += 1
        elif master["subclass"] not in LOGIC_SUBCLASSES:
            skipped["fill, decap and taps"] += 1
        else:
            logic[name] = box

    print("spare reach  %s" % args.def_path)
    for problem in problems[:args.list]:
        print("FAIL  %s" % problem)
    if len(problems) > args.list:
        print("FAIL  %d more components not read" % (len(problems) - args.list))

    # Groups
    complete = {}
    spare_area = 0.0
    for group, cells in sorted(groups.items()):
        spare_area += sum(area(box) for master, box in cells.values())
        faults = []
        missing = [slot for slot in spare_slots if slot not in cells]
        extra = [slot for slot in cells if slot not in spare_slots]
        wrong = ["%s_%s is %s" % (group, slot, cells[slot][0]) for slot in spare_slots
                 if slot in cells and cells[slot][0] != spare_slots[slot]]
        if missing:
            faults.append("lacks " + " ".join(missing))
        if extra:
            faults.append("has extra " + " ".join(extra))
        if wrong:
            faults.append(", ".join(wrong))
        if faults:
            print("      %s incomplete: %s" % (group, "; ".join(faults)))
            continue
        boxes = [box for master, box in cells.values()]
        complete[group] = centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                                  max(box[2] for box in boxes), max(box[3] for box in boxes)))

    if args.map:
        with open(args.map, "w") as stream:
            stream.write("# Spare groups of the layout: centre of each complete group, in um.\n")
            stream.write("# Generated by scripts/spare_reach.py --map from the routed DEF.\n")
            stream.write("%-10s %9s %9s %6s\n" % ("group", "x", "y", "cells"))
            for group, (x, y) in sorted(complete.items()):
                stream.write("%-10s %9.3f %9.3f %6d\n" % (group, x, y, len(groups[group])))

    logic_area = sum(area(box) for box in logic.values())
    print("groups found        %d" % len(groups))
    print("complete groups     %d" % len(complete))
    print("spare area          %.2f um2 (%.2f%% of %.2f um2 logic)"
          % (spare_area, 100.0 * spare_area / logic_area if logic_area else 0.0, logic_area))
    print("cells measured      %d (not measured: %s)"
          % (len(logic), ", ".join("%d %s" % (count, kind) for kind, count in skipped.items())))

    # Reach
    centres = list(complete.values())
    beyond = []
    worst = (0.0, "", (0.0, 0.0))
    if centres:
        for name, box in logic.items():
            x, y = centre(box)
            distance = math.sqrt(min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres))
            if distance > worst[0]:
                worst = (distance, name, (x, y))
            if distance > args.reach:
                beyond.append((distance, name, x, y))
        print("worst distance      %.2f um  %s at (%.3f, %.3f)" % (worst[0], worst[1], worst[2][0], worst[2][1]))
        print("%-20s%d" % ("beyond %.1f um" % args.reach, len(beyond)))
    else:
        print("worst distance      not measured, no complete group")
    for distance, name, x, y in sorted(beyond, reverse=True)[:args.list]:
        print("      %8.2f um  %s at (%.3f, %.3f)" % (distance, name, x, y))

    failures = 0
    for passed, text in ((not problems, "every component read and placed"),
                         (bool(groups), "spare groups found"),
                         (bool(complete), "complete spare groups found"),
                         (bool(logic), "logic cells found"),
                         (centres and not beyond, "every logic cell within %.1f um of a complete group" % args.reach)):
        print(("ok    " if passed else "FAIL  ") + text)
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
