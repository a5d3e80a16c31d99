#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Each edit must match exactly once. The module is renamed so that the copy
# and the original can sit side by side in one miter.
MUTANTS = {
    "106": (
        "rtl/dm_table_write.sv",
        "dm_table_write_mutant.sv",
        [
            ("module dm_table_write (", "module dm_table_write_mutant ("),
            ("    if (capture) begin\n      table_write_address <= table_address;",
             "    if (!capture) begin\n      table_write_address <= table_address;"),
        ],
    ),
    # Stuck at 1 in byte group 22 alone, as in lane 6 of the mutant run
    "12": (
        "rtl/dm_rob.sv",
        "dm_rob_mutant.sv",
        [
            ("module dm_rob (", "module dm_rob_mutant ("),
            (".enable      (write_enable && ({write_slot, write_byte} == 5'(group))),",
             ".enable      ((group == 22 || write_enable) && ({write_slot, write_byte} == 5'(group))),"),
        ],
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out_dir", type=pathlib.Path)
    args = parser.parse_args()

    source, name, edits = MUTANTS[args.mutant]
    text = (ROOT / source).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"MUTATE FAIL: {source}: {old!r} matches {count} times, expected exactly once")
        text = text.replace(old, new)

    args.out_dir.mkdir(parents=True, exist_ok=True)
    out = args.out_dir / name
    out.write_text(f"// Written by formal/mutate.py from {source}, mutant {args.mutant}.\n" + text)
    print(f"mutant {args.mutant}: {out}")


if __name__ == "__main__":
    main()
