r07: first routed database and the first full sign-off
======================================================

The back end ran from the placement of r05 (commit 05b2801 RTL) with the
back-end stages of commit 6325e37 and the changes to global route and finish
that followed: clock tree with the SRAM clock pins hung on an earlier point of
the tree, the SDC read again after the tree, setup and hold repair at SS and
FF, global route, detailed route, fill and the GDS, all at 8 threads. Then
``signoff run signoff/dm_top.toml -j 6 --record`` on the final database and
GDS (14 min).

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route
     - no overflow on any layer (M2 14.9%, M3 17.2% used)
   * - detailed route
     - 9,488 violations after the first pass, 0 after the last
   * - routed timing, flow's own extraction, func
     - setup +38.0 ps SS; hold -6.5 ps SS, -6.2 ps FF
   * - routed timing, flow's own extraction, shift
     - setup +655.0 ps SS; hold +3.3 ps SS, -2.2 ps FF

Sign-off verdict::

    PASS  design, bench, coverage, mutants, gatesim, size, equiv, rtl,
          structure, crossings, placement, macros, grid, routing, power, ir,
          drc, lvs, corners, parasitics, clocks, electrical, sdc,
          constrained, exceptions, goals, lock
    FAIL  slack        30 of 36 items passed
        fail hold/func/SS: -0.006007 ns (at least 0), scan_in[4] to u_reset_sync/first$_DFF_P_/SI; 1 of 14367 endpoints miss, by 0.006007 ns in all
        fail hold/func/FF: -0.008795 ns (at least 0), scan_in[4] to u_reset_sync/first$_DFF_P_/SI; 2 of 14367 endpoints miss, by 0.009485 ns in all
        fail hold/shift/FF: -0.004226 ns (at least 0), scan_in[4] to u_reset_sync/first$_DFF_P_/SI; 2 of 14350 endpoints miss, by 0.004916 ns in all
    figures: setup_slack_ns=0.030038 hold_slack_ns=-0.008795 power_mw=55.099
             ir_drop_pct=1.255 clock_latency_ns=0.366 clock_skew_ns=0.094
             port_skew_ns=0.035 drc_violations=0 leakage_power_mw=1.131
    SIGNOFF FAIL dm_top (not signed off): 27 passed; failed: slack

The only misses are hold at two scan inputs. ``scan_in[4]`` enters the chain
at the first flop of the core reset synchronizer, whose clock arrives at FF
33 ps after the lane register that the port budget counts from, so a port
buffer and a short wire do not cover the 8 ps of hold uncertainty. The flow's
hold repair ran before the tree's final balance and missed it. The fix is a
delay on that scan input, made as an ECO stage on the routed database (r08).

Other figures of this run: setup slack +30.0 ps at SS, static IR drop 1.26%
(8.8 mV) against 3% with the feed points every 20 um on the M7 straps,
55.1 mW in the workload run, of which 47.9 mW is the SRAMs' (their Liberty and
3 mW each at full-rate reads, an estimate), and 1.13 mW of TT leakage. The DRC
deck ran on 68 of the die's 338 windows, as the command does for a die this
size.

The project's own checks on this database: scan shift through all nine chains
passes, the four-state reset check passes on the final netlist, the Vt mix is
SLVT 15.1%, LVT 31.2%, RVT 53.7% of 30,886 standard cells. The clock skew
script fails: the port registers spread by 33.3 ps, within 47 ps, but the
least SRAM clock lead at FF is 18.6 ps against the 45 ps of the plan (DR3). The
SRAM inputs still meet hold in sign-off, with the hold buffers that repair put
on them.
