r27: the base grade's clean run of record after the speed-grade change
=====================================================================

Commit 5d940e7 made the SDCs, the synthesis settings, the Makefile and the
sign-off configuration read the speed grade, and added an incremental route
mode to the hold ECO stage that the flow does not use (run r26). For the
base grade the constraints give the same numbers as before, but the files
that it builds from changed, so the base grade was built and signed off
again from scratch.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 5d940e7
beside the project, with an empty build folder and the Makefile's pinned 8
threads. It ran beside the g1125 grade's run of record (r28), also at 8
threads, so the machine's 15 cores carried 16 threads; the two detailed
routes took about a third longer than in r24. Started 04:42, ended 07:30:
168 minutes, exit status 0, SIGNOFF PASS with every own check passing.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis, scan, floorplan, grid, global placement, placement
     - 04:48
     - 6
   * - clock tree
     - 04:50
     - 2
   * - global route
     - 04:55
     - 5
   * - detailed route
     - 06:03
     - 68
   * - hold ECO with its detailed route
     - 07:10
     - 67
   * - leakage recovery, fill and GDS, routed timing, picture, hand-off
     - 07:17
     - 7
   * - ``signoff run`` and the own checks
     - 07:30
     - 13

The tool's last lines::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4622.1 wire_length_um=1.7651e+05 power_mw=54.418
             period_ns=0.941 setup_slack_ns=0.027712 hold_slack_ns=0.010033 ...
    SIGNOFF PASS dm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/dm_top.toml --release -j 8`` on the same build took
11.6 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Same result as r24
------------------

The record run left ``runs/signoff.csv`` unchanged: every recorded figure
equals r24's. The stage reports give r24's counts (global route +29.9 ps at
SS, 17 hold buffers in the ECO, router markers 0, Vt 16.8/11.1/72.1% to
0.1/5.7/94.2% over 28,397 cells), and the own checks print r24's lines
(port register spread 28.0 ps, least SRAM clock lead at FF 58.2 ps, nine
chains of 759, 760 and 401 flops). The figures that the documents give for
r24 therefore stand for r27.

The hand-off views are r24's byte for byte where no date is written: LEF
``4b0879722cd93f601f67852cd9dcb85d``, netlist
``3df9c9881eaba6d241bf5dd21b91bc26``, Liberty SS
``200a4bb1cabd3a9f87b6332ede86e78a`` and FF
``f27e508c783f4a2792b62dc5e1433959``. The SDCs differ in text only: they
now carry the grade's period as ``set clk_period 941`` and name it in the
lines that follow it, with the same values as before. The GDS and SPEF
carry their write dates, so their md5 sums differ from r24's (GDS
``6f49309f9c12e46a26b24eaa129511f9``, SPEF
``bf1bb3012d82b01a4b5559d312e3fb68``). ``scripts/view_digest.py``, which
leaves out the GDS's BGNLIB and BGNSTR dates and the SPEF's ``*DATE`` line,
gives the same digest for r24's and r27's files:

.. list-table::
   :header-rows: 1

   * - view
     - r24, md5
     - r27, md5
     - both, date-free digest
   * - GDS
     - ``cd12adc13ac4e9e694f5261e12d2932a``
     - ``6f49309f9c12e46a26b24eaa129511f9``
     - ``972b2cc02c8085e26125255721230658``
   * - SPEF
     - ``c736087783790d79aa0460f6ddfce497``
     - ``bf1bb3012d82b01a4b5559d312e3fb68``
     - ``bf8fb9d5a80c182fa621b144bb538602``

Reference pins
--------------

``scripts/reference_pins.tcl`` sets the delivered ``func.sdc``'s reference
pins, picked in a session with SS and FF loaded, against the pins that
sign-off picked in its session of each corner, on sign-off's export of the
layout and its SPEF:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - delivered pin, arrival (ps)
     - sign-off's pin, arrival (ps)
     - difference (ps)
   * - SS
     - ``clk``
     - ``lane[5].u_rob/byte_group[27].value[6]``, 389.4
     - ``lane[5].u_rob/byte_group[30].value[0]``, 389.3
     - +0.1
   * - SS
     - ``ring_clk``
     - ``u_ring_slave/blocks_in_copy[3]``, 185.5
     - ``u_ring_slave/blocks_in_copy[5]``, 184.6
     - +0.9
   * - FF
     - ``clk``
     - ``lane[5].u_rob/byte_group[27].value[6]``, 228.2
     - ``lane[5].u_lane/c_budget[1]``, 228.5
     - -0.3
   * - FF
     - ``ring_clk``
     - ``u_ring_slave/blocks_in_copy[3]``, 103.5
     - ``u_ring_slave/blocks_out_copy[31]``, 104.4
     - -0.8

Every budget of the delivered SDC counts from its pin's arrival, so it
lies this far from the budget that sign-off timed: at most 0.3 ps on
``clk`` and 0.9 ps on ``ring_clk``. The arrivals include the driving cell
on the clock port. The script stops with an error when a file gives no
reference pin (tried on ``constraints/shift.sdc``, which names none).
