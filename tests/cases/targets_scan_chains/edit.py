#!/usr/bin/env python3
# ============================================================================
# edit.py  Tampered scan chain files from the flow's one
# ============================================================================

import argparse
import sys


def read_chains(path):
    chains = []
    for text in open(path):
        fields = text.split()
        if text.startswith("chain"):
            chains.append({"index": fields[1], "domain": fields[2], "flops": []})
        elif fields:
            chains[-1]["flops"].append(fields[0])
    return chains


def write_chains(path, chains):
    with open(path, "w") as output:
        for chain in chains:
            output.write(f"chain {chain['index']} {chain['domain']} {len(chain['flops'])}\n")
            for name in chain["flops"]:
                output.write(f"  {name}\n")


def main():
    parser = argparse.ArgumentParser(description="Write a bad scan chain file.")
    parser.add_argument("chains", help="chain file written by the stitch")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["long", "mixed", "swapped"], required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if len(chains) < 2:
        print(f"{arguments.chains} holds fewer than two chains")
        return 1
    first = chains[0]
    if arguments.fault == "long":
        # The first chain takes flops from the end of the second until it
        # holds 401.
        second = chains[1]
        while len(first["flops"]) < 401 and second["flops"]:
            first["flops"].append(second["flops"].pop())
    elif arguments.fault == "swapped":
        # Two neighbouring flops of the first chain trade places, as a list
        # written before the chain was re-ordered would show.
        first["flops"][1], first["flops"][2] = first["flops"][2], first["flops"][1]
    else:
        # The first chain trades its last flop for the last flop of a chain
        # of the other domain.
        other = next((chain for chain in chains if chain["domain"] != first["domain"]), None)
        if other is None:
            print(f"{arguments.chains} holds one clock domain only")
            return 1
        first["flops"][-1], other["flops"][-1] = other["flops"][-1], first["flops"][-1]
    write_chains(arguments.output, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
