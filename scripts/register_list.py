#!/usr/bin/env python3
# ============================================================================
# register_list.py  Register probes of the RTL for the testbench
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
         "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch"}


def read_design(top, rtl, libraries, liberty, json_path):
    cells = "".join("read_liberty -lib {}; ".format(path) for path in liberty)
    script = "{}read_verilog -sv {}; read_verilog -lib {}; hierarchy -top {}; proc; memory -nomap; " \
             "opt_clean; write_json {}".format(cells, " ".join(rtl), " ".join(libraries), top, json_path)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("register_list: synthesis front end failed\n" + result.stdout + result.stderr)
    with open(json_path) as handle:
        return json.load(handle)


def source_line(attributes):
    text = attributes.get("src", "").split("|")[0]
    match = re.match(r"(.*):(\d+)\.", text)
    if not match:
        return ""
    return "{}:{}".format(os.path.relpath(match.group(1)), match.group(2))


def declared_reg(attributes, sources={}):
    match = re.match(r"(.*):(\d+)\.", attributes.get("src", ""))
    if not match:
        return False
    path, line = match.group(1), int(match.group(2))
    if path not in sources:
        with open(path) as handle:
            sources[path] = handle.read().splitlines()
    return re.search(r"\breg\b", sources[path][line - 1]) is not None


# A register bit can carry several names (a port, an alias wire), and the
# one declared as reg in the module is preferred.
def module_registers(module):
    ports = set(module.get("ports", {}))
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        rank = (not declared_reg(net["attributes"]), name in ports, len(name))
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(rank + (name, index))

    registers = {}
    for cell in module["cells"].values():
        if cell["type"] not in FLOPS:
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                sys.exit("register_list: a register bit has no name")
            name, index = min(names[bit])[-2:]
            entry = registers.setdefault(name, {"bits": set(), "line": source_line(cell["attributes"])})
            entry["bits"].add(index)

    probes = []
    for name, entry in sorted(registers.items()):
        net = module["netnames"][name]
        width = len(net["bits"])
        if len(entry["bits"]) == width:
            probes.append((name, width, entry["line"]))
            continue

        # Only some bits of the net are registers: probe each run of them.
        offset = net.get("offset", 0)
        runs = []
        for index in sorted(entry["bits"]):
            if runs and runs[-1][1] == index - 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for low, high in runs:
            if net.get("upto"):
                select = "{}:{}".format(width - 1 - high + offset, width - 1 - low + offset)
            else:
                select = "{}:{}".format(high + offset, low + offset)
            probes.append(("{}[{}]".format(name, select), high - low + 1, entry["line"]))

    for cell in module["cells"].values():
        if cell["type"] != "$mem_v2":
            continue
        parameters = cell["parameters"]
        name = parameters["MEMID"].lstrip("\\")
        width = int(parameters["WIDTH"], 2)
        first = int(parameters["OFFSET"], 2)
        for word in range(first, first + int(parameters["SIZE"], 2)):
            probes.append(("{}[{}]".format(name, word), width, source_line(cell["attributes"])))
    return probes


def walk(design, module_name, path, found):
    module = design["modules"][module_name]
    for name, width, line in module_registers(module):
        found.append((path + name, width, line))
    for cell_name, cell in sorted(module["cells"].items()):
        child = design["modules"].get(cell["type"])
        if child is None or child["attributes"].get("blackbox"):
            continue
        walk(design, cell["type"], path + cell_name + ".", found)


def write_probes(found, scope, out):
    lines = []
    lines.append("// " + "=" * 76)
    lines.append("// {}  Register probes, written by register_list.py".format(os.path.basename(out)))
    lines.append("// " + "=" * 76)
    lines.append("")
    lines.append("localparam int REGISTERS = {};".format(len(found)))
    lines.append("")

    # Register names and lines
    lines.append("localparam string REGISTER_NAME [REGISTERS] = '{")
    lines.append(",\n".join('    "{}"'.format(name) for name, _, _ in found))
    lines.append("};")
    lines.append("")
    lines.append("localparam string REGISTER_LINE [REGISTERS] = '{")
    lines.append(",\n".join('    "{}"'.format(line) for _, _, line in found))
    lines.append("};")
    lines.append("")

    # One flag a bit, set once the bit has been known
    for index, (_, width, _) in enumerate(found):
        lines.append("bit [{}:0] register_seen_{};".format(width - 1, index))
    lines.append("")

    # A bit is known where v ^ v is 0, and the two-state copy keeps only those.
    lines.append("function automatic void sample_registers(input bit window);")
    lines.append("    bit [2047:0] known;")
    for index, (name, width, _) in enumerate(found):
        reference = "{}.{}".format(scope, name)
        lines.append("    known = {}'(~({} ^ {}));".format(width, reference, reference))
        lines.append("    note_register({}, window, {}'(~known) != 0, ({}'(~known) & register_seen_{}) != 0);"
                     .format(index, width, width, index))
        lines.append("    register_seen_{} |= known[{}:0];".format(index, width - 1))
    lines.append("endfunction")
    lines.append("")

    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="List the registers of the RTL as testbench probes.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the design instance")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", nargs="+", default=[], help="models read as black boxes")
    parser.add_argument("--liberty", nargs="+", default=[], help="cell libraries read as black boxes")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    design = read_design(arguments.top, arguments.rtl, arguments.lib, arguments.liberty, arguments.out + ".json")
    found = []
    walk(design, arguments.top, "", found)
    if not found:
        sys.exit("register_list: no registers found")
    write_probes(found, arguments.scope, arguments.out)
    print("register_list: {} registers, {} bits".format(len(found), sum(width for _, width, _ in found)))


if __name__ == "__main__":
    main()
