r28: the g1125 grade's clean run of record, first closure attempt at 888 ps
===========================================================================

``make GRADE=g1125 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 5d940e7 beside the project, with an empty build folder and the
Makefile's pinned 8 threads, beside the base grade's run r27 (16 threads on
15 cores). The flow is the base grade's, unchanged: r25 found no fix that
its reports justify. Started 04:42, ended 07:35: 173 minutes. Sign-off
failed on one check, ``electrical``: 24 pins of one net over the slew limit
at FF. Setup and hold are met in both modes at SS and FF, and every other
check of sign-off and every own check passed.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis, scan, floorplan, grid, global placement, placement
     - 04:48
     - 6
   * - clock tree (205 hold endpoints, 377 hold buffers)
     - 04:50
     - 2
   * - global route (30 hold buffers)
     - 04:55
     - 5
   * - detailed route (0 markers)
     - 06:07
     - 72
   * - hold ECO with its detailed route (no net split for slew, 31 hold buffers, 0 markers)
     - 07:14
     - 67
   * - leakage recovery, fill and GDS, routed timing, picture, hand-off
     - 07:21
     - 7
   * - ``signoff run`` and the own checks
     - 07:35
     - 14

The tool's last lines::

    FAIL  electrical   11 of 13 items passed, 100 s
            fail slew/func/FF: 24 pins over; worst u_framer/_1619_/A 0.3308 ns (at most 0.32), u_framer/_1628_/A 0.3307 ns (at most 0.32)
            fail slew/shift/FF: 24 pins over; worst u_framer/_1619_/A 0.3308 ns (at most 0.32), u_framer/_1628_/A 0.3307 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 102 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4626.9 wire_length_um=1.7602e+05 power_mw=56.232
             period_ns=0.888 setup_slack_ns=0.022126 hold_slack_ns=0.009564 ...
    SIGNOFF FAIL dm_top-g1125 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures are the rows ``dm_top-g1125`` of ``runs/signoff.csv``.
``signoff run --release`` was not run on this database: the release bars
admit nothing open, and ``electrical`` failed.

The own checks::

    RESET PASS rtl / synthesized / final: 6 outputs known in all 69 clk and 13 ring_clk samples
    SCAN PASS: 9 chains of 759 760 760 760 759 760 760 760 401 flops (6479 in all) ... 840 shift cycles
    VT PASS build/g1125/final/dm_top.odb: 28467 standard cells, SLVT 189 (0.7%), LVT 1927 (6.8%), RVT 26351 (92.6%)
    CELLS PASS: 26300 standard cells synthesized, 26242 placed
    SKEW PASS: worst port register spread 18.5 ps against 44.4 ps (func slow clk); least SRAM clock lead at the fast corner 51.6 ps against 45 ps

and ``make check_floorplan_final`` passed every item (outline, keep-out
empty and obstructed, pin sides, SRAM row, channels, chains, layers).

Closure and leakage recovery
----------------------------

The flow's own reports (extracted parasitics, flow constraints):

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS (ps)
     - hold at FF (ps)
   * - global route, after repair
     - +3.0
     - +10.1
   * - detailed route
     - +39.6
     - -5.1 (and -0.9 at SS)
   * - hold ECO
     - +41.1
     - +9.0
   * - after leakage recovery (final)
     - +22.1
     - +9.0

Sign-off's timing checks on the hold ECO database of this build
(``signoff run signoff/dm_top.toml -D grade=g1125 -D stage=eco --only
slack,clocks,electrical,power -j 4``) passed ``slack``, ``clocks`` and
``power``, with setup +37.8 ps and hold +9.6 ps, and failed ``electrical``
on the same 24 pins: the hold ECO's route made the miss, not the recovery.

