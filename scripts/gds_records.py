#!/usr/bin/env python3
"""GDS checksum without time stamps"""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the modification and access times of the library
# and of each structure; their twelve date words are left out of the sum.
DATED = {0x0102, 0x0502}
ENDLIB = 0x0400
STRNAME = 0x0606


def records_sum(path):
    digest = hashlib.sha256()
    structures = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if len(header) < 4:
                raise SystemExit(f"FAIL gds-records: {path} ends without ENDLIB")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise SystemExit(f"FAIL gds-records: {path} has a record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"FAIL gds-records: {path} is cut inside a record")
            digest.update(header)
            if kind not in DATED:
                digest.update(body)
            if kind == STRNAME:
                structures += 1
            if kind == ENDLIB:
                return digest.hexdigest(), structures


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_records.py GDS...")
    for path in sys.argv[1:]:
        checksum, structures = records_sum(path)
        print(f"{checksum}  {structures} structures  {path}")


if __name__ == "__main__":
    main()
