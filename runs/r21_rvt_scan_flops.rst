r21: scan flops start as RVT, SIGNOFF PASS with 1,724 fewer hold buffers
=========================================================================

Run r17 traced about 2,800 of the 2,992 hold buffers to the scan shift
paths. Synthesis maps every register to ``DFFHQNx1_ASAP7_75t_L``, the scan
stage kept that flavour, and the hold repair after the tree saw the fast
clock-to-output of LVT flops. Leakage recovery then moved 6,460 of the 6,479
flops to RVT anyway, so about 1,100 buffers ended up unneeded (r17), and
removing them after the route cost half the hold margin (r19).

The scan stage now puts every scan flop in RVT (``scan_flop_flavour`` in
``flow/settings.tcl``). The resizer may still move a register back to LVT
where setup needs it, and leakage recovery handles the rest of the logic as
before. Nothing else changed.

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` ran in a copy of the
tree whose build held the r13 synthesis (same netlist, same digest), so it
rebuilt everything from the scan stage: 08:09 to 10:53, 164 min, about 50 of them
in the first detailed route and 60 in the hold ECO. The build was then
moved into the working tree, where ``signoff run signoff/dm_top.toml -j 14``
gave the same verdict with the lock and the record compared::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The stages up to the clock tree were first run at 8 threads and gave the
same counts and timing as at 14 (658 hold endpoints, 1,135 buffers, setup
+12.9 ps). The routed stages ran at 14 threads only.

.. list-table::
   :header-rows: 1

   * - step, figure
     - r13 (LVT scan flops)
     - r21 (RVT scan flops)
   * - placement, worst setup (ideal clocks)
     - -6.1 ps
     - -17.1 ps
   * - clock tree: hold endpoints below 10 ps at FF, buffers inserted
     - 2,179, 2,761
     - 658, 1,135
   * - clock tree, setup SS / hold FF
     - +12.7 / +8.2 ps
     - +12.9 / +8.5 ps
   * - global route: hold buffers
     - 162
     - 82
   * - detailed route, setup SS / hold FF, slew violations
     - +45.5 / -6.0 ps, 42
     - +46.9 / +0.2 ps, 8
   * - hold ECO: hold buffers
     - 127
     - 55
   * - leakage recovery, setup SS / hold FF (flow)
     - +21.6 / +13.2 ps
     - +22.4 / +8.4 ps
   * - hold buffers on the final database
     - 2,992
     - 1,268
   * - standard cells, final
     - 30,912
     - 29,250
   * - standard-cell area
     - 4,788.3 um2
     - 4,681.7 um2
   * - sign-off setup, worst (func, SS)
     - +14.8 ps
     - +22.4 ps
   * - sign-off hold, worst (FF)
     - +12.3 ps
     - +8.4 ps
   * - worst slew (SS)
     - 312.1 ps
     - 282.0 ps
   * - port skew, clock skew
     - 38.0 ps, 100.3 ps
     - 31.1 ps, 66.1 ps
   * - least SRAM clock lead at FF (``make check-skew``)
     - 50.8 ps
     - 53.6 ps
   * - IR drop, worst rail (estimate)
     - 0.71%
     - 0.67%
   * - workload power at TT (estimate)
     - 54.41 mW
     - 54.33 mW
   * - TT leakage before and after recovery (estimate)
     - 1.131 to 1.045 mW
     - 1.119 to 1.044 mW
   * - Vt mix, SLVT / LVT / RVT
     - 0.1 / 5.4 / 94.5%
     - 0.1 / 5.5 / 94.4%

The TT leakage before recovery comes from ``signoff run signoff/dm_top.toml
-D stage=eco --only power -j 4`` on the hold ECO database (54.88 mW, of which
1.119 mW leakage). Every own check passed on the final database (floorplan,
reset, scan shift through the nine chains, Vt, cells, skew).

The worst setup path is now ``u_framer/read_byte[0]`` to the reorder buffer
read register of lane 0 (+22.4 ps). The input path to the intake clock gate,
worst in r13, no longer limits.

Hold at FF fell from +12.3 to +8.4 ps, and that is the cost of the change.
In r13 the hold ECO left +9.2 ps at FF on its own extraction, and leakage
recovery then raised it to +13.2 ps, because the flops it swapped to RVT
launched later. With the flops RVT from the start, that gain is gone, and
hold ends where the ECO leaves it (+8.9 ps, 8.4 after the swap). The worst
endpoints are scan inputs of reorder-buffer and framer flops fed from another
lane's reorder buffer. The 8 ps hold uncertainty stays inside the figure,
and every corner and mode meets hold. We adopted the change: it takes out
58% of the hold buffers and 2.2% of the cell area without a stage, and it
gains 7.6 ps of setup. A last hold ECO pass with a larger margin, run on the
routed database, would win the hold margin back. It was not run, because it
adds a third detailed route of about an hour.

The unit placement of ``make unit_placement`` on the final database::

    hold buffers by area: band 679 channel0 9 channel1 118 channel2 272 channel3 190
    hold buffers by load: functional 151 hold 474 scan 643
