#!/usr/bin/env python3
# ============================================================================
# gate_list.py  Clock gate probes for the four-state check
# ============================================================================

import argparse
import re
import sys

GATE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--style", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        names = [match.group(2).lstrip("\\") for match in GATE.finditer(handle.read())]
    if not names:
        sys.exit("gate_list: no clock gate in " + args.netlist)

    # Each gate's output is sampled in the high phase of its own input clock,
    # where an unknown latch shows. In the low phase the output is 0 anyway.
    lines = ["localparam int GATES = {};".format(len(names))]
    for index, name in enumerate(names):
        if args.style == "rtl":
            path = "{}.{}".format(args.scope, name)
        else:
            path = "{}.\\{} ".format(args.scope, name)
        lines.append("always @(posedge {0}.CLK) if (checking) #(0.1) "
                     "if ($isunknown({0}.GCLK)) report(\"{1}\", $sformatf(\"%b\", {0}.GCLK));"
                     .format(path, name))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
