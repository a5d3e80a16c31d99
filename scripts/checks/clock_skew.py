#!/usr/bin/env python3
import concurrent.futures
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SRAM_OFFSET_PS = 45.0   # least SRAM clock lead at the fast corner
LANES = 8


def fail(reason):
    print(f"SKEW FAIL: {reason}")
    sys.exit(1)


# The kit gives the falling CLK to GCLK arc of every ICG the condition
# ENA | SE. With SE held at 1 in shift mode, OpenSTA then disables the rising
# arc as well, and every register behind a clock gate loses its clock. The
# sequential libraries are therefore read from copies without that condition.
def liberty(platform, corner, out):
    match = re.search(rf"^set platform\({corner.upper()}_LIB_FILES\) {{(.*)}}$", platform.read_text(), re.M)
    if not match or not match.group(1).split():
        fail(f"no {corner.upper()}_LIB_FILES in {platform}")
    files = []
    for name in match.group(1).split():
        path = pathlib.Path(name)
        if not path.is_file():
            fail(f"missing Liberty file {path}")
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else path.open()).read()
        mended, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
        if count:
            path = out / "liberty" / path.name.removesuffix(".gz")
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(mended)
        files.append(str(path))
    return files


def session(database, spef, libraries, out, mode, corner):
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ, DB=str(database), SPEF=str(spef or ""), LIBERTY=" ".join(libraries),
                       MODE=mode, CORNER=corner)
    with log.open("w") as handle:
        subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", str(HERE / "clock_skew.tcl")],
                       env=environment, stdout=handle, stderr=subprocess.STDOUT)
    return log


def main():
    # A routed database comes with the SPEF extracted from it; without one
    # the parasitics are estimated from placement.
    if len(sys.argv) not in (4, 5):
        fail("usage: clock_skew.py DATABASE FLOW_BUILD OUT_DIR [SPEF]")
    database, build, out = map(pathlib.Path, sys.argv[1:4])
    spef = pathlib.Path(sys.argv[4]) if len(sys.argv) == 5 else None
    if not shutil.which(os.environ.get("OPENROAD", "openroad")):
        fail("openroad not found")
    for name in (database, build / "platform.tcl") + ((spef,) if spef else ()):
        if not name.is_file():
            fail(f"missing input {name}")
    out.mkdir(parents=True, exist_ok=True)

    # SESSIONS
    # One openroad session for each mode and corner, two at a time.
    libraries = {corner: liberty(build / "platform.tcl", corner, out) for corner in CORNERS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        logs = list(pool.map(lambda job: session(database, spef, libraries[job[1]], out, *job),
                             [(mode, corner) for mode in MODES for corner in CORNERS]))

    problems = []
    rows = []
    offsets = []
    for log in logs:
        mode, corner = log.stem.split("_")
        text = log.read_text()
        tree = re.search(rf"^SKEW TREE {mode} {corner} ([01])$", text, re.M)
        parasitics = re.search(rf"^SKEW PARASITICS {mode} {corner} (extracted|estimated)$", text, re.M)
        if not tree or not parasitics or (parasitics.group(1) == "extracted") != bool(spef):
            problems.append(f"{mode} {corner}: no result, see {log}")
            continue
        if tree.group(1) == "0":
            problems.append(f"{mode} {corner}: no clock tree, a clock port drives registers directly")

        # port registers
        found = re.findall(rf"^SKEW ROW {mode} {corner} (\S+) (.+)$", text, re.M)
        if sorted(clock for clock, _ in found) != ["clk", "ring_clk"]:
            problems.append(f"{mode} {corner}: port register rows missing, see {log}")
        for clock, figures in found:
            fields = figures.split()
            if fields[0] == "-":
                problems.append(f"{mode} {corner} {clock}: no port register has a clock arrival")
                continue
            count, mean, earliest, latest, spread, limit, missing = int(fields[0]), *map(float, fields[1:6]), int(fields[6])
            rows.append((mode, corner, clock, count, mean, earliest, latest, spread, limit))
            if spread > limit:
                problems.append(f"{mode} {corner} {clock}: port register spread {spread:.1f} ps over {limit:.1f} ps")
            if missing:
                problems.append(f"{mode} {corner} {clock}: {missing} port registers have no clock arrival")

        # SRAM clock lead
        leads = re.findall(rf"^SKEW SRAM {mode} {corner} (\d+) (\S+) (\S+) (\S+)$", text, re.M)
        if len(leads) != LANES or any(lead[3] == "-" for lead in leads):
            problems.append(f"{mode} {corner}: SRAM clock arrivals missing for some of the {LANES} lanes")
            continue
        lane, _, _, lead = min(leads, key=lambda item: float(item[3]))
        offsets.append((mode, corner, int(lane), float(lead), max(float(item[3]) for item in leads)))
        if corner == "fast" and float(lead) < SRAM_OFFSET_PS:
            problems.append(f"{mode} {corner}: SRAM of lane {lane} leads its lane registers by {float(lead):.1f} ps, "
                            f"less than {SRAM_OFFSET_PS:.0f} ps")

    # REPORT
    print(f"parasitics: {'extracted, ' + str(spef) if spef else 'estimated from placement'}")
    print(f"{'mode':6} {'corner':6} {'clock':9} {'regs':>5} {'mean':>8} {'min':>8} {'max':>8} {'spread':>7} {'limit':>6}  (ps)")
    for mode, corner, clock, count, mean, earliest, latest, spread, limit in rows:
        print(f"{mode:6} {corner:6} {clock:9} {count:5d} {mean:8.1f} {earliest:8.1f} {latest:8.1f} {spread:7.1f} {limit:6.1f}")
    print(f"{'mode':6} {'corner':6} SRAM clock lead over the lane registers, least (lane) and most (ps)")
    for mode, corner, lane, least, most in offsets:
        print(f"{mode:6} {corner:6} {least:.1f} (lane {lane}), {most:.1f}")

    worst = max(rows, key=lambda row: row[7] / row[8], default=None)
    summary = (f"worst port register spread {worst[7]:.1f} ps against {worst[8]:.1f} ps ({worst[0]} {worst[1]} {worst[2]})"
               if worst else "no port register spread")
    fast = [item for item in offsets if item[1] == "fast"]
    summary += (f"; least SRAM clock lead at the fast corner {min(item[3] for item in fast):.1f} ps against {SRAM_OFFSET_PS:.0f} ps"
                if fast else "; no SRAM clock lead at the fast corner")
    if problems:
        print("\n".join(problems))
        fail(f"{len(problems)} problems; {summary}")
    print(f"SKEW PASS: {summary}")


main()
