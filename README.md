# Edenite-DM

Edenite-DM (`dm_top`) is the distribution matcher of the PCS-16QAM transmit
path of a 136 GBd coherent-optics DSP. It turns each 49-bit FEC payload index
into 64 amplitudes from {1, 3} with at most 16 outer amplitudes, and delivers
8 amplitudes per clock. Eight unranking lanes, each with its own 256x128 count
table SRAM, work on four interleaved blocks each. The block is implemented flat
in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Placed dm_top](runs/place.png)

The picture is the placed design of run r05: the SRAM row along the north edge
in four facing pairs, the keep-out in the northeast corner, and the logic in
the channels and the band below the row.

## Targets and results

Figures come from commit `05b2801` unless the run says otherwise.
Placed figures use placement parasitics and ideal clocks, so they are not
sign-off figures. SRAM timing rests on the typical-only fakeram view with its
10% derate, so every SRAM figure is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| amplitudes | bit-exact against the model | 12 bench runs pass, every amplitude checked | `signoff --only bench` |
| throughput | 8 amplitudes per clock | 8.000 | bench workload |
| latency | at most 262 cycles | 257 for every block | bench, all runs |
| core clock, func, SS | 941 ps, WNS >= 0 | +155.7 ps placed | r05 |
| scan shift, SS | 10 ns | +659.0 ps placed | r05 |
| hold at SS and FF | >= 0 | not repaired before the clock tree | open |
| gate-level simulation | every run, synthesized and placed netlist | 24 of 24 | `signoff --only gatesim` |
| coverage | 90% of lines and branches | 100% lines, 100% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| outline | 2:1 at 54% starting utilization | 253.8 x 126.9 um, 53.83% | r02 |
| keep-out | NE, W/5 x H/3, empty | 50.76 x 42.39 um, empty | `make check_floorplan` |
| SRAM channels | >= 13 um (DR1) | 16.78 um, 14.58 um of rows | r02 |
| cells | estimate 50,000 | 26,309 synthesized, 26,141 placed | r01, r05 |
| Vt mix | SLVT <= 32%, RVT >= 30% | SLVT 17.8%, RVT 51.2% placed, before closure | `make check-vt` |
| scan | full scan, 9 chains | 6,479 flops, chains of 759 to 760 and 401 | `make check-scan` |
| IR drop | 3% per rail with 3 mW per SRAM | not run | open |
| TT leakage | before and after recovery | not run | open |
| sign-off | SIGNOFF PASS | not run in full | open |

## Status

Closed: the specification, the reference model and its vectors, the RTL at
full size, the self-checking bench (function, gate-level, coverage and mutant
checks pass), the constraints of both modes, and the flow through placement on
the designed floorplan, with placed timing met in both modes at SS.

Open: clock tree, routing, GDS, the full `signoff` run, hold at FF, IR drop,
leakage recovery and the hand-off views. The design is not signed off.

## RTL freeze

The RTL is frozen at commit 05b2801. Its scan netlist (26,309 cells,
4,174.4 um2 of standard cells) fixes the outline at 54% starting utilization:
a die of 253.800 x 126.900 um, 32,207 um2, with a core of 249.48 x 122.58 um.
From here on an RTL change needs a reason from a report, a review or a failing
test.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the model and the committed test cases, runs
`signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants`,
the two-instance start test, the flow through placement, the floorplan and
scan check with its own failing case, `signoff run --early` on the placed
database, and the project's own checks (four-state reset, scan shift through
every chain, Vt mix and cell counts), each of which is also shown to fail on a
bad input. It takes about 12 minutes on 8 cores.

Other targets: `make flow` (synthesis to placement, timing reports and the
picture), and the stages `synth`, `scan`, `floorplan`, `pdn`, `global_place`
and `place`. A stage reruns when the content of one of its inputs changes.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, `openroad`, `yosys` (with `read_slang`), `verilator`,
`iverilog`, `klayout` and `python3`.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench and the two-instance bench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, the two-instance run and the checks' failing inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | floorplan, scan, reset, Vt, cell-count and skew checks, CI |
| `signoff/` | `dm_top.toml` and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
