#!/usr/bin/env python3
# ============================================================================
# lef_pins.py  Pins of two LEF abstracts compared
# ============================================================================

import argparse
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    lines = []
    with open(path) as lef:
        for text in lef:
            words = text.split()
            if name is None:
                if len(words) == 2 and words[0] == "PIN":
                    name = words[1]
                    lines = []
            elif words == ["END", name]:
                pins[name] = lines
                name = None
            else:
                lines.append(" ".join(words))
    if name is not None:
        raise ValueError(f"{path}: PIN {name} has no END")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    try:
        base = read_pins(args.base)
        eco = read_pins(args.eco)
    except (OSError, ValueError) as error:
        print(f"cannot read the abstracts: {error}")
        print("FAIL")
        return 1

    print(f"base  {args.base}: {len(base)} pins")
    print(f"eco   {args.eco}: {len(eco)} pins")
    missing = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    for label, names in (("missing", missing), ("added", added), ("changed", changed)):
        for name in names[:10]:
            print(f"{label:8} {name}")
    failed = not base or missing or added or changed
    verdict = "FAIL" if failed else "ok  "
    print(f"{verdict}  every pin of the base abstract equal in the revision's "
          f"({len(missing)} missing, {len(added)} added, {len(changed)} changed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
