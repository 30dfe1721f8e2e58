#!/usr/bin/env python3
# ============================================================================
# timing_limits.py  Hold, clock tree and SRAM hold targets
# ============================================================================

import argparse
import sys
from pathlib import Path

# The specification's limits
SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0
# Goals of a grade on the insertion delay, (clock, corner): ps
INSERTION_GOALS = {}

# Hold at SS and FF is judged by the sign-off command. Only TT is judged
# here, and the other corners are printed for the hand-over.
JUDGED_CORNER = "TT"


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_report(folder, mode, corner):
    path = Path(folder) / f"timing_{mode}_{corner}.rpt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    report = {"hold": {}, "sram": {}, "latency": {}, "gating": {}, "scanport": {}, "scanenable": {},
              "path": path}
    header = {}
    complete = False
    for number, text in enumerate(lines, 1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            kind = fields[0]
            if kind in ("layout", "parasitics", "mode", "corner"):
                header[kind] = fields[1]
            elif kind == "hold":
                report["hold"][fields[1]] = None if fields[2] == "none" else {
                    "slack": float(fields[2]), "endpoint": fields[3],
                    "failing": int(fields[4]), "total": float(fields[5])}
            elif kind == "sram":
                report["sram"][fields[1]] = {
                    "slack": None if fields[2] == "none" else float(fields[2]),
                    "endpoint": fields[3], "untimed": int(fields[4])}
            elif kind == "latency":
                clock = report["latency"].setdefault(fields[1], [])
                if int(fields[3]) > 0:
                    clock.append((float(fields[4]), fields[5], float(fields[6]), fields[7],
                                  int(fields[3])))
            elif kind == "gating":
                report["gating"][fields[1]] = {
                    "slack": None if fields[2] == "none" else float(fields[2]),
                    "endpoint": fields[3], "startpoint": fields[4], "gates": int(fields[5])}
            elif kind == "scanport":
                report["scanport"][fields[1]] = None if fields[2] == "none" else {
                    "slack": float(fields[2]), "endpoint": fields[3]}
            elif kind == "scanenable":
                report["scanenable"][fields[1]] = None if fields[2] == "none" else {
                    "slack": float(fields[2]), "endpoint": fields[3], "pins": int(fields[4])}
            elif kind == "complete":
                complete = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: unreadable line: {text}")
    if not complete:
        raise ReportError(f"{path} is incomplete; its timing session did not finish")
    if header.get("mode") != mode or header.get("corner") != corner:
        raise ReportError(f"{path} holds mode {header.get('mode')} at {header.get('corner')}")
    report["layout"] = header.get("layout", "?")
    return report


def figure(name, value):
    print(f"FIGURE {name:<34} {value}")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_hold(reports, failures):
    for (mode, corner), report in reports.items():
        groups = report["hold"]
        if groups.get("all") is None:
            failures.append(f"{mode} {corner}: no hold check was timed")
            continue
        worst = groups["all"]
        figure(f"hold_slack_{mode}_{corner}_ps", f"{worst['slack']:.1f}")
        for clock, result in groups.items():
            if clock != "all" and result is not None:
                figure(f"hold_slack_{mode}_{corner}_{clock}_ps", f"{result['slack']:.1f}")
        figure(f"hold_failing_endpoints_{mode}_{corner}", worst["failing"])
        # The scan port paths are printed for the hand-over. In shift they
        # must be timed, in func the scan inputs reach only SI pins, which
        # that mode does not time.
        for direction in ("input", "output"):
            result = report["scanport"].get(direction)
            if result is not None:
                figure(f"hold_slack_{mode}_{corner}_scan_{direction}_ps", f"{result['slack']:.1f}")
            elif mode == "shift":
                failures.append(f"{mode} {corner}: no hold path on a scan {direction} port")
        if corner == JUDGED_CORNER and worst["slack"] < 0:
            failures.append(f"{mode} {corner}: hold slack {worst['slack']:.1f} ps at {worst['endpoint']},"
                            f" {worst['failing']} endpoints fail, total {worst['total']:.1f} ps")


def check_clock(reports, failures):
    for (mode, corner), report in reports.items():
        if not report["latency"]:
            failures.append(f"{mode} {corner}: no clock reaches a sink")
        for clock, kinds in report["latency"].items():
            if not kinds:
                failures.append(f"{mode} {corner}: {clock} reaches no sink")
                continue
            low = min(kinds, key=lambda kind: kind[0])
            high = max(kinds, key=lambda kind: kind[2])
            skew = high[2] - low[0]
            figure(f"clock_sinks_{clock}_{corner}", sum(kind[4] for kind in kinds))
            figure(f"clock_skew_{clock}_{corner}_ps", f"{skew:.1f}")
            figure(f"clock_insertion_{clock}_{corner}_ps", f"{high[2]:.1f}")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"{clock} {corner}: skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f},"
                                f" from {low[1]} ({low[0]:.1f}) to {high[3]} ({high[2]:.1f})")
            if high[2] > INSERTION_LIMIT_PS:
                failures.append(f"{clock} {corner}: insertion delay {high[2]:.1f} ps over"
                                f" {INSERTION_LIMIT_PS:.0f}, at {high[3]}")
            goal = INSERTION_GOALS.get((clock, corner))
            if goal is not None and high[2] > goal:
                failures.append(f"{clock} {corner}: insertion delay {high[2]:.1f} ps over"
                                f" the goal of {goal:.0f}, at {high[3]}")
    for clock, corner in INSERTION_GOALS:
        if not any(corner == judged and clock in report["latency"]
                   for (_, judged), report in reports.items()):
            failures.append(f"{clock} {corner}: no insertion delay to hold to its goal")


