r30: the base grade's run of record after the RTL mend
======================================================

The RTL change of commit 19aaab7 (r32) moves every layout figure, so the
base grade was built again from nothing. ``make final routed_timing
routed_picture handoff`` ran in a fresh clone of commit 808c5e7 with an empty
build folder and the Makefile's pinned 8 threads, beside the ``g1125`` run
r31 (16 threads on 15 cores), from 17:54 to 20:58 (183 minutes). The clone
was then brought to commit 2805c92, whose changes (bench, vector file and
its generator, documents) are inputs of no stage, and ``make signoff
SIGNOFF_ARGS=--record`` ran from 20:58 to 21:14. It reran only the slew
stage's copy (a copy keeps the source's date; ``flow/backend.mk`` now
touches it) and the hand-off's ``shift.sdc``, then signed off.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - synthesis to placement
     - 18:00
     - 26,390 cells synthesized
   * - clock tree
     - 18:05
     - 351 hold buffers
   * - global route
     - 18:10
     - 18 hold buffers, setup +1.0 ps at SS on global-route parasitics
   * - detailed route
     - 19:33
     - 0 markers; extracted: setup +62.0 ps, hold -3.6 ps (SS) and -5.6 ps (FF)
   * - hold ECO with its detailed route
     - 20:47
     - 2 nets split for slew before the route (103 and 96 loads, up to
       338.7 ps), 21 hold buffers, 0 markers
   * - leakage recovery
     - 20:50
     - standard cells at SS 426.1 to 141.8 uW; setup +20.8 ps, hold +9.0 ps
       on the hold ECO's parasitics
   * - slew stage
     - 20:50
     - no net over 300 ps, database copied
   * - fill, GDS, routed timing, picture, hand-off
     - 20:58
     -
   * - ``signoff run`` and the own checks
     - 21:14
     -

The tool's last lines::

    PASS  drc          3 of 3 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 720 s
            note: survivor 12 (all): rtl/dm_rob.sv:24: lane[6].u_rob.write_enable stuck at 1 ...
            note: survivor 105 (control): rtl/dm_table_write.sv:51: u_table_write.capture inverted ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=257 bench_amplitudes_per_cycle=8 synth_cells=26390 die_area_um2=32207
             core_area_um2=30581 cell_area_um2=4628.5 wire_length_um=1.7644e+05 power_mw=54.838
             period_ns=0.941 setup_slack_ns=0.022189 hold_slack_ns=0.005063 timed_endpoints=28874
             exceptions=14 excepted_endpoints=834 max_delays_ns=0.941
    SIGNOFF PASS dm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks::

    RESET PASS rtl / synthesized / final: 6 outputs known in all 69 clk and 13 ring_clk samples
    SCAN PASS: 9 chains of 759 760 760 760 759 760 760 760 402 flops (6480 in all) ... 840 shift cycles
    VT PASS build/flow/final/dm_top.odb: 28574 standard cells, SLVT 42 (0.1%), LVT 1812 (6.3%), RVT 26720 (93.5%)
    CELLS PASS: 26390 standard cells synthesized, 26273 placed
    SKEW PASS: worst port register spread 13.7 ps against 47.0 ps (func slow clk); least SRAM clock lead at the fast corner 50.7 ps against 45 ps

and every floorplan target of ``make check_floorplan_final`` (utilization
0.5382, keep-out empty, pin sides, SRAM row and channels 16.78/14.58 um,
chains, top layer M7).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r27 (commit 5d940e7, RTL before the mend)
     - r30
   * - setup, worst (func, SS)
     - +27.7 ps
     - +22.2 ps (``u_framer/read_byte[2]`` to ``lane[4].u_rob/read_data[5]``)
   * - hold, worst (FF)
     - +10.0 ps
     - +5.1 ps (``scan_in[2]`` to a scan input of ``lane[3].u_lane``)
   * - slew, worst
     - 296.5 ps (SS)
     - 296.5 ps (SS, ``place1871/A``)
   * - port skew, ``clk`` at SS
     - 31.7 ps
     - 15.0 ps (of 47.05)
   * - SRAM clock lead at FF
     - 58.2 ps
     - 50.7 ps
   * - cells synthesized / final
     - 26,300 / 28,397
     - 26,390 / 28,574
   * - Vt, SLVT / LVT / RVT
     - 0.1 / 5.7 / 94.2%
     - 0.1 / 6.3 / 93.5%
   * - power, workload at TT (estimate)
     - 54.4 mW
     - 54.8 mW
   * - IR drop (estimate)
     - 0.73%
     - 0.76% (VDD), 0.66% (VSS)
   * - wire length
     - 176,512 um
     - 176,436 um

The netlist differs from r27's by the mend's few cells, and placement and
routing moved everywhere. The hold ECO split two reorder-buffer nets before
its route, where r27's split none.

Not run on this build: sign-off's timing and power checks on the hold ECO
database, so the leakage before recovery is given only from the flow at SS
and FF, and the TT leakage of earlier records has no counterpart here.

Release bars
------------

``signoff run signoff/dm_top.toml --release -j 8`` on the same build, after
the record run's folder had been copied aside::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures are the rows ``dm_top`` of ``runs/signoff.csv``.

Hand-off views
--------------

``build/flow/handoff/`` of this build, with the date-free digest of
``scripts/view_digest.py`` for GDS and SPEF:

.. list-table::
   :header-rows: 1

   * - view
     - md5
   * - GDS
     - ``c0c962e435e2deee9a655459ff83fea4`` (date-free ``89c9eea54385824bb81b0ce53d3e73c6``)
   * - LEF
     - ``4b0879722cd93f601f67852cd9dcb85d`` (release 1.0's: same outline, pins and obstructions)
   * - netlist
     - ``45958546d68238d05f562e5711354dee``
   * - SPEF, SS and FF
     - ``524026817a7ebdc8be97bc7d92b6dca2`` (date-free ``c63864bb7bc5971ffc904e004f1d93b7``)
   * - Liberty SS
     - ``2e33a71557c01436d8adb65f9cefde45``
   * - Liberty FF
     - ``36b97f01dee69e6daa63ae47c87a034b``
   * - func.sdc
     - ``eb954d7b8e9b1618588dec76ae5faebb``
   * - shift.sdc
     - ``4688c85774a265ad8b951d6a1e0eb4ce``
   * - scan chains
     - ``84eb00f29b28fa6a058688cdd8d1d4f9``

Clock insertion delay from sign-off's timing (``scripts/clock_arrivals.tcl``):
``clk`` mean 435.2 ps, latest 458.8 ps at SS, 255.7 and 272.2 ps at FF;
``ring_clk`` 185.9 and 199.6 ps at SS, 105.6 and 113.1 ps at FF. This is
about 70 ps more for ``clk`` than r27's tree; the port budgets follow the
mean arrival, and port skew fell from 31.7 to 15.0 ps. The port paths
against the Liberty views are in *r30: Liberty views against the sign-off
port paths*.
