#!/usr/bin/env python3
"""scripts/view_digest.py on small views written here: two writes that differ
only in their dates give one digest, and a changed coordinate, a changed
capacitance, a cut-off stream or a second *DATE line does not pass."""
import os
import struct
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "view_digest.py")


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def gds(date, x=1000):
    stamp = struct.pack(">12h", *date, *date)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),                 # HEADER
        record(0x01, 0x02, stamp),                                  # BGNLIB
        record(0x02, 0x06, b"LIB\0"),                               # LIBNAME
        record(0x03, 0x05, bytes(16)),                              # UNITS
        record(0x05, 0x02, stamp),                                  # BGNSTR
        record(0x06, 0x06, b"TOP\0"),                               # STRNAME
        record(0x08, 0x00),                                         # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", 1)),                   # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),                   # DATATYPE
        record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, x, 0, x, 0, 0)),  # XY
        record(0x11, 0x00),                                         # ENDEL
        record(0x07, 0x00),                                         # ENDSTR
        record(0x04, 0x00),                                         # ENDLIB
    ]) + bytes(6)


def spef(date, cap="0.00123"):
    return (f'*SPEF "ieee 1481-1999"\n*DESIGN "t"\n*DATE "{date}"\n*VENDOR "v"\n\n'
            f"*D_NET n1 {cap}\n*CONN\n*END\n").encode()


def digest(folder, name, data):
    path = os.path.join(folder, name)
    with open(path, "wb") as file:
        file.write(data)
    run = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
    return run.returncode, run.stdout.split()[0] if run.returncode == 0 else run.stderr.strip()


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        cases = [
            ("gds dates", gds((2026, 12, 23, 23, 57, 52)), gds((2027, 1, 2, 3, 4, 5)), True),
            ("gds coordinate", gds((2026, 12, 23, 23, 57, 52)), gds((2026, 12, 23, 23, 57, 52), x=1001), False),
            ("spef dates", spef("23:57:52 Wednesday December 23, 2026"), spef("01:02:03 Friday January 1, 2027"), True),
            ("spef capacitance", spef("x"), spef("x", cap="0.00124"), False),
        ]
        for name, one, other, same in cases:
            (status_one, first), (status_other, second) = digest(folder, "a", one), digest(folder, "b", other)
            if status_one or status_other or (first == second) != same:
                failures.append(f"{name}: {first} / {second}, expected {'equal' if same else 'different'} digests")
        for name, data in [("cut-off gds", gds((2026, 1, 1, 0, 0, 0))[:-20]),
                           ("spef with two dates", spef("x").replace(b'*VENDOR', b'*DATE "y"\n*VENDOR'))]:
            status, text = digest(folder, "c", data)
            if status == 0:
                failures.append(f"{name}: gave a digest ({text}) instead of an error")
    for failure in failures:
        print("VIEW DIGEST TEST FAIL", failure)
    if not failures:
        print("VIEW DIGEST TEST PASS: dates ignored, a changed coordinate or capacitance seen, bad views refused")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
