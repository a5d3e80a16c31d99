#!/usr/bin/env python3
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
LANES = 8
PARTS = ("u_lane", "u_rob", "u_ram")


def fail(reason):
    print(f"CELLS FAIL: {reason}")
    sys.exit(1)


def count(design, platform, top, log):
    environment = dict(os.environ, DESIGN=str(design), PLATFORM=str(platform), TOP=top)
    with open(log, "w") as handle:
        subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", str(HERE / "cell_counts.tcl")],
                       env=environment, stdout=handle, stderr=subprocess.STDOUT)
    counts = collections.Counter()
    lines = pathlib.Path(log).read_text().splitlines()
    for line in lines:
        if line.startswith("COUNT ERROR"):
            fail(f"{design}: {line[12:]}")
    if "COUNT DONE" not in lines:
        fail(f"the count of {design} did not finish, see {log}")
    for line in lines:
        if match := re.fullmatch(r"COUNT (macro|physical|cell) (.+) (\d+)", line):
            counts[match.group(1), match.group(2)] += int(match.group(3))
    if not counts:
        fail(f"no counts from {design}, see {log}")
    return counts


def lane_cells(counts, lane, part=None):
    return sum(value for (kind, group), value in counts.items()
               if kind == "cell" and group.startswith(f"lane {lane} ") and (part is None or group.endswith(f" {part}")))


def problems_of(label, counts):
    problems = []
    for lane in range(LANES):
        for part in ("u_lane", "u_rob"):
            if not lane_cells(counts, lane, part):
                problems.append(f"{label} lane[{lane}].{part} has no cells")
        srams = counts["macro", f"lane {lane} u_ram"]
        if srams != 1:
            problems.append(f"{label} lane[{lane}].u_ram holds {srams} SRAMs")
    extra = {group for (_, group) in counts if re.match(r"lane (\d+)", group) and int(group.split()[1]) >= LANES}
    if extra:
        problems.append(f"{label} has cells in {', '.join(sorted(extra))}")
    if sum(value for (kind, group), value in counts.items() if kind == "macro") != LANES:
        problems.append(f"{label} does not hold exactly {LANES} macros")
    return problems


# RST simple table, one column per design
def table(columns):
    rows = []
    for lane in range(LANES):
        rows.append([f"lane[{lane}]"] + [lane_cells(counts, lane) for counts in columns.values()])
    for part in PARTS:
        values = []
        for counts in columns.values():
            each = [lane_cells(counts, lane, part) for lane in range(LANES)]
            values.append(f"{min(each)} to {max(each)}")
        rows.append([f"{part} per lane"] + values)
    units = sorted({group for counts in columns.values() for (kind, group) in counts if group.startswith("unit ")})
    for unit in units:
        rows.append([unit[5:]] + [counts["cell", unit] for counts in columns.values()])
    rows.append(["top level"] + [counts["cell", "top"] for counts in columns.values()])
    rows.append(["all lanes"] + [sum(lane_cells(counts, lane) for lane in range(LANES)) for counts in columns.values()])
    rows.append(["standard cells"] + [sum(v for (k, _), v in counts.items() if k == "cell") for counts in columns.values()])
    rows.append(["SRAM macros"] + [sum(v for (k, _), v in counts.items() if k == "macro") for counts in columns.values()])
    rows.append(["taps, fill and decap"] + [sum(v for (k, _), v in counts.items() if k == "physical") for counts in columns.values()])

    header = ["unit", *columns]
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 5:
        fail("usage: cell_counts.py SYNTH_NETLIST PLACED_DB PLATFORM_TCL OUT_DIR")
    synthesized, placed, platform, out = map(pathlib.Path, sys.argv[1:])
    if not shutil.which(os.environ.get("OPENROAD", "openroad")):
        fail("openroad not found")
    for name in (synthesized, placed, platform):
        if not name.is_file():
            fail(f"missing input {name}")
    out.mkdir(parents=True, exist_ok=True)
    top = os.environ.get("TOP", "dm_top")
    columns = {"synthesized": count(synthesized, platform, top, out / "synthesized.log"),
               "placed": count(placed, platform, top, out / "placed.log")}

    text = table(columns)
    (out / "cell_counts.rst").write_text(text)
    print(text, end="")
    problems = [problem for label, counts in columns.items() for problem in problems_of(label, counts)]
    if problems:
        fail(f"{len(problems)} problems, first: {problems[0]}")
    totals = [sum(v for (k, _), v in counts.items() if k == "cell") for counts in columns.values()]
    lanes = [round(sum(lane_cells(counts, lane) for lane in range(LANES)) / LANES) for counts in columns.values()]
    print(f"CELLS PASS: {totals[0]} standard cells synthesized, {totals[1]} placed; "
          f"{lanes[0]} and {lanes[1]} a lane on average; one SRAM in each of {LANES} lanes; table in {out / 'cell_counts.rst'}")


main()
