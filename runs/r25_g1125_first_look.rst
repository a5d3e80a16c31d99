r25: first look at the g1125 grade (888 ps), at placement, the clock tree and global route
========================================================================================

What ran
--------

``make GRADE=g1125 NUM_CORES=8 timing picture cts global_route`` with the
flow, constraints and RTL of commit 5d940e7, in a build folder of its own,
beside the base grade's r24 build. The grade differs from the base only in
the core clock period, 888 ps instead of 941 ps, and in what follows it in
the SDC (scan budgets of 40% of the period, and the one-period bounds on
``rst_n`` and the crossings). The stage reports were then read with
``scripts/stage_slack.tcl``, which gives the worst setup slack at SS and
the worst hold slack at FF of each kind of path in mode func, with sign-off's
SDC (scan enable held low by case analysis) and, once the tree is built,
propagated clocks and budgets from the mean register arrival. Its parasitics
are the flow's estimates: placement at the placement and tree stages, global
route at global route. The base grade's columns come from the same script on
the r24 build's databases.

The stages took 14 minutes at 8 threads (synthesis 3, placement 5, tree 2,
global route 4).

Synthesis
---------

ABC's clock target follows the grade (``flow/config.mk``), but the
netlist came out identical to the base grade's, gate for gate: the two
files differ only in the source-path attributes. 26,300 cells, 14,708.7 um2.

Placement
---------

At SS in mode func, with ideal clocks and placement parasitics, the worst
setup slack is +103.1 ps (``idx_ready``, from the reset synchronizer), no
endpoint fails, and shift has +570.7 ps. The picture, ``runs/r25_g1125_place.png``,
shows the same placement as the base grade's: the SRAM row in four facing
pairs along the north edge, the lane logic at the foot of the channels and in
the band below the row, and the keep-out empty.

.. image:: r25_g1125_place.png

Clock tree and global route
---------------------------

The flow's own stage reports (flow constraints, both corners):

.. list-table::
   :header-rows: 1

   * - stage
     - grade
     - setup at SS (ps)
     - hold at FF (ps)
   * - tree, after repair
     - base (r24)
     - +11.2
     - +8.4
   * - tree, after repair
     - g1125
     - +10.5
     - +9.4
   * - global route, after repair
     - base (r24)
     - +29.9
     - +10.1
   * - global route, after repair
     - g1125
     - +3.0
     - +10.1

The Vt mix at the tree stage is almost the base grade's: SLVT 16.6%, LVT
11.4%, RVT 72.0% over 28,395 cells (base: 16.8, 11.1, 72.1 over 28,351).
The repair reaches 888 ps with the same share of fast cells.

Stage slack
-----------

Worst setup slack at SS by kind of path (ps), and the worst hold slack at FF
at global route. The worst path of each kind at global route is named below
the table. Every figure that ends at or starts from an SRAM pin rests on its
typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - kind of path
     - placement, g1125
     - tree, base
     - tree, g1125
     - global route, base
     - global route, g1125
     - hold at FF, global route, g1125
   * - port inputs
     - 177.0
     - 7.4
     - 24.8
     - 37.7
     - 4.8
     - 10.2
   * - port outputs
     - 103.1
     - 155.6
     - 37.6
     - 155.0
     - 32.7
     - 77.0
   * - table write into the SRAMs
     - 233.3
     - 100.9
     - 51.4
     - 77.0
     - 25.5
     - 18.8
   * - A: SRAM address and enable
     - 258.2
     - 105.7
     - 82.2
     - 69.6
     - 62.0
     - 67.8
   * - A: b_ context
     - 228.6
     - 234.1
     - 198.2
     - 216.8
     - 193.2
     - 11.8
   * - B: SRAM read into entry
     - 425.5
     - 579.1
     - 516.9
     - 578.0
     - 515.7
     - 104.9
   * - B: entry and c_ context
     - 367.4
     - 352.1
     - 315.0
     - 343.0
     - 305.3
     - 10.3
   * - C: count and d_ context
     - 259.8
     - 270.8
     - 240.7
     - 247.0
     - 214.7
     - 10.7
   * - D: outer, difference, a_ context
     - 274.4
     - 263.4
     - 217.3
     - 250.1
     - 221.2
     - 10.3
   * - lane into its reorder buffer
     - 319.3
     - 220.7
     - 187.1
     - 199.3
     - 167.5
     - 11.1
   * - framer read select into the reorder buffers
     - 116.8
     - 188.0
     - 53.5
     - 152.8
     - 40.3
     - 14.9
   * - reorder buffers into the framer
     - 702.4
     - 697.4
     - 605.2
     - 702.3
     - 604.7
     - 12.8
   * - framer
     - 172.5
     - 163.5
     - 155.1
     - 130.6
     - 103.7
     - 10.5
   * - intake
     - 175.1
     - 85.4
     - 115.3
     - 87.6
     - 101.7
     - 22.5
   * - reset synchronizer
     - 274.5
     - 54.2
     - 10.5
     - 29.9
     - 3.0
     - 13.0
   * - clock gate enables
     - 4476.0
     - 4348.6
     - 4351.3
     - 4336.7
     - 4343.6
     - 116.7
   * - other
     - 449.3
     - 491.5
     - 424.1
     - 474.2
     - 408.4
     - 10.1
