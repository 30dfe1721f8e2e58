#!/usr/bin/env python3
# ============================================================================
# buffer_origins.py  Repair buffers by stage and reason
# ============================================================================

import argparse
import collections
import os
import re
import sys

# ----------------------------------------------------------------------------
# Instance names
# ----------------------------------------------------------------------------

# Timing repair names its buffers rebuffer<N>, design repair load_<limit><N>.
# The names carry the reason, so a buffer keeps its class after later
# stages resize or move it.
KINDS = [
    (re.compile(r"^rebuffer\d+$"), "timing"),
    (re.compile(r"^load_([a-z]+)\d+$"), "design"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^clkbuf"), "clock tree"),
    (re.compile(r"^(buf_port|input\d+$|output\d+$)"), "port"),
    (re.compile(r"^remap\d+$"), "rebuilt logic"),
    (re.compile(r"^spare_"), "spare"),
]

STAGE_TITLES = {
    "2_1_floorplan": "floorplan",
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "placement repair",
    "4_1_cts": "clock tree",
    "5_1_grt": "global route",
}

STAGE_STEPS = {
    "2_1_floorplan": "repair_timing",
    "3_3_place_gp": "timing-driven placement",
    "3_4_place_resized": "repair_design",
    "4_1_cts": "repair_timing",
    "5_1_grt": "repair_design, repair_timing",
}


def kind_of(name):
    for pattern, kind in KINDS:
        match = pattern.match(name)
        if match:
            return kind, match.group(1) if match.groups() else ""
    return "", ""


def reason_of(kind, limit, stage):
    if kind == "design":
        return limit
    if kind == "timing":
        return "setup (placement)" if stage == "3_3_place_gp" else "setup"
    return kind


def cell_kind(master):
    return "inverter" if re.match(r"^(CK)?INV", master) else "buffer"


# ----------------------------------------------------------------------------
# Stage lists
# ----------------------------------------------------------------------------

def read_list(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected name, master, x, y")
            cells[fields[0]] = fields[1]
    return cells


def read_stages(folder):
    names = sorted(name[:-4] for name in os.listdir(folder) if name.endswith(".txt"))
    if not names or names[-1] != "6_final":
        sys.exit(f"{folder}: no list of 6_final")
    return [(stage, read_list(os.path.join(folder, stage + ".txt"))) for stage in names]


def origins(stages):
    """Returns the final cells with the first stage each stands in."""
    final = stages[-1][1]
    first = {}
    for stage, cells in stages:
        for name in cells:
            if name in final and name not in first:
                first[name] = stage
    return final, first


# ----------------------------------------------------------------------------
# Stage logs
# ----------------------------------------------------------------------------

MESSAGES = [
    (r"\[INFO RSZ-0034\] Found (\d+) slew violations", "slew found"),
    (r"\[INFO RSZ-0036\] Found (\d+) capacitance violations", "capacitance found"),
    (r"\[INFO RSZ-0037\] Found (\d+) fanout violations", "fanout found"),
    (r"\[INFO RSZ-0035\] Found (\d+) long wires", "long wire found"),
    (r"\[INFO RSZ-9970\] Found (\d+) net\(s\) ahead of set or reset pins", "noise nets found"),
    (r"\[INFO RSZ-0038\] Inserted (\d+) buffers in (\d+) nets", "design inserted"),
    (r"\[INFO RSZ-0039\] Resized (\d+) instances", "design resized"),
    (r"\[INFO RSZ-0040\] Inserted (\d+) buffers", "timing inserted"),
    (r"\[INFO RSZ-0059\] Removed (\d+) buffers", "timing removed"),
    (r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", "hold inserted"),
    (r"\[INFO RSZ-0026\] Removed (\d+) buffers", "buffers removed"),
    (r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers", "port inserted"),
    (r"\[INFO RSZ-9912\] Tie cells .*: added (\d+),", "tie buffers"),
    (r"\[INFO GPL-0107\] Timing-driven: repair_design delta area: ([\d.]+) um", "placement area"),
]
MESSAGES = [(re.compile(pattern), key) for pattern, key in MESSAGES]

# Counting lines that are known and not needed here
PASSED = re.compile(r"\[(INFO|WARNING) (RSZ-0094|RSZ-0046|RSZ-0099|RSZ-9947|GRT-\d+|ANT-\d+|DRT-\d+)\]")
COUNTING = re.compile(r"\[(INFO|WARNING) (RSZ|GPL)-\d+\].*\b(Inserted|Removed|Found|added)\b")


def read_log(path, unparsed):
    counts = collections.Counter()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            for pattern, key in MESSAGES:
                match = pattern.search(line)
                if match:
                    if key == "placement area":
                        counts[key] += float(match.group(1))
                    else:
                        counts[key] += int(match.group(1))
                    if key == "design inserted":
                        counts["design nets"] += int(match.group(2))
                    break
            else:
                if COUNTING.search(line) and not PASSED.search(line):
                    unparsed.append(f"{path}:{number}: {line.strip()}")
    return counts


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def print_table(title, header, rows):
    print(title)
    print()
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print("  ".join(str(text).ljust(widths[0]) if column == 0 else str(text).rjust(widths[column])
                    for column, text in enumerate(header)))
    print(line)
    for row in rows:
        print("  ".join(str(text).ljust(widths[0]) if column == 0 else str(text).rjust(widths[column])
                        for column, text in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Repair buffers of the final layout by stage and reason.")
    parser.add_argument("--product", nargs=3, action="append", required=True,
                        metavar=("LABEL", "LISTS", "LOGS"),
                        help="label, folder of the stage lists, folder of the stage logs")
    parser.add_argument("--names", metavar="FOLDER",
                        help="write the names of each class to FOLDER/LABEL/STAGE.REASON.txt")
    options = parser.parse_args()

    labels = [label for label, _, _ in options.product]
    origin_counts = {}
    log_counts = {}
    totals = {}
    unparsed = []
    for label, lists, logs in options.product:
        stages = read_stages(lists)
        final, first = origins(stages)

        # Repair buffers of the final layout
        counts = collections.Counter()
        names = collections.defaultdict(list)
        for name, master in final.items():
            kind, limit = kind_of(name)
            if kind not in ("timing", "design"):
                continue
            stage = first[name]
            reason = reason_of(kind, limit, stage)
            counts[(stage, reason, cell_kind(master))] += 1
            names[(stage, reason)].append(name)
        origin_counts[label] = counts
        totals[label] = sum(counts.values())

        if options.names:
            folder = os.path.join(options.names, label)
            os.makedirs(folder, exist_ok=True)
            for (stage, reason), members in names.items():
                tag = re.sub(r"[^a-z]+", "_", reason).strip("_")
                with open(os.path.join(folder, f"{stage}.{tag}.txt"), "w") as handle:
                    handle.write("\n".join(sorted(members)) + "\n")

        # Log counts of each stage with a list
        log_counts[label] = {}
        for stage, _ in stages:
            path = os.path.join(logs, stage + ".log")
            if not os.path.exists(path):
                if stage in STAGE_STEPS:
                    sys.exit(f"{path}: log missing")
                continue
            log_counts[label][stage] = read_log(path, unparsed)

    # Final repair buffers by stage and reason
    keys = sorted({(stage, reason) for counts in origin_counts.values() for stage, reason, _ in counts})
    rows = []
    for stage, reason in keys:
        row = [f"{stage} ({STAGE_TITLES.get(stage, stage)})", reason]
        for label in labels:
            counts = origin_counts[label]
            buffers = counts[(stage, reason, "buffer")]
            inverters = counts[(stage, reason, "inverter")]
            row += [buffers + inverters, inverters]
        rows.append(row)
    rows.append(["total", ""] + sum(([totals[label], sum(count for (_, _, cell), count
                                                         in origin_counts[label].items()
                                                         if cell == "inverter")]
                                     for label in labels), []))
    header = ["added at", "reason"] + sum(([label, "of them inverters"] for label in labels), [])
    print_table("Repair buffers of the final layout by the stage that added them", header, rows)

    # Log counts of the repair steps
    fields = [
        ("slew found", "slew violations found"),
        ("capacitance found", "capacitance violations found"),
        ("fanout found", "fanout violations found"),
        ("long wire found", "long wires found"),
        ("noise nets found", "nets buffered against noise"),
        ("design inserted", "design repair: buffers inserted"),
        ("design nets", "design repair: nets repaired"),
        ("placement area", "placement repair: area added (um2)"),
        ("timing inserted", "timing repair: buffers inserted"),
        ("timing removed", "timing repair: buffers removed"),
        ("hold inserted", "hold buffers inserted"),
        ("buffers removed", "buffers removed outside repair"),
    ]
    for stage in sorted({stage for counts in log_counts.values() for stage in counts}):
        rows = []
        for key, title in fields:
            values = [log_counts[label].get(stage, {}).get(key, 0) for label in labels]
            if any(values):
                rows.append([title] + [f"{value:.1f}" if isinstance(value, float) else value
                                       for value in values])
        if rows:
            survivors = [sum(count for (origin, _, _), count in origin_counts[label].items()
                             if origin == stage) for label in labels]
            rows.append(["repair buffers of this stage in the final layout"] + survivors)
            print_table(f"Log of {stage} ({STAGE_STEPS.get(stage, 'no repair step')})",
                        ["count"] + labels, rows)

    if unparsed:
        print("Log lines with counts that were not read:")
        for line in unparsed:
            print("  " + line)
        print("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
