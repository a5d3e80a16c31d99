#!/usr/bin/env python3
import pathlib
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: cut_scan_link.py NETLIST CHAINS CHAIN OUT_NETLIST")
netlist, chains, chain, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3], pathlib.Path(sys.argv[4])

# The scan input of the chain's last register is tied low, which cuts the
# link from the register before it.
last = next(line.split()[4] for line in chains.read_text().splitlines() if line.split()[:1] == [chain])
name = last.replace("\\", "")
text, cuts = re.subn(r"(\\" + re.escape(name) + r"\s+\([^;]*?\.SI\()[^)]*(\))", r"\g<1>1'b0\2", netlist.read_text(), count=1)
if cuts != 1:
    sys.exit(f"cut_scan_link.py: no SI connection of {name} in {netlist}")
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
print(f"chain {chain}: SI of {name} tied low in {out}")