Worst setup path of each kind at global route, g1125:

- port inputs: ``idx_valid`` into the index clock gate of the intake
- port outputs: reset synchronizer to ``idx_ready``
- table write: ``table_write_enable`` to the SRAM address pins
- A: ``a_position`` to the SRAM chip enable; ``waiting`` to ``b_index``
- B: SRAM read data to ``entry`` (+515.7); reset synchronizer to ``c_valid``
- C: ``entry`` to ``count``
- D: reset synchronizer to ``next_slot``
- framer read select: ``read_byte`` to the reorder buffers' ``read_data``
- reset synchronizer: to the eight lanes' clock gates

Reading
-------

The lane loop does not bind at 888 ps. Stages A to D keep 62 to 221 ps of
setup slack at global route, and the SRAM read into ``entry`` keeps 516 ps
(estimate). The tightest paths are two clock-gate enables and the framer:

- Reset synchronizer to the lane clock gates, +3.0 ps: the synchronizer's
  second flop hangs on the register tree behind eight delay buffers (clock
  at 429 ps), the lane gate's clock pin is at 242 ps, the ICGx1 setup at SS
  is 81 ps, and the reset reaches all eight lanes through four placement
  buffers, an inverter and a NAND3 (480 ps). At 941 ps the same path had
  +29.9 ps.
- ``idx_valid`` into the intake's index clock gate, +4.8 ps: the input
  budget counts from the mean register arrival (421 ps), the gate's clock
  pin is at 309 ps, its setup 89 ps, and the enable leaves an SLVT inverter
  with 185 ps of slew.
- The framer's read select into the eight reorder buffers, +40.3 ps (the
  worst path at 941 ps since r21 after leakage recovery).

Plan
----

None of the candidate fixes that the plan names is justified by these
reports. SLVT on stages B and D would buy nothing: B keeps 305 ps and D
221 ps. Moving each lane loop beside its SRAM's pins would shorten stage A,
which keeps 62 ps. Retiming has no loop stage to relieve. The two
clock-gate enables and the framer read select are met after the repair at
global route, and in r24 the base grade's worst setup slack rose from
+29.9 ps at global route to +77.1 ps on the hold ECO database at sign-off.
So the first closure attempt is the unchanged flow at
888 ps, run as the grade's clean run of record (r28, 8 threads, fresh
clone). The leakage recovery keeps its 20 ps setup floor (section Vt mix and
leakage of the specification gives the reason).

If the routed reports show a miss, the fixes in reach, in order: the clock
gates' enable paths (place the lane gates' reset term nearer the gates, or
give the ICG enables their own timing margin in the repair), then the
framer's read select (the reorder buffers' read mux). None of them changes
the ports' cycle behaviour.
