#!/usr/bin/env python3
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PATTERN_LENGTH = 64


def fail(reason):
    print(f"SCAN FAIL: {reason}")
    sys.exit(1)


def pattern(cycle, chain):
    if cycle == 8 + 2 * chain:
        return 1
    if 32 <= cycle < PATTERN_LENGTH:
        return 1 - cycle % 2
    return 0


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines()[1:]:
        if "broken" in line:
            fail(f"chain {line}")
        fields = line.split()
        if len(fields) < 3:
            fail(f"unreadable line in {path}: {line!r}")
        chains[int(fields[0])] = (int(fields[1]), int(fields[2]) % 2)
    if sorted(chains) != list(range(9)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to 8")
    return chains


def arrival(samples, chain, inverted):
    expected = "".join(str(pattern(cycle, chain) ^ inverted) for cycle in range(PATTERN_LENGTH))
    for delay in range(len(samples) - PATTERN_LENGTH + 1):
        if "".join(samples[delay:delay + PATTERN_LENGTH]) == expected:
            return delay
    return None


def main():
    if len(sys.argv) < 4:
        fail("usage: scan_check.py CHAINS OUT_DIR NETLIST_AND_MODELS...")
    chain_file = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    files = sys.argv[3:]
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    for name in [chain_file, *files]:
        if not pathlib.Path(name).is_file() or pathlib.Path(name).stat().st_size == 0:
            fail(f"missing input {name}")
    chains = read_chains(chain_file)

    # SIMULATION
    out.mkdir(parents=True, exist_ok=True)
    cycles = max(length for length, _ in chains.values()) + PATTERN_LENGTH + 16
    compile_log = out / "compile.log"
    sim_log = out / "sim.log"
    with compile_log.open("w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(out / "sim.vvp"),
                                str(HERE / "scan_tb.sv"), str(HERE / "cell_models.v"), *files],
                               stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        fail(f"iverilog failed, see {compile_log}")
    with sim_log.open("w") as log:
        ran = subprocess.run(["vvp", "-n", str(out / "sim.vvp"), f"+cycles={cycles}"],
                             stdout=log, stderr=subprocess.STDOUT)
    if ran.returncode:
        fail(f"vvp failed, see {sim_log}")

    # SAMPLES
    # %b prints scan_out[8] first.
    samples = {chain: [] for chain in chains}
    done = False
    for line in sim_log.read_text().splitlines():
        if match := re.fullmatch(r"OUT (\d+) ([01xzXZ]{9})", line):
            if int(match.group(1)) != len(samples[0]):
                fail(f"sample {match.group(1)} out of order in {sim_log}")
            for chain in chains:
                samples[chain].append(match.group(2)[8 - chain].lower())
        elif line == f"SHIFT DONE {cycles}":
            done = True
    if not done or len(samples[0]) != cycles:
        fail(f"the shift did not finish, {len(samples[0])} of {cycles} samples in {sim_log}")

    # CHAINS
    problems = []
    for chain, (length, inverted) in sorted(chains.items()):
        delay = arrival(samples[chain], chain, inverted)
        polarity = "inverted" if inverted else "true"
        if delay is None:
            other = arrival(samples[chain], chain, 1 - inverted)
            flipped = "true" if inverted else "inverted"
            seen = f"came out {flipped} after {other} cycles" if other is not None else "never came out"
            print(f"chain {chain}: {length} flops, {polarity} expected, pattern {seen}")
            problems.append(chain)
        else:
            print(f"chain {chain}: {length} flops, {polarity}, pattern came out after {delay} cycles")
            if delay != length:
                problems.append(chain)

    lengths = " ".join(str(chains[chain][0]) for chain in sorted(chains))
    if problems:
        fail(f"wrong chains: {' '.join(map(str, problems))}; lengths {lengths}")
    print(f"SCAN PASS: 9 chains of {lengths} flops ({sum(length for length, _ in chains.values())} in all), "
          f"each pattern came out after exactly the chain length with the expected polarity, {cycles} shift cycles")


main()
