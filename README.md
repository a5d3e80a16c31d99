# Edenite-DM

Edenite-DM (`dm_top`) is the distribution matcher of the PCS-16QAM transmit
path of a 136 GBd coherent-optics DSP. It turns each 49-bit FEC payload index
into 64 amplitudes from {1, 3} with at most 16 outer amplitudes, and delivers
8 amplitudes per clock. Eight unranking lanes, each with its own 256x128 count
table SRAM, work on four interleaved blocks each. The block is implemented flat
in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, and a second speed
grade, `g1125`, builds the same design for 1.125 GHz (888 ps).

![Routed dm_top](runs/routed.png)

The picture is the final database of run r30: the SRAM row along the north
edge in four facing pairs, the keep-out in the northeast corner, the logic in
the channels and the band below the row, and the M7 supply straps.

## Targets and results

This table is the base grade's; the section Release 1.1 sets the `g1125`
grade beside it. Figures come from run r30, the base grade's run of record
after the RTL change of commit 19aaab7: the flow at the Makefile's pinned 8
threads in a fresh clone of commit 808c5e7 with an empty build folder, then
`make signoff SIGNOFF_ARGS=--record` in the same clone at commit 2805c92
(the commits between touch no input of a stage), which gave SIGNOFF PASS
with every own check passing. A row that names another run comes from that
run. SRAM timing and power rest on the typical-only fakeram view, with its
10% derate on timing, so every SRAM figure is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| amplitudes | bit-exact against the model | 12 bench runs pass, every amplitude checked | bench, gatesim |
| throughput | 8 amplitudes per clock | 8.000 | bench workload |
| latency | at most 262 cycles | 257 for every block | bench, all runs |
| setup, both modes, SS and FF | >= 0 at 941 ps | +22.2 ps worst (func, SS) | r30 |
| hold, both modes, SS and FF | >= 0 | +5.1 ps worst (FF) | r30 |
| clocks and port skew | ASAP7: 5% or 30 ps | pass; port skew 15.0 ps of 47.05 | r30 |
| gate-level simulation | every run, synthesized and final netlist | 24 of 24 | r30 |
| equivalence, RTL match | proved | pass | r30 |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | r30 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivors 12 and 105 under Status | r30 |
| outline | 2:1 at 54% starting utilization; die at most 32,207.3 um2 | 253.8 x 126.9 um (32,207.22 um2), 53.82% | r02, r30 |
| keep-out | NE, W/5 x H/3, empty | 50.76 x 42.39 um, empty | r30, `make check_floorplan_final` |
| SRAM channels | >= 13 um (DR1) | 16.78 um, 14.58 um of rows | r02, r30 |
| SRAM clock lead at FF (DR3) | >= 45 ps | 50.7 ps least, extracted | r30, `make check-skew` |
| cells | estimate 50,000 | 26,390 synthesized, 26,273 placed, 28,574 final | r30 |
| Vt mix | SLVT <= 32%, RVT >= 30% | SLVT 0.1%, LVT 6.3%, RVT 93.5% | r30 |
| scan | full scan, 9 chains | 6,480 flops, chains of 759 to 760 and 402, shift simulated | r30 |
| IR drop | 3% per rail with 3 mW per SRAM | 0.76% (5.35 mV), an estimate | r30 |
| power, workload | recorded | 54.8 mW at TT (estimate) | r30 |
| leakage | before and after recovery | standard cells at SS 426 to 142 uW (flow); the SRAMs 1,031 uW (estimate) | r30 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | r30 |
| slew | 320 ps | 0 pins over, worst 296.5 ps at SS | r30 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in both modes; 28 checks passed, 6 not applicable | r30 |

## Release 1.0

Release 1.0 of `dm_top` is commit b2b26d4. Its database
is that of run r24: `make signoff SIGNOFF_ARGS=--record` at the Makefile's 8
threads in a fresh clone of commit 6cf8c6f with an empty build folder (134 minutes, SIGNOFF PASS, 28 checks
passed and every own check passed), then `signoff run signoff/dm_top.toml
--release` on the same build (SIGNOFF PASS, 29 passed, `record` compared).
The release commit changes nothing that the database is built from, so a
clean `make signoff` of it builds the same database. Its hand-off views come
from `make handoff` on that database, the abstract with the release's
`flow/abstract.tcl`. `runs/r24_release.rst` has the tool's lines, the md5 of
each view and the comparison of the Liberty views with sign-off's port
paths.

