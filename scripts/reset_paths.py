#!/usr/bin/env python3
# ============================================================================
# reset_paths.py  Asynchronous reset nets reaching synchronous inputs
# ============================================================================

"""Fails when an asynchronously asserted net reaches a synchronous input.

The RTL is read by Yosys in functional mode (scan_mode tied to 0) and
flattened. The sources are the reset pins and the outputs of every flop
with an asynchronous set or reset. Each is followed forward through
combinational cells. Reaching the data, enable or synchronous reset pin of
a clocked flop, or an input of a macro or cell model other than its clock,
is a fault, except at the first stage of a reset synchronizer.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr"}
CLOCKED_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff"}
CLOCK_PINS = {"CLK", "clk", "clock", "CLOCK"}
RESET_PINS = ["rst_core_n", "rst_d2d_n"]

# The first stage of each reset synchronizer samples the pin on purpose.
ALLOWED = re.compile(r"u_rst_[a-z0-9_]+\.stages\[0\]")


def yosys(script_text, work, name):
    script = os.path.join(work, name + ".ys")
    with open(script, "w") as handle:
        handle.write(script_text)
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("reset_paths: Yosys failed")


def run_yosys(files, macros, cells, top, work):
    reads = "".join(f"read_verilog -lib {name}\n" for name in macros + cells)
    reads += "read_verilog " + " ".join(files) + "\n"

    # The top's ports, for a wrapper that ties scan_mode low
    ports_json = os.path.join(work, "ports.json")
    yosys(reads + f"hierarchy -top {top}\nproc\nwrite_json {ports_json}\n", work, "ports")
    ports = json.load(open(ports_json))["modules"][top]["ports"]
    if "scan_mode" not in ports:
        raise SystemExit("reset_paths: the top has no port scan_mode")
    wrapper = os.path.join(work, "functional_top.v")
    names = [name for name in ports if name != "scan_mode"]
    with open(wrapper, "w") as handle:
        handle.write("module functional_top (" + ", ".join(names) + ");\n")
        for name in names:
            width = len(ports[name]["bits"])
            direction = ports[name]["direction"]
            handle.write(f"    {direction} [{width - 1}:0] {name};\n")
        handle.write(f"    {top} u_top (" + ", ".join(f".{name}({name})" for name in names))
        handle.write(", .scan_mode(1'b0));\nendmodule\n")

    netlist = os.path.join(work, "netlist.json")
    yosys(reads + f"read_verilog {wrapper}\nhierarchy -top functional_top\n"
          f"proc\nflatten\nopt -purge\nwrite_json {netlist}\n", work, "netlist")
    with open(netlist) as handle:
        return json.load(handle)


def check(netlist):
    module = netlist["modules"]["functional_top"]
    cells = module["cells"]
    drivers = {}
    readers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    drivers[bit] = (name, pin)
                else:
                    readers.setdefault(bit, []).append((name, pin))

    sources = []
    for pin in RESET_PINS:
        if pin not in module["ports"]:
            raise SystemExit(f"reset_paths: the top has no port {pin}")
        sources += [bit for bit in module["ports"][pin]["bits"] if isinstance(bit, int)]
    for name, cell in cells.items():
        if cell["type"] in ASYNC_TYPES:
            sources += [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]

    # Flops are named by the register that they drive
    bit_names = {}
    for net, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                label = net if len(entry["bits"]) == 1 else f"{net}[{index}]"
                bit_names.setdefault(bit, label.replace("\\", ""))

    def cell_label(name, cell):
        for pin in ("Q", "GCLK", "rd_out"):
            for bit in cell["connections"].get(pin, []):
                if bit in bit_names:
                    return bit_names[bit]
        return name

    faults = set()
    seen = set(sources)
    work = list(sources)
    while work:
        bit = work.pop()
        for name, pin in readers.get(bit, []):
            cell = cells[name]
            kind = cell["type"]
            if kind in ASYNC_TYPES:
                continue
            if kind in CLOCKED_TYPES or not kind.startswith("$"):
                label = cell_label(name, cell)
                if pin in CLOCK_PINS or ALLOWED.search(label):
                    continue
                faults.add(f"{label} ({kind}) pin {pin}")
                continue
            for out_pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(out_pin) != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in seen:
                        seen.add(out_bit)
                        work.append(out_bit)
    return faults, len(sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the RTL")
    parser.add_argument("--root", default=".", help="folder that the design's file names start from")
    parser.add_argument("--macro", action="append", default=[], help="macro model, read as a blackbox")
    parser.add_argument("--cells", action="append", default=[], help="cell models, read as blackboxes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = [os.path.join(args.root, name) for name in design["files"]]
    with tempfile.TemporaryDirectory() as work:
        netlist = run_yosys(files, args.macro, args.cells, design["top"], work)
    faults, source_count = check(netlist)

    with open(args.report, "w") as report:
        report.write(f"asynchronous sources: {source_count} nets\n")
        for fault in sorted(faults):
            report.write(f"FAULT {fault}\n")
        report.write(f"faults: {len(faults)}\n")
    if source_count == 0:
        print("reset_paths: no asynchronous source found")
        return 1
    if faults:
        print(f"reset_paths: {len(faults)} synchronous inputs reached by an asynchronous reset, see {args.report}")
        for fault in sorted(faults)[:10]:
            print(f"  {fault}")
        return 1
    print(f"reset_paths: no synchronous input reached from {source_count} asynchronous nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
