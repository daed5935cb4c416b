#!/usr/bin/env python3
"""Print a digest of each GDS file's records with the dates of the library
and cell headers left out, so that two streams of one layout compare equal."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

status = 0
for path in arguments.gds:
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.sha256()
    records = 0
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        size, kind = struct.unpack(">HH", data[offset:offset + 4])
        if size < 4 or offset + size > len(data):
            break
        record = data[offset:offset + size]
        # the header dates change with every stream-out
        if kind >> 8 in (BGNLIB, BGNSTR):
            record = record[:4]
        digest.update(record)
        records += 1
        offset += size
        if kind >> 8 == ENDLIB:
            ended = True
            break
    if not ended:
        print(f"{path}: no ENDLIB record after {records} records, not a whole GDS file", file=sys.stderr)
        status = 1
        continue
    print(f"{digest.hexdigest()[:16]}  {records:9d} records  {path}")
sys.exit(status)
