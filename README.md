# Edenite-DM

Edenite-DM (`dm_top`) is the distribution matcher of the PCS-16QAM transmit
path of a 136 GBd coherent-optics DSP. It turns each 49-bit FEC payload index
into 64 amplitudes from {1, 3} with at most 16 outer amplitudes, and delivers
8 amplitudes per clock. Eight unranking lanes, each with its own 256x128 count
table SRAM, work on four interleaved blocks each. The block is implemented flat
in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

![Routed dm_top](runs/routed.png)

The picture is the final database of run r21: the SRAM row along the north
edge in four facing pairs, the keep-out in the northeast corner, the logic in
the channels and the band below the row, and the M7 supply straps.

## Targets and results

Figures come from the RTL of commit 05b2801 and the flow of the commit that
records run r21 (`make signoff NUM_CORES=14`, SIGNOFF PASS) unless the row
names another run. Runs r11 and r13 signed off the flow before r21, whose
only change is that the scan flops start as RVT. SRAM timing and power rest on the typical-only fakeram
view, with its 10% derate on timing, so every SRAM figure is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| amplitudes | bit-exact against the model | 12 bench runs pass, every amplitude checked | bench, gatesim |
| throughput | 8 amplitudes per clock | 8.000 | bench workload |
| latency | at most 262 cycles | 257 for every block | bench, all runs |
| setup, both modes, SS and FF | >= 0 at 941 ps | +22.4 ps worst (func, SS) | r21 |
| hold, both modes, SS and FF | >= 0 | +8.4 ps worst (FF) | r21 |
| clocks and port skew | ASAP7: 5% or 30 ps | pass; port skew 31.1 ps of 47.05, clock skew 66 ps | r21 |
| gate-level simulation | every run, synthesized and final netlist | 24 of 24 | r20, r21 |
| equivalence, RTL match | proved | pass | r21 |
| coverage | 90% of lines and branches | 100% lines (255), 100% branches (116) | r21 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivors 12 and 106 under Status | r20, r21 |
| outline | 2:1 at 54% starting utilization | 253.8 x 126.9 um, 53.82% | r02, r21 |
| keep-out | NE, W/5 x H/3, empty | 50.76 x 42.39 um, empty | r21, `make check_floorplan_final` |
| SRAM channels | >= 13 um (DR1) | 16.78 um, 14.58 um of rows | r02 |
| SRAM clock lead at FF (DR3) | >= 45 ps | 53.6 ps least, extracted | r21, `make check-skew` |
| cells | estimate 50,000 | 26,300 synthesized, 26,271 placed, 29,250 final | r21 |
| Vt mix | SLVT <= 32%, RVT >= 30% | SLVT 0.1%, LVT 5.5%, RVT 94.4% | r21 |
| scan | full scan, 9 chains | 6,479 flops, chains of 759 to 760 and 401, shift simulated | r21 |
| IR drop | 3% per rail with 3 mW per SRAM | 0.67% (4.7 mV), an estimate | r21 |
| power, workload | recorded | 54.3 mW, 47.9 mW of it the SRAMs' (estimate) | r21 |
| leakage | TT before and after recovery | 1.119 to 1.044 mW at TT, of which standard cells 0.088 to 0.013 mW and the SRAMs 1.031 mW (estimate); standard cells at SS 424 to 139 uW (flow) | r21 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | r21 |
| slew | 320 ps | 0 pins over, worst 282.0 ps at SS | r21 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in both; 29 checks passed and 5 not applicable | r11, r13, r20, r21 |

## Status

Closed: the specification, the reference model and its vectors, the RTL at
full size (frozen), the self-checking bench, the constraints of both modes,
and the flow to a routed GDS with scan, clock tree, power grid, hold ECO,
leakage recovery and hand-off views. `make signoff` ran in one piece from an
empty build folder (r11, 150 min at 8 threads) and `signoff run` gives
SIGNOFF PASS in both modes at SS, TT and FF; `signoff/pending` holds no row.
The project's own checks pass on the same database. A fresh clone of
commit 5bd2673 repeated the whole run with the same verdict and figures
(153 min), and so did a run on a new machine with the bench that adds resets
meeting a pending table commit (r13, 297 min). The bench has since gained
a commit at the first ring edge after a ring reset in core reset, and passes
on the RTL and on both netlists with the same coverage and survivors (r16).
A full `signoff run` on the r13 databases with that bench gave SIGNOFF PASS
with every recorded figure (r19). Since r20 every core reset in the benches
lasts at least the 20 ns that the interface asks for, and sign-off on the
same databases passed again with every recorded figure. In r21 the scan
flops start as RVT, which cut the hold buffers from 2,992 to 1,268. The
flow ran again from the scan stage at 14 threads and signed off (164 min).
The routed stages of that flow have not been repeated at 8 threads.

Since r21 the stitch keeps the registers of each clock gate together in
their chain, which took the hold buffers at the tree stage from 1,135 to 372
(r22), and the locked limits hold the outline as a goal. The figures above
come from the flow before that change. A clean `make signoff` at 8 threads
with it has not yet given a verdict.

