#!/usr/bin/env python3
# ============================================================================
# eco_components.py  Component changes between base and ECO DEF
# ============================================================================

import argparse
import sys

from spare_reach import read_def


def location(entry, units):
    if entry["x"] is None:
        return "unplaced"
    return "(%.3f, %.3f) %s" % (entry["x"] / units, entry["y"] / units, entry["orient"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--list", type=int, default=5)
    args = parser.parse_args()

    try:
        base = read_def(args.base)
        eco = read_def(args.eco)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL  read: %s" % error)
        return 1

    print("components  base %s (%d)" % (args.base, len(base["components"])))
    print("            ECO  %s (%d)" % (args.eco, len(eco["components"])))
    if base["units"] != eco["units"]:
        print("FAIL  DEF units differ: base %d, ECO %d" % (base["units"], eco["units"]))
        return 1
    units = base["units"]

    # Compare
    before = base["components"]
    after = eco["components"]
    changes = {"added": [], "removed": [], "moved": [], "re-mastered": [], "status changed": []}
    for name in sorted(after.keys() - before.keys()):
        changes["added"].append("%s %s at %s" % (name, after[name]["master"], location(after[name], units)))
    for name in sorted(before.keys() - after.keys()):
        changes["removed"].append("%s %s at %s" % (name, before[name]["master"], location(before[name], units)))
    for name in sorted(before.keys() & after.keys()):
        old = before[name]
        new = after[name]
        if (old["x"], old["y"], old["orient"]) != (new["x"], new["y"], new["orient"]):
            changes["moved"].append("%s %s -> %s" % (name, location(old, units), location(new, units)))
        if old["master"] != new["master"]:
            changes["re-mastered"].append("%s %s -> %s" % (name, old["master"], new["master"]))
        if old["status"] != new["status"]:
            changes["status changed"].append("%s %s -> %s" % (name, old["status"] or "none", new["status"] or "none"))

    # Report
    # What changed and where. The frozen check of sign-off judges it.
    for kind, lines in changes.items():
        print("%-15s %d" % (kind, len(lines)))
        for line in lines[:args.list]:
            print("        " + line)
        if len(lines) > args.list:
            print("        and %d more" % (len(lines) - args.list))
    return 0

if __name__ == "__main__":
    sys.exit(main())
