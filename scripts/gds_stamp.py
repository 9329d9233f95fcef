#!/usr/bin/env python3
"""Content stamp of a GDS file without its dates.

A GDS stream writes the time of writing into the library header (BGNLIB)
and into every structure (BGNSTR), so two streams of the same layout
differ in those fields alone. This prints the sha256 of the stream with
those date fields set to zero, and the count of records read, so that two
builds of one layout can be compared. Any other byte counts. A file that
does not parse as a GDS stream, down to its ENDLIB record, fails.

Usage: gds_stamp.py FILE [FILE ...]
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def stamp(path):
    digest = hashlib.sha256()
    records = 0
    ended = False
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: truncated record")
            if kind in (BGNLIB, BGNSTR):
                if len(body) != 24:
                    raise ValueError(f"{path}: date record of {len(body)} bytes")
                body = bytes(24)
            digest.update(header)
            digest.update(body)
            records += 1
            if kind == ENDLIB:
                ended = True
                # Padding after ENDLIB must be zeros; it counts as content.
                rest = stream.read()
                if rest.strip(b"\0"):
                    raise ValueError(f"{path}: data after ENDLIB")
                digest.update(rest)
                break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), records


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            value, records = stamp(path)
        except (OSError, ValueError) as error:
            print(f"gds_stamp: FAIL {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {records} records  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
