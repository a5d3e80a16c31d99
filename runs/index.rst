Runs of dm_top
==============

Each row is a run that decided something. WNS and TNS are at SS in mode func
(shift in brackets), from placement parasitics with ideal clocks until a clock
tree exists. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - outcome
   * - r01
     - synthesis, scan netlist
     -
     -
     -
     -
     -
     - 4,174
     - 26,309 cells, half the estimate
   * - r02
     - power grid
     -
     -
     -
     -
     -
     -
     - outline 253.8 x 126.9 um; first grid run failed (PSM-0069)
   * - r03
     - placement (two runs)
     - -1335.5
     -
     -
     -
     -
     -
     - failed on the scan enable; flow fixed
   * - r04
     - detailed placement
     - +44.6 (+656.9)
     - 0
     - -6.8, not repaired
     - not run
     - not run
     -
     - counter path from idx_valid to be fixed in RTL
   * - r05
     - detailed placement
     - +155.7 (+659.0)
     - 0
     - not repaired
     - not run
     - not run
     -
     - counter path fixed
   * - r06
     - function checks
     -
     -
     -
     -
     -
     -
     - bench, coverage, mutants, gatesim, crossings pass
   * - r07
     - routed, GDS, full sign-off
     - +30.0
     - 0
     - -8.8 (one scan input)
     - 0
     - 0
     - 4,786
     - every check passes but hold slack
   * - r08
     - hold ECO on the routed database
     -
     -
     - -6.5 before repair
     -
     - 1,700 after two passes
     -
     - stopped with DRT-1231; not in the chain
   * - r09
     - clean checkout, routed, full sign-off
     - +32.9
     - 0
     - +7.5
     - 0
     - 0
     - 4,788
     - hold closed; slew misses on one net
   * - r10
     - leakage recovery, trial
     - +22.6
     - 0
     - +11.7
     -
     -
     -
     - standard-cell leakage 0.099 to 0.014 mW
   * - r11
     - make signoff, slew split and leakage recovery in the chain
     - +14.8
     - 0
     - +12.3
     - 0
     - 0
     - 4,788
     - SIGNOFF PASS; standard-cell leakage at SS 556 to 142 uW (flow), 0.014 mW at TT after
   * - r12
     - mutant survivors, bench and mutants only
     -
     -
     -
     -
     -
     -
     - both survivors look equivalent; 106 proved in a scratch run, 12 undecided
   * - r13
     - make signoff on a new machine, reset-and-commit tests
     - +14.8
     - 0
     - +12.3
     - 0
     - 0
     - 4,788
     - SIGNOFF PASS, every figure as r11; 297 min
   * - r14
     - formal checks of the mutant survivors
     -
     -
     -
     -
     -
     -
     - 106 proved equivalent for request levels of 4 clk edges or more; 12 proved at the lane, undecided at the ports
   * - r15
     - unit placement of the final database
     -
     -
     -
     -
     -
     - 4,788
     - loops at the channel feet, five reorder buffers in the channels, east area empty; no target affected
   * - r16
     - bench, coverage, mutants and gate-level runs with a ring reset in core reset
     -
     -
     -
     -
     -
     -
     - new reset_load check passes, fails on a cleared CORE_RESET synchronizer; same survivors
   * - r17
     - figures of the specification, read from the r13 build
     - +14.8
     - 0
     - +12.3
     - 0
     - 0
     - 4,788
     - TT leakage 1.131 to 1.045 mW; 2,992 hold buffers, about 2,800 on shift paths, about 1,100 no longer needed
   * - r18
     - formal checks of the mutant survivors, read window by module tasks
     -
     -
     -
     -
     -
     -
     - all 44 checks of make formal pass in 3 min 19 s; joins between the tasks argued, not tool-checked
   * - r19
     - trial: hold buffer removal after leakage recovery, routed again
     - +12.3
     - 0
     - +6.3
     - 0
     - 0
     - 4,671
     - SIGNOFF PASS with 1,615 fewer buffers, but half the hold margin; not adopted
   * - r20
     - bench, gate-level runs and sign-off with core resets of legal length
     - +14.8
     - 0
     - +12.3
     - 0
     - 0
     - 4,788
     - SIGNOFF PASS on the r13 databases; same coverage and survivors
   * - r21
     - make signoff from the scan stage, scan flops RVT from the start
     - +22.4
     - 0
     - +8.4
     - 0
     - 0
     - 4,682
     - SIGNOFF PASS; 1,268 hold buffers instead of 2,992, 29,250 cells; adopted
   * - r22
     - clock tree, chains stitched one clock gate at a time
     - +11.2
     - 0
     - +8.4
     -
     -
     -
     - hold buffers at the tree stage 1,135 to 372; adopted
   * - r23
     - make signoff at 8 threads from a fresh clone, the run of record
     - +27.7
     - 0
     - +10.0
     - 0
     - 0
     - 4,622
     - SIGNOFF PASS; 403 hold buffers, 28,397 cells, 298 min
   * - r24
     - make signoff at 8 threads from a fresh clone on a new machine, then
       signoff run --release; the run of record of release 1.0
     - +27.7
     - 0
     - +10.0
     - 0
     - 0
     - 4,622
     - SIGNOFF PASS, then SIGNOFF PASS with --release; r23's figures exactly,
       134 min; full-outline abstract; Liberty views against sign-off
   * - r25
     - grade g1125 (888 ps): synthesis to global route, stage slack
     - +3.0 (global route)
     - 0
     - +10.1
     - 0
     -
     -
     - same netlist as the base grade; the lane loop keeps 62 to 221 ps, two
       clock-gate enables bind; no fix justified
   * - r26
     - hold ECO with an incremental detailed route, on r24's database
     -
     -
     -
     -
     - 1,603
     -
     - about 1,600 markers that did not fall, DRT-1231 after 42 min; not adopted
   * - r27
     - base grade: make signoff at 8 threads from a fresh clone of 5d940e7,
       then signoff run --release; its run of record
     - +27.7
     - 0
     - +10.0
     - 0
     - 0
     - 4,622
     - SIGNOFF PASS, then SIGNOFF PASS with --release; r24's figures exactly,
       168 min beside r28
   * - r28
     - grade g1125: make signoff at 8 threads from a fresh clone of 5d940e7;
       its run of record, first closure attempt
     - +22.1
     - 0
     - +9.6
     - 0
     - 0
     - 4,627
     - SIGNOFF FAIL on electrical only: 24 pins of one framer net at up to
       330.8 ps slew at FF (limit 320); listed in signoff/pending; 173 min
   * - r29
     - grade g1125: the framer net split after the route, on r28's leakage
       database, then fill, extraction and part of sign-off
     - +23.0
     - 0
     - +9.5
     - 0
     - 0
     -
     - electrical, slack, clocks, routing, DRC, LVS, power pass; worst slew
       299.5 ps; a trial, not yet in the flow
   * - r30
     - base grade after the RTL change: the flow at 8 threads from a fresh
       clone of 808c5e7, make signoff --record at 2805c92, then signoff run
       --release; its run of record
     - +22.2
     - 0
     - +5.1
     - 0
     - 0
     - 4,629
     - SIGNOFF PASS, then SIGNOFF PASS with --release; slew stage a copy;
       183 min of flow beside r31, 16 min of sign-off
   * - r31
     - grade g1125 after the RTL change: the flow at 8 threads from a fresh
       clone of 808c5e7, make signoff --record at 5b2af2b, then signoff run
       --release at 59ad467; its run of record, third closure attempt
     - +15.0
     - 0
     - +9.1
     - 0
     - 0
     - 4,639
     - record run SIGNOFF FAIL only on the two stale pending rows of r28;
       --release with them removed SIGNOFF PASS; 252 min of flow (71 of
       them the slew stage's route) beside r30
   * - r32
     - bench: the ring-reset commit race and the idle flag at the fall of RUN,
       on the RTL before and after the mend, and two mutants of the mend
     -
     -
     -
     -
     -
     -
     - ring_reset and drain fail before the mend and pass after; survivor 28
       caught by two added checks
