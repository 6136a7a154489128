#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_digest.py
# Content digest of a GDS file without its timestamps
# ----------------------------------------------------------------------

"""Prints the SHA-256 of a GDSII stream with the dates of BGNLIB and
BGNSTR records zeroed, so that two writes of the same layout agree.

With --expect FILE, each argument's digest is compared with the line of
FILE that names the same argument, and any difference or missing line
fails (exit 1). An unreadable stream is an error (exit 2).
"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, record, kind = struct.unpack(">HBB", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"broken record at byte {offset}")
        body = data[offset + 4:offset + length]
        if record in (BGNLIB, BGNSTR):
            body = bytes(len(body))
        sha.update(struct.pack(">HBB", length, record, kind) + body)
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--expect")
    args = parser.parse_args()

    found = {}
    for path in args.gds:
        try:
            found[path] = digest(path)
        except (OSError, ValueError) as error:
            print(f"GDS DIGEST ERROR: {path}: {error}")
            return 2
        print(f"{found[path]}  {path}")

    if not args.expect:
        return 0
    expected = {}
    with open(args.expect) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                value, name = line.split()
                expected[name] = value
    failed = False
    for path, value in found.items():
        if path not in expected:
            print(f"GDS DIGEST FAIL: {path} has no expected digest in {args.expect}")
            failed = True
        elif expected[path] != value:
            print(f"GDS DIGEST FAIL: {path} differs from {args.expect}")
            failed = True
    if failed:
        return 1
    print(f"GDS DIGEST MATCH: {len(found)} layouts as in {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