def check_sram(reports, failures):
    for (mode, corner), report in reports.items():
        srams = report["sram"]
        if not srams:
            failures.append(f"{mode} {corner}: the layout has no SRAM")
            continue
        untimed = sum(sram["untimed"] for sram in srams.values())
        unchecked = [name for name, sram in srams.items() if sram["slack"] is None]
        timed = {name: sram for name, sram in srams.items() if sram["slack"] is not None}
        if timed:
            name, worst = min(timed.items(), key=lambda item: item[1]["slack"])
            figure(f"sram_hold_slack_{mode}_{corner}_ps", f"{worst['slack']:.1f}")
            if corner == JUDGED_CORNER and worst["slack"] < 0:
                failures.append(f"{mode} {corner}: SRAM input hold slack {worst['slack']:.1f} ps"
                                f" at {worst['endpoint']}")
        figure(f"sram_untimed_inputs_{mode}_{corner}", untimed)
        if unchecked:
            failures.append(f"{mode} {corner}: no hold check at the inputs of {' '.join(unchecked)}")
        if untimed:
            failures.append(f"{mode} {corner}: {untimed} SRAM inputs have no hold check")


# The setup and hold checks at the clock gates' enables are judged by the
# sign-off command with every other check. They are printed here for the run
# records, and a functional report without them fails.
def check_gating(reports, failures):
    for (mode, corner), report in reports.items():
        gating = report["gating"]
        for check in ("setup", "hold"):
            result = gating.get(check)
            if result is None or result["slack"] is None:
                if mode == "func":
                    failures.append(f"{mode} {corner}: no {check} check at a clock gate enable")
                continue
            figure(f"gating_{check}_slack_{mode}_{corner}_ps", f"{result['slack']:.1f}")
            print(f"  {mode} {corner} {check}: {result['startpoint']} to {result['endpoint']},"
                  f" {result['gates']} gates")


# The change of scan_en between shift and capture, which neither sign-off
# mode times, must meet the budget of the scan ports at every corner.
def check_scan_enable(reports, failures):
    for (mode, corner), report in reports.items():
        if mode != "shift":
            continue
        for check in ("setup", "hold"):
            result = report["scanenable"].get(check)
            if result is None:
                failures.append(f"{mode} {corner}: no {check} check from scan_en")
                continue
            figure(f"scan_enable_{check}_slack_{corner}_ps", f"{result['slack']:.1f}")
            if result["slack"] < 0:
                failures.append(f"{mode} {corner}: scan_en {check} slack {result['slack']:.1f} ps"
                                f" at {result['endpoint']}")


CHECKS = {"hold": check_hold, "clock": check_clock, "sram": check_sram, "gating": check_gating,
          "scan-enable": check_scan_enable}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judge the timing reports of the target checks.")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--reports", required=True, help="folder of timing_MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--insertion-goal", action="append", default=[], metavar="CLOCK:CORNER:PS",
                        help="a grade's goal on the insertion delay of one clock at one corner")
    arguments = parser.parse_args()
    for goal in arguments.insertion_goal:
        try:
            clock, corner, value = goal.split(":")
            INSERTION_GOALS[(clock, corner)] = float(value)
        except ValueError:
            print(f"cannot read the insertion goal {goal}")
            print("FAIL")
            return 1

    reports = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                reports[(mode, corner)] = read_report(arguments.reports, mode, corner)
            except ReportError as error:
                print(error)
                print("FAIL")
                return 1
    layouts = sorted({report["layout"] for report in reports.values()})
    print(f"layout {' '.join(layouts)}")
    if len(layouts) > 1:
        print("the reports come from different layouts")
        print("FAIL")
        return 1

    failures = []
    CHECKS[arguments.check](reports, failures)
    for text in failures:
        print(text)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
