r31: the g1125 grade's run of record after the RTL change, third closure attempt
================================================================================

``make GRADE=g1125 final routed_timing routed_picture handoff`` ran in a
fresh clone of commit 808c5e7 with an empty build folder and the Makefile's
pinned 8 threads, beside the base grade's run r30 (16 threads on 15 cores),
from 17:54 to 22:07 (252 minutes). The clone was then brought to commit
5b2af2b, whose changes are inputs of no stage, and ``make GRADE=g1125 signoff
SIGNOFF_ARGS=--record`` ran from 22:12. It reran only the hand-off's
``shift.sdc``, then signed off.

The flow is the one that r30 ran. Its new ``slew`` stage found one net over
300 ps after the hold ECO's route and split it, which cost a second full
route of 71 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - synthesis to placement
     - 18:00
     - the same netlist as r30's (26,390 cells)
   * - clock tree
     - 18:05
     - 410 hold buffers
   * - global route
     - 18:10
     - 7 hold buffers, setup +1.0 ps at SS on global-route parasitics
   * - detailed route
     - 19:32
     - 0 markers
   * - hold ECO with its detailed route
     - 20:46
     - 2 reorder-buffer nets split for slew before the route (110 and 95
       loads, up to 323.8 ps), 22 hold buffers, 0 markers
   * - leakage recovery
     - 20:49
     - standard cells at SS 431.5 to 148.0 uW; setup +20.3 ps, hold +9.1 ps
       on the hold ECO's parasitics
   * - slew stage
     - 22:00
     - ``net809``, 61 loads at up to 323.5 ps, split in two; the block
       routed again from the guides to 0 markers
   * - fill, GDS, routed timing, picture, hand-off
     - 22:07
     -

The route of the hold ECO brought ``net809`` over the threshold, as it had
brought r28's framer net; the slew stage caught it, as r29 had on r28's
database by hand.

Sign-off
--------

The record run's last lines::

    FAIL  electrical   13 of 15 items passed, 95 s
            fail pending/slew/func/FF: nothing fails under the pending row dm_top-g1125:electrical:slew/func/FF: remove the row
            fail pending/slew/shift/FF: nothing fails under the pending row dm_top-g1125:electrical:slew/shift/FF: remove the row
    PASS  drc          3 of 3 items passed, 701 s
    PASS  mutants      2 of 2 items passed, 719 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=26390 cell_area_um2=4639.4 wire_length_um=1.7692e+05 power_mw=56.629
             period_ns=0.888 setup_slack_ns=0.014983 hold_slack_ns=0.009086 ...
    SIGNOFF FAIL dm_top-g1125 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every slew item passed (worst 285.0 ps at SS, 262.1 ps at FF, on
``lane[1].u_rob/_1153_/B``); ``electrical`` failed only because the two
pending rows of r28's slew miss were still in the clone's
``signoff/pending``, and sign-off fails a row under which nothing fails.
Commit 59ad467 removed them. Every other check passed: setup +15.0 ps at SS
(``u_framer/read_byte[0]`` to ``lane[7].u_rob/read_data[4]``), hold +9.1 ps
at FF (a scan input of ``u_ring_slave/table_data[124]``), port skew 25.5 ps
of 44.4 ps, IR drop 0.73% (VDD) and 0.66% (VSS), 56.6 mW at TT in the
workload (both estimates), 24 of 24 gate-level runs at 888 ps.

The own checks::

    RESET PASS rtl / synthesized / final: 6 outputs known in all 69 clk and 13 ring_clk samples
    SCAN PASS: 9 chains of 759 760 760 760 759 760 760 760 402 flops (6480 in all) ... 840 shift cycles
    VT PASS build/g1125/final/dm_top.odb: 28649 standard cells, SLVT 118 (0.4%), LVT 2073 (7.2%), RVT 26458 (92.4%)
    CELLS PASS: 26390 standard cells synthesized, 26277 placed
    SKEW PASS: worst port register spread 17.2 ps against 44.4 ps (func slow clk); least SRAM clock lead at the fast corner 52.1 ps against 45 ps

and every floorplan target of ``make check_floorplan_final``.

Hand-off views
--------------

``build/g1125/handoff/`` of this build:

.. list-table::
   :header-rows: 1

   * - view
     - md5
   * - GDS
     - ``ce3077885c2179afae779fb355fe0811`` (date-free ``9b8f6868e192834f6cbd19bfc1c178f6``)
   * - LEF
     - ``4b0879722cd93f601f67852cd9dcb85d`` (the base grade's)
   * - netlist
     - ``aabbb8ba6bf6529d0dc4cb12fd12475e``
   * - SPEF, SS and FF
     - ``86c2796f676c598d61fd67e2c242563c`` (date-free ``50e2c8de2bf6a18f18dc70bf986b8ff5``)
   * - Liberty SS
     - ``d56b64ed0095e80324f2f251ab319145``
   * - Liberty FF
     - ``316273215fbcdfca5a7491845d8f66b6``
   * - func.sdc
     - ``4e7bc4b0a0f631a25c8d92d2d0cd841a``
   * - shift.sdc
     - ``54e8bdd82ab07ae2ec382f834ac148cf``
   * - scan chains
     - ``b2d2e7054cd9ba5f7dfdf94c3ffb519f``

Clock insertion delay from sign-off's timing (``scripts/clock_arrivals.tcl``):
``clk`` mean 412.3 ps, latest 430.2 ps at SS, 241.4 and 253.8 ps at FF;
``ring_clk`` 184.5 and 196.9 ps at SS, 104.5 and 112.3 ps at FF. The port
paths against the Liberty views are in *r31: Liberty views against the
sign-off port paths*, and the routed picture is ``r31_g1125_routed.png``.

Release bars
------------

With the clone at commit 59ad467 (pending rows removed; its
``runs/signoff.csv`` holding the rows that the record run wrote),
``signoff run signoff/dm_top.toml -D grade=g1125 --release -j 8`` on the
same build::

    PASS  electrical   13 of 13 items passed, 116 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dm_top-g1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures are the rows ``dm_top-g1125`` of ``runs/signoff.csv``.
