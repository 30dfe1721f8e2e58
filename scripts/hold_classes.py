#!/usr/bin/env python3
# ============================================================================
# hold_classes.py  Hold buffers by the kind of path they repair
# ============================================================================

import argparse
import collections
import csv
import sys

CLASSES = [
    ("scan", "scan path between flops"),
    ("scan_input", "scan input port to the first flop"),
    ("constant", "nets untimed at sign-off"),
    ("capture", "shift capture between the two trees"),
    ("port", "data port path"),
    ("sram", "SRAM input"),
    ("functional", "functional path within one domain"),
    ("other", "other"),
]


def read(path):
    with open(path) as handle:
        return {row["buffer"]: row for row in csv.DictReader(handle, delimiter="\t")}


def classify(row):
    if row["slack"] == "none":
        return "constant"
    if row["end_kind"] == "macro":
        return "sram"
    if row["end_pin"] == "SI":
        return "scan_input" if row["start_kind"] == "port" else "scan"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port"
    if row["start_domain"] != row["end_domain"]:
        return "capture" if row["mode"] == "shift" else "other"
    return "functional"


def scan_kind(row):
    if row["start_leaf"] == row["end_leaf"]:
        return "same leaf net"
    if row["start_gate"] == row["end_gate"] and row["start_gate"] != "-":
        return "same gate, other leaf"
    return "other gate or free branch"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", required=True, help="pairs to report, one file a mode prefix")
    args = parser.parse_args()

    modes = {"func": read(args.func), "shift": read(args.shift)}
    if set(modes["func"]) != set(modes["shift"]):
        sys.exit("the two modes list different buffers")

    count = collections.Counter()
    area = collections.Counter()
    scan = collections.Counter()
    constant = collections.Counter()
    worst = {}
    for name, func in modes["func"].items():
        shift = modes["shift"][name]
        timed = [row for row in (func, shift) if row["slack"] != "none"]
        row = min(timed, key=lambda item: float(item["slack"])) if timed else shift
        kind = classify(row)
        count[kind] += 1
        area[kind] += float(func["area"])
        if kind == "scan":
            scan[scan_kind(row)] += 1
        if kind == "constant":
            pins = set(row["end_pin"].split(","))
            constant["scan enable pins among them" if "SE" in pins else "other pins only"] += 1
        if timed and (kind not in worst or float(row["slack"]) < float(worst[kind]["slack"])):
            worst[kind] = row

    total = sum(count.values())
    lines = ["%-44s %7s %9s" % ("class", "buffers", "area um2")]
    for kind, title in CLASSES:
        if count[kind]:
            lines.append("%-44s %7d %9.1f" % (title, count[kind], area[kind]))
    lines.append("%-44s %7d %9.1f" % ("total", total, sum(area.values())))
    lines.append("")
    lines.append("Scan paths by the clocks of their two flops")
    for kind, number in scan.most_common():
        lines.append("  %-42s %7d" % (kind, number))
    lines.append("")
    lines.append("Buffers on nets untimed at sign-off, by the pins they reach")
    for kind, number in constant.most_common():
        lines.append("  %-42s %7d" % (kind, number))
    lines.append("")
    lines.append("Worst path of each class at FF (slack with the buffers in place)")
    for kind, title in CLASSES:
        if kind in worst:
            row = worst[kind]
            lines.append("  %-14s %-6s %8s ps  %s -> %s" % (kind, row["mode"], row["slack"], row["start"], row["end"]))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for mode in ("func", "shift"):
        with open("%s_%s.txt" % (args.worst, mode), "w") as handle:
            for kind, title in CLASSES:
                if kind in worst and worst[kind]["mode"] == mode:
                    row = worst[kind]
                    handle.write("%s\t%s\t%s\n" % (title, row["start"], row["end"]))


if __name__ == "__main__":
    main()