Open, and not misses of any bar:

- Hold at FF is +8.4 ps (r21) against +12.3 ps in r13, on scan inputs of
  reorder-buffer and framer flops. With the flops RVT from the start,
  leakage recovery no longer adds hold slack, and hold ends where the hold
  ECO leaves it. A hold ECO pass with a larger margin on the routed database
  would win it back, at the cost of another detailed route.
- Two mutants survive the bench within the bar: a reorder-buffer byte-group
  write enable stuck at 1 (survivor 12) and the table-write capture
  condition inverted (survivor 106). No test catches either, because both
  look equivalent at the ports under legal traffic (r12). `make formal`
  proves survivor 106 equivalent for synchronized request levels of at
  least 4 clk edges, a bound that follows from the clock periods and is not
  itself proved (r14). For survivor 12 it proves the two reorder buffers
  equal for reads up to 35 edges after a write (r14), and that the framer
  reads that byte only 32 to 35 edges after the lane wrote it (r18). The
  second proof is split into module tasks whose assume-guarantee joins, and
  the step from both proofs to the ports of `dm_top`, are argued in the run
  records and not checked by a tool.
- Every SRAM figure rests on the typical-only model.
- Placement does not follow the plan's unit areas (r15, and again in r21,
  `make unit_placement`). The lane loops sit at the foot of their channels,
  most reorder buffers and the table write register went up into the channels,
  and the east area next to the amplitude pins holds no cells. No target is
  affected, and the amplitude outputs keep +235 ps of setup slack (r21).
- 1,268 hold buffers remain (r21), 643 of them driving scan inputs and 474
  driving another hold buffer. Before r21 the block had 2,992, inserted while
  the flops were still LVT (r17), and removing the unneeded ones after the
  route halved the hold margin (r19).

## RTL freeze

The RTL is frozen at commit 05b2801. Its scan netlist (26,309 cells,
4,174.4 um2 of standard cells) fixes the outline at 54% starting utilization:
a die of 253.800 x 126.900 um, 32,207 um2, with a core of 249.48 x 122.58 um.
From here on an RTL change needs a reason from a report, a review or a failing
test.

One change came after the freeze, at commit f2a4125. The `slot_free`
assertion in `dm_lane` could fire from a random start before the lane's first
reset, because its state means nothing until `core_reset` has acted. It now
waits for the first reset and stays off during each one, through a
simulation-only flag under `ifndef SYNTHESIS`. Synthesis reads the RTL with
`SYNTHESIS` defined and without assertions, and the synthesized netlist is
byte for byte the one before when both are built in the same folder (md5
`6b5f075d95da124f91feecd8a9f4c2d2`; its `src` attributes name the checkout's
path). The outline and everything built from the netlist stand.

## Building and testing

The test command, which CI runs, is

    make ci

It checks the model and the committed test cases, runs
`signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants`,
the two-instance start test, the flow through placement, the floorplan and
scan check with its own failing case, `signoff run --early` on the placed
database, and the project's own checks (four-state reset, scan shift through
every chain, Vt mix and cell counts), each of which is also shown to fail on a
bad input. From an empty build folder it takes 18 to 22 minutes on 8 cores,
most of it in the flow through placement (12 minutes) and the bench,
coverage and mutant step (5 minutes).

Other targets: `make flow` (synthesis to placement, timing reports and the
picture); the stages `synth`, `scan`, `floorplan`, `pdn`, `global_place`,
`place`, `cts`, `global_route`, `detail_route`, `eco`, `leakage` and `final`;
`routed_timing`; `handoff`, which collects the GDS, LEF abstract, netlist,
SPEF, Liberty views per corner and the SDC of each mode in
`build/flow/handoff/`; and `make signoff`, which builds all of it from a
clean checkout, runs the sign-off command and then the project's own checks
on the final database (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`).
From an empty build folder it took 150 minutes on 8 cores (r11) and 297 on a slower machine (r13), and from the scan stage 164 minutes on 14 cores (r21). A stage reruns when the content of one of its inputs changes.
`make unit_placement` writes a table and a picture of where each unit's
cells landed on the final database, and counts the hold buffers by area and
load.
`make formal` runs the SymbiYosys checks of the two mutant survivors in
`build/formal/` and fails on any failed or undecided proof. All 44 checks
pass in about 3.5 minutes on one thread (r18). They are not part of
`make ci`, which they would take past 20 minutes, and the RTL they read is
frozen.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, `openroad`, `yosys` (with `read_slang`), `verilator`,
`iverilog`, `klayout`, ImageMagick's `convert` (pictures only),
SymbiYosys (`sby`) with `yices-smt2` and `yosys-abc` (`make formal` only) and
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
| `formal/` | SymbiYosys checks of the mutant survivors and the writer of the mutant copies |
| `signoff/` | `dm_top.toml` and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
