#!/usr/bin/env python3
"""Writes the design description of each speed grade other than base.

designs/GRADE.json is design.json with the core clock's period_ns and
target_ns set to the grade's period, so that sign-off's bench and its power
workload run at the period that the grade signs off. Nothing else differs.
The files are generated: edit design.json or the period table here, and run
this script again (CI fails if a committed file differs from what it
writes).

    python3 scripts/grade_design.py [--out designs]
"""
import argparse
import json
import os
import re
import sys

# Core clock period of each grade in ns, as constraints/func.sdc states it.
GRADES = {"g1125": 0.888}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="designs")
    args = parser.parse_args()
    with open("design.json") as file:
        text = file.read()
    base = json.loads(text)
    os.makedirs(args.out, exist_ok=True)
    for grade, period in GRADES.items():
        # The clk entry is rewritten in place, so that the file keeps
        # design.json's layout and a diff shows the one line.
        pattern = re.compile(r'\{"port": "clk", "period_ns": [0-9.]+, "target_ns": [0-9.]+\}')
        if len(pattern.findall(text)) != 1:
            sys.exit("grade_design: design.json has no single clk line in its usual form")
        grade_text = pattern.sub(f'{{"port": "clk", "period_ns": {period}, "target_ns": {period}}}', text)
        design = json.loads(grade_text)
        expected = dict(base)
        expected["clocks"] = [dict(clock, period_ns=period, target_ns=period) if clock["port"] == "clk" else clock
                              for clock in base["clocks"]]
        if design != expected:
            sys.exit("grade_design: the rewritten file differs from design.json in more than the clk period")
        path = os.path.join(args.out, grade + ".json")
        with open(path, "w") as file:
            file.write(grade_text)
        print(f"grade_design: wrote {path} (clk {period} ns)")


if __name__ == "__main__":
    main()
