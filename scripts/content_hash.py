#!/usr/bin/env python3
# ============================================================================
# content_hash.py  Content hashes of a routed DEF and GDS
# ============================================================================

import argparse
import hashlib
import struct
import sys

# GDS record types whose payload is a creation and access date
DATED_RECORDS = {0x01, 0x05}


def def_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_hash(path):
    # The writer stamps every library and structure with the time it ran,
    # so the dates are hashed as zeros.
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, record_type = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if record_type in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        position += length
        if record_type == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if records < 3:
        raise ValueError(f"{path}: only {records} records")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--check", help="file of recorded hashes to compare with")
    args = parser.parse_args()

    hashes = {"def": def_hash(args.def_path), "gds": gds_hash(args.gds)}
    for kind, value in hashes.items():
        print(f"{kind}  {value}")
    if not args.check:
        return 0

    recorded = {}
    with open(args.check) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[0] not in hashes:
                print(f"FAIL  unreadable line in {args.check}: {line.rstrip()}")
                return 1
            recorded[fields[0]] = fields[1]
    status = 0
    for kind, value in hashes.items():
        if kind not in recorded:
            print(f"FAIL  {args.check} holds no {kind} hash")
            status = 1
        elif recorded[kind] != value:
            print(f"FAIL  {kind} differs from the recorded base: {recorded[kind]}")
            status = 1
        else:
            print(f"ok    {kind} equals the recorded base")
    return status


if __name__ == "__main__":
    sys.exit(main())
