# Edenite-DM

Edenite-DM (`dm_top`) is the distribution matcher of the PCS-16QAM transmit
path of a 136 GBd coherent-optics DSP. It turns each 49-bit FEC payload index
into 64 amplitudes from {1, 3} with at most 16 outer amplitudes, and delivers
8 amplitudes per clock. Eight unranking lanes, each with its own 256x128 count
table SRAM, work on four interleaved blocks each. The block is implemented flat
in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Routed dm_top](runs/routed.png)

The picture is the routed database of run r07: the SRAM row along the north
edge in four facing pairs, the keep-out in the northeast corner, the logic in
the channels and the band below the row, and the M7 supply straps.

## Targets and results

Figures come from the RTL of commit 05b2801 and the flow of commit 832d586
(run r09, `make signoff` from a clean checkout) unless the run says
otherwise. SRAM timing and power rest on the typical-only fakeram
view, with its 10% derate on timing, so every SRAM figure is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| amplitudes | bit-exact against the model | 12 bench runs pass, every amplitude checked | bench, gatesim |
| throughput | 8 amplitudes per clock | 8.000 | bench workload |
| latency | at most 262 cycles | 257 for every block | bench, all runs |
| setup, both modes, SS and FF | >= 0 at 941 ps | +32.9 ps worst | r09 |
| hold, both modes, SS and FF | >= 0 | +7.5 ps worst | r09 |
| clocks and port skew | ASAP7: 5% or 30 ps | pass; port skew 35 ps, clock skew 94 ps | r07 |
| gate-level simulation | every run, synthesized and final netlist | 24 of 24 | r07 |
| equivalence, RTL match | proved | pass | r07 |
| coverage | 90% of lines and branches | 100% lines, 100% branches | r06, r07 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r06, r07 |
| outline | 2:1 at 54% starting utilization | 253.8 x 126.9 um, 53.83% | r02 |
| keep-out | NE, W/5 x H/3, empty | 50.76 x 42.39 um, empty | `make check_floorplan` |
| SRAM channels | >= 13 um (DR1) | 16.78 um, 14.58 um of rows | r02 |
| SRAM clock lead at FF (DR3) | >= 45 ps | 51.0 ps least, extracted | r09, `make check-skew` |
| cells | estimate 50,000 | 26,309 synthesized, 26,141 placed, 30,886 final | r01, r05, r07 |
| Vt mix | SLVT <= 32%, RVT >= 30% | SLVT 15.1%, LVT 31.2%, RVT 53.7% | r07 |
| scan | full scan, 9 chains | 6,479 flops, chains of 759 to 760 and 401, shift simulated | r07 |
| IR drop | 3% per rail with 3 mW per SRAM | 1.26% (8.8 mV), an estimate | r07 |
| power, workload | recorded | 55.1 mW, 47.9 mW of it the SRAMs' (estimate) | r07 |
| TT leakage | before and after recovery | 1.131 mW before, 1.045 mW after (trial; 1.031 mW SRAM estimate) | r07, r10, open |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | r07 |
| slew | 320 ps | 31 to 33 pins over, worst 338.6 ps at FF, one net | r09, open |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical (slew, one net) | r09, open |

## Status

Closed: the specification, the reference model and its vectors, the RTL at
full size (frozen), the self-checking bench, the constraints of both modes,
and the flow to a routed GDS with scan, clock tree, power grid, hold ECO and
hand-off views. `make signoff` ran in one piece from a clean checkout of
commit 832d586 (r09, 151 min at 8 threads). Every sign-off check of that run
passes except slew, on one net of 102 loads in lane 1's reorder buffer. Hold
is met at every corner in both modes, and the SRAM clock lead at FF is
51.0 ps against 45 ps.

Open: the slew misses, listed in `signoff/pending` with their figures. Commit
98c962a splits such a net in the hold ECO stage, puts leakage recovery in the
chain and fixes the floorplan check's chain trace through delay cells. That
commit has not been routed or signed off yet. Leakage recovery ran once as a
trial (r10). The design is not signed off.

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
bad input. It takes about 9 minutes on 8 cores.

Other targets: `make flow` (synthesis to placement, timing reports and the
picture); the stages `synth`, `scan`, `floorplan`, `pdn`, `global_place`,
`place`, `cts`, `global_route`, `detail_route`, `eco`, `leakage` and `final`;
`routed_timing`; `handoff`, which collects the GDS, LEF abstract, netlist,
SPEF, Liberty views per corner and the SDC of each mode in
`build/flow/handoff/`; and `make signoff`, which builds all of it from a
clean checkout, runs the sign-off command and then the project's own checks
on the final database (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`).
From a clean checkout of commit 832d586 it took 151 minutes on 8 cores (r09). A stage reruns when the content of one of its inputs changes.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, `openroad`, `yosys` (with `read_slang`), `verilator`,
`iverilog`, `klayout`, ImageMagick's `convert` (pictures only) and
`python3`.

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