Closed in release 1.0: the function (bench, gate-level runs, equivalence,
coverage, mutants within the bar), setup and hold in both modes at SS and
FF, clocks, electrical limits, routing, DRC, LVS, IR drop, the outline and
keep-out, scan through all nine chains, the Vt mix after leakage recovery,
and the views and notes that a top needs (*Integration of dm_top*).

Release 1.0 has two RTL faults that commit 19aaab7 mends (r32, and RTL
freeze below): a commit at the first ring edge after a one-cycle ring reset
that met a pending commit can lose its word without WRITE_ERROR when a core
reset starts in the next ring cycle, and IDLE can read 1 for one clk cycle
with a block in flight when its index was accepted at the edge at which the
core sees RUN fall. Its database and figures are r24's; those above are
r30's.

Open in release 1.0: mutant survivors 12 and 106 (105 in the draw after the
mend), whose proofs are bounded and split into module tasks; every SRAM figure
(timing, power, leakage, IR drop), which rests on the typical-only model;
the single late clock-to-output arc per output of the Liberty views, so that
hold on the ring links between instances must be checked flat; and the M4
track offset that the top must keep when it places an instance.

| view | file in `build/flow/handoff/` | make target | written by |
| --- | --- | --- | --- |
| GDS | `dm_top.gds` | `make final`, then `make handoff` | `flow/finish.tcl` (filler cells, then a KLayout merge with the kit's cell GDS) |
| LEF abstract | `dm_top.lef` | `make build/flow/handoff/dm_top.lef` | `flow/abstract.tcl`: outline, pins, M7 supply straps, M1 to M7 obstructed except the keep-out and the pin cuts |
| netlist with scan | `dm_top.v` | `make final`, then `make handoff` | `flow/finish.tcl`, after leakage recovery |
| SPEF | `dm_top_slow.spef`, `dm_top_fast.spef` | `make build/flow/handoff/dm_top_slow.spef` (and `_fast`) | `flow/extract.tcl`; the kit has one rule set, so both are the same |
| Liberty | `dm_top_slow.lib`, `dm_top_fast.lib` | `make build/flow/handoff/dm_top_slow.lib` (and `_fast`) | `flow/timing_view.tcl`, one corner a session, functional SDC without `set_driving_cell` |
| SDC | `func.sdc`, `shift.sdc` | `make build/flow/handoff/func.sdc` (and `shift`) | `flow/handoff_sdc.tcl`, budgets against a named register clock pin, nothing of the sign-off installation |
| scan chains | `dm_top_scan_chains.txt` | `make build/flow/handoff/dm_top_scan_chains.txt` | `flow/scan_chains.tcl`: ports, clock, length, order and polarity of each chain |

`make handoff` builds all of them, and `make signoff` builds them from a
clean checkout before it signs off. The views are not committed.

## Release 1.1

Release 1.1 adds the speed grade `g1125`: the same RTL, ports, cycle
behaviour, outline and locked limits at a core clock of 888 ps (1.125 GHz,
144 GBd at 128 symbols per clock), and carries the RTL change of commit
19aaab7 in both grades. `make GRADE=g1125 ...` builds it in `build/g1125`,
`signoff run signoff/dm_top.toml -D grade=g1125` signs it off as
`dm_top-g1125`, and `make signoff` without the variable still builds and
signs off the base grade. The specification's section Speed grades says
what follows the period.

Release 1.1 builds from commit 59ad467; the commits after it change
documents and run records only. Its databases are those of r30 (base) and
r31 (`g1125`), each built by the flow at the Makefile's pinned 8 threads in a
fresh clone of commit 808c5e7 with an empty build folder and signed off at a
later commit that changes no input of a stage. For the base grade, `make
signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS and `--release` on the
same build SIGNOFF PASS. For `g1125`, `make GRADE=g1125 signoff
SIGNOFF_ARGS=--record` passed every check and every own check, but ended
SIGNOFF FAIL on `electrical` because the clone's pending list still held
the two rows of r28's slew miss, under which nothing failed any more; with
the rows removed (commit 59ad467), `signoff run signoff/dm_top.toml -D grade=g1125 --release` on the same
build gave SIGNOFF PASS (29 passed, `record` compared with the rows that
the record run wrote).

| target | specification | base (r30) | g1125 (r31) |
| --- | --- | --- | --- |
| period | 941 ps and 888 ps, at SS | 941 ps | 888 ps |
| setup, both modes, SS and FF | >= 0 | +22.2 ps (func, SS) | +15.0 ps (func, SS) |
| hold, both modes, SS and FF | >= 0 | +5.1 ps (FF) | +9.1 ps (FF) |
| slew | 320 ps | worst 296.5 ps (SS) | worst 285.0 ps (SS), 262.1 ps (FF) |
| clocks and port skew | ASAP7: 5% or 30 ps | port skew 15.0 of 47.05 ps | port skew 25.5 of 44.4 ps |
| SRAM clock lead at FF (DR3) | >= 45 ps | 50.7 ps | 52.1 ps |
| gate-level simulation | every run, both netlists | 24 of 24 | 24 of 24, at 888 ps |
| equivalence, coverage, mutants | proved; 90%; 26 of 30 and 14 of 20 | pass; 100% / 99.2%; 29 of 30, 19 of 20 | the same |
| throughput, latency | 8 per clock; at most 262 | 8.000; 257 | 8.000; 257 |
| outline, keep-out, pins | 32,207.3 um2 at most; empty; sides | 32,207.22 um2; empty; pass | the same; abstract identical |
| cells | estimate 50,000 | 26,390 synthesized, 28,574 final | 26,390 synthesized (same netlist), 28,649 final |
| Vt mix | SLVT <= 32%, RVT >= 30% | 0.1 / 6.3 / 93.5% | 0.4 / 7.2 / 92.4% |
| leakage of the standard cells at SS, before and after recovery | recorded | 426 to 142 uW (flow) | 432 to 148 uW (flow) |
| power, workload at TT | recorded | 54.8 mW (estimate) | 56.6 mW (estimate) |
| IR drop | 3% per rail | 0.76% (estimate) | 0.73% (estimate) |
| routing, DRC, LVS | clean | 0 markers, pass | 0 markers, pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF FAIL only on the two stale pending rows, then, with them removed, `--release` SIGNOFF PASS |

r31 is the third recorded closure attempt of the grade. The first, r28,
failed on one framer net's slew at FF after the hold ECO's route; the
second, r29, split that net after the route on r28's database and passed the
electrical, timing, routing, DRC and LVS checks as a trial. The flow now has
that split as its `slew` stage, which routes again only when a net of 17
pins or more is over 300 ps at any corner after the hold ECO. In r30 it found no such net and copied the database; in r31 it split one (`net809`, 61 loads at up to 323.5 ps) and routed the block again in 71 minutes.
`scripts/slew_eco_trial.tcl`, r29's trial on r28's database, stays in the
tree outside the build and CI; it runs at commit 564ab0a, whose flow builds
r28's database, and the flow's `slew` stage has replaced it.

## Status

Closed: the specification, the reference model and its vectors, the RTL at
full size (frozen, with the change of commit 19aaab7), the self-checking
bench, the constraints of both modes, and the flow to a routed GDS with
scan, clock tree, power grid, hold ECO, leakage recovery, a slew stage and
hand-off views. The base grade's run of record is r30 (commit 2805c92 for
sign-off, its stages built at 808c5e7, which differs only in the bench,
vectors and documents): SIGNOFF PASS in both modes at SS, TT and FF, with
the outline goal in the locked limits, and every own check passed on the
same build. Grade `g1125`'s run of record is r31, signed off as the section
Release 1.1 says. Release 1.0's
run of record was r24 (commit 6cf8c6f), reproduced figure for figure by
r27 (commit 5d940e7); both are of the RTL before the mend.

Open misses: none. `signoff/pending` holds no row. Grade `g1125`'s slew
miss of r28 (a framer net at 330.8 ps at FF after the hold ECO's route) is
closed by the flow's `slew` stage, which in r31 split the one net that the
route had brought over 300 ps and routed the block again.

Since r21 the stitch keeps the registers of each clock gate together in
their chain. A shift link between two gates lost the clock reconvergence
credit of both gated branches, and such links carried 871 of the 882 hold
buffers on scan inputs at the tree stage. The block now has 403 hold buffers
instead of 1,268, and hold at FF is +10.0 ps instead of +8.4 ps (r22, r23).

| run of record | commit | threads | from | minutes | verdict |
| --- | --- | --- | --- | --- | --- |
| r11 | 5bd2673 | 8 | empty build folder | 150 (153 in a fresh clone) | SIGNOFF PASS |
| r13 | 5fb76cd | 8 | empty build folder, new machine | 297 | SIGNOFF PASS |
| r21 | f9a4c27 | 14 | scan stage, r13 synthesis | 164 | SIGNOFF PASS |
| r23 | a9cb5b9 | 8 | fresh clone, empty build folder | 298 | SIGNOFF PASS |
| r24 | 6cf8c6f | 8 | fresh clone, empty build folder, new machine | 134 | SIGNOFF PASS, then `--release` SIGNOFF PASS |
| r27 (base) | 5d940e7 | 8 | fresh clone, empty build folder, beside r28 | 168 | SIGNOFF PASS, then `--release` SIGNOFF PASS |
| r28 (g1125) | 5d940e7 | 8 | fresh clone, empty build folder, beside r27 | 173 | SIGNOFF FAIL on `electrical` (slew at FF, one net) |
| r30 (base) | 808c5e7, sign-off at 2805c92 | 8 | fresh clone, empty build folder, beside r31 | 183 + 16 | SIGNOFF PASS, then `--release` SIGNOFF PASS |
| r31 (g1125) | 808c5e7, sign-off at 5b2af2b | 8 | fresh clone, empty build folder, beside r30 | 252 + 15 | record run SIGNOFF FAIL only on two stale pending rows; `--release` at 59ad467 SIGNOFF PASS |

Open, and not misses of any bar:

- The hold ECO's route is a full route of the block (48 of r24's 50 ECO
  minutes). OpenROAD's incremental detailed route of only the changed nets
  was tried on r24's database (r26): every pass visited the whole die, about
  1,600 spacing markers on M1 and M2 did not fall, and it stopped with
  DRT-1231 on a pin that the repair had not touched after 42 minutes. The
  flow keeps the full route; `scripts/eco_route_trial.sh` repeats the trial.
- The GDS and SPEF carry their write dates, so their md5 sums change on
  every rebuild; `scripts/view_digest.py` gives a digest without the dates,
  which r24 and r27 share (`runs/r27_base_run_of_record.rst`).
- The delivered `func.sdc` names reference pins picked with SS and FF
  loaded together; sign-off picks one per corner. Measured with
  `scripts/reference_pins.tcl`, the delivered pins lie within 0.9 ps of
  sign-off's in the base grade and 2.0 ps in `g1125`, so every delivered
  budget is that close to the one that sign-off timed (r27, r28; not
  measured again on r30 and r31).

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
- Placement does not follow the plan's unit areas (r15, and again in r23 and r24,
  `make unit_placement`). The lane loops sit at the foot of their channels,
  most reorder buffers and the table write register went up into the channels,
  and the east area next to the amplitude pins holds no cells. No target is
  affected, and the amplitude outputs keep +235 ps of setup slack (r23, r24).
- The Liberty views carry the block's paths without derates and clock
  uncertainty, and each output has one clock-to-output arc, its late path.
  The early path lies up to 767 ps below it at SS on the ring outputs (r24),
  so hold at the top on the ring links must be checked flat, with the netlist
  and SPEF. *r24: Liberty views against the sign-off port paths* takes every
  arc's difference from sign-off apart (derates, the clock port's driving
  cell, the slower first clock buffer behind it).
- The abstract obstructs M1 to M7 over the whole outline except the keep-out
  and a 0.072 um cut around each pin. The M4 pins lie 12 nm off the kit's M4
  tracks of a top unless the instance is placed as the integration notes
  say (`place_macro` without `-exact` does so); off the tracks the top's router
  finds no access to them (DRT-0073, shown on a trial top in r24). Only
  OpenROAD's router was tried.
- The kit's SRAM simulation model ORs each write into the old word, and
  sign-off's bench runs use it (its bench build log names
  `platforms/asap7/verilog/fakeram_256x128.v`). From a random start the
  loaded table keeps power-up bits, so the random-start CI step uses a model
  of our own. Under the kit's model the `spacing` run's write that spoils
  word 255 with zeros changes nothing, so sign-off's `spacing` run would not
  see a commit that lost its staged copy. The CI step therefore runs
  `spacing` on our model too, from three random starts. A mutant whose
  staging clock gate is always open passes it on our model too, because the
  core captures the staged word within one ring cycle of the commit, so no
  bad input specific to this run has been shown.

The specification's measured tables (stage slack by path kind, Vt and
leakage shares, clock tree, SRAM clock lead) still give the figures of runs
r23 to r28, whose layout was built from the RTL before the change of commit
19aaab7; r30's and r31's figures are in their run records and above.

## RTL freeze

The RTL is frozen at commit 05b2801. Its scan netlist (26,309 cells,
4,174.4 um2 of standard cells) fixes the outline at 54% starting utilization:
a die of 253.800 x 126.900 um, 32,207 um2, with a core of 249.48 x 122.58 um.
From here on an RTL change needs a reason from a report, a review or a failing
test.

Commit 19aaab7 changed the RTL for two failing tests (r32). The ring slave
now keeps its table request through a ring reset until the core's
acknowledge is seen, so that a commit right after the reset cannot take the
acknowledge of the one before and lose its word; and the core's idle flag
counts a block in the cycle after its acceptance, so that IDLE no longer
pulses for one clk cycle when an index is accepted at the edge at which the
core sees RUN fall. Release 1.0 (commit b2b26d4) has both faults. The
change adds three flops and a few gates, so every layout figure comes from
the runs built after it (r30 and r31).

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

It checks the model, the committed test cases and the grades' design
descriptions (`designs/*.json`, which `scripts/grade_design.py` writes from
`design.json`), runs
`signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants`
and, for grade `g1125`, `--only lock,design,bench` at its period,
the two-instance start test, the bench's `workload` and `spacing` runs from
three random starts on an SRAM model whose write replaces the word, the flow through placement, the floorplan and
scan check with its own failing case, `signoff run --early` on the placed
database, and the project's own checks (four-state reset, scan shift through
every chain, Vt mix and cell counts), each of which is also shown to fail on a
bad input, as is the date-free view digest. CI builds the base grade only. From an empty build folder it takes 17 to 30 minutes on 8 cores,
depending on the machine. On the machine of r24 it took 17 minutes, most of
it in the flow through placement (8 minutes), the random-start runs
(4 minutes) and the bench, coverage and mutant step (2 minutes).

Every target builds the base grade unless `GRADE=g1125` is given, which
builds the 888 ps grade in `build/g1125` with its own checks' folder
(`build/g1125/checks`); another value stops make.

Other targets: `make flow` (synthesis to placement, timing reports and the
picture); the stages `synth`, `scan`, `floorplan`, `pdn`, `global_place`,
`place`, `cts`, `global_route`, `detail_route`, `eco`, `leakage`, `slew`
(which splits a net that the hold ECO's route brought over 300 ps of slew and
routes the block again, and otherwise copies the leakage database) and
`final`;
`routed_timing`; `handoff`, which writes the GDS, LEF abstract, netlist,
SPEF, the Liberty views per corner (each in a session with one corner, from
the functional SDC without `set_driving_cell`), the SDC of each mode with its
port budgets against named register clock pins (`flow/handoff_sdc.tcl`; it
sources nothing of the sign-off installation) and the scan chain description
(`flow/scan_chains.tcl`) in `build/flow/handoff/`; and `make signoff`, which builds all of it from a
clean checkout, runs the sign-off command and then the project's own checks
on the final database (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`).
From an empty build folder at 8 threads it took 150 minutes (r11), 297 on a
slower machine (r13), 298 in r23, where the two detailed routes took 231, and
134 on the machine of r24, and 168 (base) and 173 (`g1125`) in r27 and r28,
which ran side by side at 8 threads each, and 183 (base, r30) and 252
(`g1125`, r31, with a second full route in the slew stage) side by side on
this machine, each followed by about 16 minutes of sign-off. A stage reruns when the content of
one of its inputs changes.
`scripts/stage_slack.tcl` gives the worst setup slack at SS and hold slack
at FF of each kind of path (lane-loop stages A to D, framer, intake, table
write, ports) on any database from placement on.
`scripts/view_digest.py` prints an md5 of a GDS or SPEF without its write
dates.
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
| `constraints/` | `func.sdc` and `shift.sdc`, for both grades (`DM_GRADE`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | floorplan, scan, reset, Vt, cell-count and skew checks, CI, and the readings of the hand-off views (pins, clock arrivals, Liberty against sign-off, trial top) |
| `formal/` | SymbiYosys checks of the mutant survivors and the writer of the mutant copies |
| `signoff/` | `dm_top.toml`, the speed grades' files (`grades/`), the locked limits and the pending list |
| `designs/` | the design description of grade `g1125` (generated from `design.json`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