.. list-table::
   :header-rows: 1

   * - figure
     - hold ECO database
     - after recovery (final)
     - base grade after recovery (r27)
   * - SLVT / LVT / RVT share
     - 16.6 / 11.4 / 72.1%
     - 0.7 / 6.8 / 92.6%
     - 0.1 / 5.7 / 94.2%
   * - standard cells
     - 28,467
     - 28,467
     - 28,397
   * - TT leakage with the SRAMs (sign-off, mW, estimate)
     - 1.117
     - 1.047
     - 1.044
   * - TT leakage, standard cells (mW)
     - 0.086
     - 0.016
     - 0.013
   * - SS leakage, standard cells (flow, uW)
     - 418.2
     - 149.1
     - 139.4
   * - setup at SS (sign-off, ps)
     - +37.8
     - +22.1
     - +27.7
   * - hold at FF (sign-off, ps)
     - +9.6
     - +9.6
     - +10.0
   * - workload power at TT (mW, estimate)
     - 56.83
     - 56.23
     - 54.42

The shares are the leakage stage's over 28,467 cells, and the final ones
equal the own Vt check's. The SRAMs' 1.031 mW comes from their
typical-only view. Recovery kept its 20 ps setup floor: the floor covers the
gap between the flow's extraction and sign-off's at the worst path, which
does not follow the period (here the flow read +22.1 ps and sign-off
+22.1 ps), so it is not scaled for this grade. At 888 ps it leaves 2.3% of
the period. The loop's stages did not need SLVT to stay: 189 SLVT cells
remain, against 36 in the base grade.

The miss
--------

All 24 pins are loads of one net in the framer, ``u_framer/net2340``: a
BUFx10 (LVT) drives 100 loads inside about 13 x 18 um, 95.5 fF at FF with
18.2 fF of wire. Its slew reaches 330.8 ps at FF, 317.1 ps at SS and
315.7 ps at TT, against the kit's 320 ps. The hold ECO stage splits every net
whose loads see more than 300 ps at any corner before it routes again; on
the detailed-route database this net read 270.9 ps (the only net over
270 ps), so it was not split, and the ECO's full route then lengthened it
to 330.8 ps. In the base grade no net came out over 296.5 ps.

A flavour swap of the driver alone (to BUFx10 SLVT, same footprint) brings
the worst pin only to 328.1 ps. Splitting the net needs a route. The next
attempt (r29) splits it after the route, on this database.

Port and clock figures
----------------------

From sign-off's reports of this run: insertion delay (sign-off's mean
register arrival) 376.5 ps for ``clk`` and 171.4 ps for ``ring_clk`` at SS,
220.1 ps and 97.2 ps at FF; the latest registers 33.7 and 8.8 ps later at
SS, 15.4 and 6.5 ps later at FF (``scripts/clock_arrivals.tcl``); clock skew
89.8 ps, port skew 18.1 ps (at most 44.4 ps); IR drop 0.67% on VDD and
0.82% on VSS (estimate). The delivered ``func.sdc``'s reference pins lie
-0.7 and +0.7 ps (SS) and +2.0 and -0.7 ps (FF) from sign-off's own for
``clk`` and ``ring_clk`` (``scripts/reference_pins.tcl``).

Hand-off views (``make GRADE=g1125 handoff``, ``build/g1125/handoff/``),
with the date-free digest of ``scripts/view_digest.py`` for GDS and SPEF:

.. list-table::
   :header-rows: 1

   * - view
     - md5
   * - GDS
     - ``f2fe161eddc68ce8ba1f85378700527d`` (date-free ``fde1004f7a2e62688101ae7d988150a5``)
   * - LEF
     - ``4b0879722cd93f601f67852cd9dcb85d`` (the base grade's: same outline, pins and obstructions)
   * - netlist
     - ``b60c5ea3d79e31f3f49b41857159c8cb``
   * - SPEF, SS and FF
     - ``b8960e428cf58463669528d44eefec6e`` (date-free ``1f023924814057804a48cf480930eec3``)
   * - Liberty SS
     - ``c2dd4f4135c041bb2ec12662d22f7ebd``
   * - Liberty FF
     - ``2471f32b227198714a0c16356d813c58``
   * - func.sdc
     - ``b59d2f54470d9778b4659a6fecab1c99``
   * - shift.sdc
     - ``1dec831b5abdbf6d27545c7ed4a36b09``
   * - scan chains
     - ``34abd6509b383a7dba155516728164ad``

These views come from a database that is not signed off.

.. image:: r28_g1125_routed.png
