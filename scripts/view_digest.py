#!/usr/bin/env python3
"""MD5 of a GDS or SPEF view with its write date left out.

The GDS writer stores the time of writing in the BGNLIB and BGNSTR records
(two dates of six 16-bit numbers each), and the SPEF writer a *DATE line in
the header. Everything else in both views is the same on a rebuild of the
same database, so this digest compares rebuilds: the GDS digest is taken
over every record with those date fields set to zero, the SPEF digest over
every line but *DATE. Any other difference, a byte in a coordinate or a
capacitance, changes the digest.

    python3 scripts/view_digest.py FILE...      prints "DIGEST  FILE" per file

A file that is neither a well-formed GDS stream (records to ENDLIB) nor a
SPEF with exactly one *DATE line in its header is an error, not a digest.
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def gds_digest(data):
    digest = hashlib.md5()
    position, dated, ended = 0, 0, False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"a record header is cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"a record of length {length} at byte {position} does not fit")
        record = bytearray(data[position:position + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"a BGNLIB or BGNSTR record of {length} bytes at byte {position}; 28 expected")
            record[4:28] = bytes(24)
            dated += 1
        digest.update(record)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if any(data[position:]):  # Writers may pad the stream with zeros.
        raise ValueError(f"non-zero bytes after ENDLIB at byte {position}")
    if not dated:
        raise ValueError("no BGNLIB record")
    return digest.hexdigest()


def spef_digest(data):
    lines = data.split(b"\n")
    if not lines or not lines[0].startswith(b"*SPEF"):
        raise ValueError("the first line is not *SPEF")
    header_end = next((number for number, line in enumerate(lines) if line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET"))), len(lines))
    dates = [number for number, line in enumerate(lines[:header_end]) if line.startswith(b"*DATE")]
    if len(dates) != 1:
        raise ValueError(f"{len(dates)} *DATE lines in the header; one expected")
    digest = hashlib.md5()
    for number, line in enumerate(lines):
        if number != dates[0]:
            digest.update(line + b"\n")
    return digest.hexdigest()


def main(paths):
    if not paths:
        sys.exit(__doc__)
    status = 0
    for path in paths:
        try:
            with open(path, "rb") as file:
                data = file.read()
            kind = spef_digest if data.startswith(b"*SPEF") else gds_digest
            print(f"{kind(data)}  {path}")
        except (OSError, ValueError, struct.error) as error:
            print(f"view_digest: {path}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
