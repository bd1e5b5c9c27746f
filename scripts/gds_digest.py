#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structures set to zero.

A GDS writer stamps the time of writing into every BGNLIB and BGNSTR record,
so two writes of the same layout differ in those bytes only. This digest reads
the stream record by record, zeroes those dates, and hashes the rest, so that
two GDS files of one layout give one digest.
usage: gds_digest.py GDS [GDS ...]
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha256()
    ended = False
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) != 4:
                raise SystemExit(f"{path}: stream ends inside a record header")
            length, kind = struct.unpack(">HB", head[:3])
            if length < 4:
                raise SystemExit(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"{path}: stream ends inside a record")
            if kind in (BGNLIB, BGNSTR):
                body = bytes(len(body))
            sha.update(head + body)
            if kind == ENDLIB:
                ended = True
                break
    if not ended:
        raise SystemExit(f"{path}: no ENDLIB record")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
