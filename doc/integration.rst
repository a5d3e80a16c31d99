Integration of dm_top
=====================

``dm_top`` is delivered as a hard macro, and the DSP top places 64 instances
of it for 512 amplitudes a clock. This note gives what the top must provide
and what it can expect from each instance. Port behaviour and the register map
are in *Interface of dm_top*, and the floorplan and budgets behind the figures
below are in the specification.

The block comes in two speed grades of one design (specification, section
Speed grades): ``base``, the 941 ps grade of release 1.0, and ``g1125``,
888 ps. The figures of the base grade below come from its run of record
r30 and those of ``g1125`` from r31. Where a grade is not named, a figure is
the base grade's.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 12 22

   * - interface
     - ports
     - edge
     - clock
     - left outside the block (func)
   * - index
     - ``idx_valid``, ``idx_ready``, ``idx_data[48:0]``
     - west, below the SRAM row
     - ``clk``
     - 376 ps in and out
   * - amplitudes
     - ``amp_valid``, ``amp_start``, ``amp_data[7:0]``
     - east, below the keep-out
     - ``clk``
     - 423 ps out
   * - ring
     - ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``,
       ``ring_out_data[47:0]``, ``ring_rst_n``
     - south
     - ``ring_clk``
     - 2.5 ns in and out
   * - clocks and reset
     - ``clk``, ``ring_clk``, ``rst_n``
     - south
     -
     - ``rst_n`` asynchronous
   * - scan
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - both
     - 40% of the 10 ns shift period
   * - supply
     - ``VDD``, ``VSS``
     - M7 straps
     -
     -

The amplitude pins face the FEC encoder and symbol mapper, which abut the
east edge.

Pins and supplies
-----------------

The abstract is 253.8 x 126.9 um, with its origin at the southwest corner.
Every signal pin is a 0.024 um wide stub, 0.084 um deep, at the outline: on
M4 on the west and east edges and on M5 on the south edge, at a pitch of
0.192 um within a bus. The north edge has no pin. The table gives the
centres as the LEF has them (``scripts/lef_pins.py`` on the abstract of run
r24, which r30's equals byte for byte), along the edge from the south or the
west.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 8 22 22

   * - edge
     - port
     - pins
     - layer
     - first centre (um)
     - last centre (um)
   * - west
     - ``idx_data[0]`` to ``idx_data[48]``
     - 49
     - M4
     - y 29.952
     - y 39.168
   * - west
     - ``idx_ready``, ``idx_valid``
     - 2
     - M4
     - y 39.360
     - y 39.552
   * - east
     - ``amp_data[0]`` to ``amp_data[7]``, ``amp_start``, ``amp_valid``
     - 10
     - M4
     - y 62.784
     - y 64.512
   * - south
     - ``scan_in[0]`` to ``scan_in[8]``
     - 9
     - M5
     - x 7.260
     - x 8.796
   * - south
     - ``ring_in_data[0]`` to ``ring_in_data[47]``, ``ring_in_valid``
     - 49
     - M5
     - x 99.420
     - x 108.636
   * - south
     - ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``scan_en``
     - 5
     - M5
     - x 126.684
     - x 127.452
   * - south
     - ``ring_out_data[0]`` to ``ring_out_data[47]``, ``ring_out_valid``
     - 49
     - M5
     - x 137.052
     - x 146.268
   * - south
     - ``scan_out[0]`` to ``scan_out[8]``
     - 9
     - M5
     - x 211.740
     - x 213.276

The supply pins are the block's vertical M7 straps, 0.544 um wide, every
10.8 um for each net: 23 for ``VDD`` (centres x = 3.864 to 241.464 um) and
24 for ``VSS`` (x = 3.160 to 251.560 um). They run from y = 2.151 um to
124.749 um, except the nine under the keep-out, which stop below it at
y = 84.438 um. The keep-out spans x = 203.04 to 253.8 um and y = 84.51 to 126.9 um.

The abstract obstructs M1 to M7 over the whole outline except the keep-out.
Each signal pin has a cut of 0.072 um beside it and beyond its inner end,
the spacing that the kit asks between a wide obstruction and the wire on the
pin. The M4 pins lie at y = 0 (mod 0.048 um) from the origin, and the kit's
track script gives a top its M4 tracks at y = 0.012 (mod 0.048 um). An
instance must therefore be placed with its origin at x = 0 and y = 0.012
(mod 0.048 um) in R0 and MY, and at y = 0.024 (mod 0.048 um) in MX, which is
what ``place_macro`` without ``-exact`` does. Off those tracks the top's
router finds no access to the M4 pins (DRT-0073). The M5 pins are on the
track grid either way.

The ring is a daisy chain. ``ring_out_*`` of one instance drives ``ring_in_*``
of the next, and the hop count of a flit counts instances from the ring
master, the first instance being hop 0. The 2.5 ns budgets on the two sides of
a link add up to the whole ring period and leave nothing for the wire between
the instances or for the ``ring_clk`` skew between them. The top must
therefore time each link from the Liberty views, which give the block's own
delays, and not from the budgets.

Clocks
------

``clk`` runs at 1.0625 GHz (0.941 ns), or 1.125 GHz (0.888 ns) in grade
``g1125``, and ``ring_clk`` at 200 MHz (5 ns). The
two are asynchronous, and every crossing between them is synchronized inside
the block, so the top need not relate them. In scan shift both run at 10 ns.
The commit spacing of a table load holds only while ``clk`` runs at its full
rate, so tables must be loaded with ``clk`` running at the grade's period.

The clock insertion delay, the mean clock arrival at the registers in the
sign-off timing of run r30, is 435 ps for ``clk`` and 186 ps for ``ring_clk``
at SS, and 256 ps and 106 ps at FF. The latest registers see 459 ps and 200 ps
at SS, and 272 ps and 113 ps at FF (``scripts/clock_arrivals.tcl``, r30). The
Liberty views carry the block's paths with these delays inside, so the top
balances its own tree against the views and not against these figures.

.. list-table:: Clock insertion delay, sign-off's mean register arrival and the latest register (ps)
   :header-rows: 1

   * - clock
     - corner
     - base, mean / latest (r30)
     - g1125, mean / latest (r31)
   * - ``clk``
     - SS
     - 435 / 459
     - 412 / 430
   * - ``clk``
     - FF
     - 256 / 272
     - 241 / 254
   * - ``ring_clk``
     - SS
     - 186 / 200
     - 185 / 197
   * - ``ring_clk``
     - FF
     - 106 / 113
     - 105 / 112

Port timing
-----------

The port budgets are those of the specification, section Port budgets: the
external delays of the requirements, counted from the mean clock arrival at
the block's registers. The delivered SDCs give each budget as a number
against a named register clock pin, the one whose arrival lies nearest that
mean at SS and FF on the final database, so the top can read them without
the sign-off installation. The table gives the functional budgets, the arcs
of the Liberty views (worst port of each group) and the worst sign-off slack
of run r30, and the same for grade ``g1125`` from r31. Scan ports are timed in ``shift`` against 40% of its 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 15 15 15 15 7

   * - ports
     - clock
     - outside, max (ps)
     - base: Liberty arc, SS / FF (ps)
     - base: sign-off slack, SS / FF (ps), r30
     - g1125: Liberty arc, SS / FF (ps)
     - g1125: sign-off slack, SS / FF (ps), r31
     - check
   * - ``idx_valid``, ``idx_data``
     - ``clk``
     - 376
     - 64.7 / 0.0 setup, 268.5 / 179.9 hold
     - 29.6 / 271.1 setup, 52.7 / 12.8 hold
     - 34.8 / -5.7 setup, 241.5 / 166.3 hold
     - 30.1 / 239.2 setup, 59.4 / 13.6 hold
     - input
   * - ``idx_ready``
     - ``clk``
     - 376
     - 859.3 / 475.4
     - 36.7 / 281.6
     - 784.1 / 448.8
     - 41.1 / 241.9
     - clock to output
   * - ``amp_valid``, ``amp_start``, ``amp_data``
     - ``clk``
     - 423
     - 670.0 / 364.0
     - 188.4 / 351.6
     - 674.9 / 362.8
     - 108.8 / 285.2
     - clock to output
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - ``ring_clk``
     - 2,500
     - 116.5 / 46.6 setup, 83.1 / 57.5 hold
     - 2,175.1 / 2,322.2 setup, 37.1 / 13.1 hold
     - 143.5 / 59.7 setup, 79.9 / 54.9 hold
     - 2,145.8 / 2,309.0 setup, 39.8 / 13.9 hold
     - input
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2,500
     - 1,076.0 / 522.7
     - 1,502.8 / 2,016.6
     - 955.9 / 471.8
     - 1,628.9 / 2,069.4
     - clock to output
   * - ``scan_in[7:0]`` (shift)
     - ``clk``
     - 4,000
     - -177.5 / -118.9 setup, 306.3 / 188.1 hold
     - 5,706.4 / 5,826.4 setup, 14.5 / 5.1 hold
     - -145.3 / -108.7 setup, 285.0 / 166.2 hold
     - 5,697.4 / 5,830.3 setup, 17.4 / 13.4 hold
     - input
   * - ``scan_in[8]`` (shift)
     - ``ring_clk``
     - 4,000
     - 7.7 / -0.5 setup, 43.4 / 26.3 hold
     - 5,780.5 / 5,866.7 setup, 74.7 / 42.8 hold
     - -29.8 / -21.6 setup, 80.5 / 46.8 hold
     - 5,819.9 / 5,889.4 setup, 38.8 / 22.6 hold
     - input
   * - ``scan_out[7:0]`` (shift)
     - ``clk``
     - 4,000
     - 677.7 / 394.9
     - 5,664.4 / 5,802.3
     - 661.3 / 383.0
     - 5,659.7 / 5,800.0
     - clock to output
   * - ``scan_out[8]`` (shift)
     - ``ring_clk``
     - 4,000
     - 389.9 / 220.8
     - 5,722.7 / 5,833.4
     - 409.5 / 233.1
     - 5,702.5 / 5,820.1
     - clock to output

Every budget has a minimum of 0 ps outside. The worst output hold slack in
sign-off is 77.8 ps at FF (``ring_out_data[37]``). A Liberty arc counts from the
block's clock pin, whereas a budget counts from the mean register arrival,
so the two are never compared directly. The arcs lie below sign-off's port
paths by sign-off's 5% derates and the driving cell on the clock port, which
the views leave out. *r30: Liberty views against the sign-off port paths*
gives every arc at both corners with its difference taken apart.

Resets and start
----------------

Both resets are synchronous inside the block, so both clocks must run while
their resets are low.

- ``rst_n`` is asynchronous and can come from any source. Hold it low for at
  least 20 ns, the minimum of *Interface of dm_top*, which also lets its
  synchronizer sample it low cleanly. Instances can leave reset a cycle apart.
- ``ring_rst_n`` is synchronous to ``ring_clk``. Drive it from one
  ``ring_clk`` register and time it to every instance like a ring input, so
  that all instances of the chain sample the same level at the same edge. An
  instance that leaves reset an edge late drops a flit.

The index source must follow the start rule of *Interface of dm_top*, section
"Starting several instances together", for all 64 instances. Without it the
amplitude streams of the instances stay misaligned, since the amplitude port
has no ready.

The bring-up order is: both resets with both clocks running, release, table
load, then RUN and the first indices by the start rule.

Table load
----------

All instances are loaded at once with broadcast writes (kind 2), which every
instance executes and passes on. The table image is the one that the reference
model writes.

#. Lower ``idx_valid`` on every instance and broadcast CTRL = 0.
#. Read STATUS of every instance (kind 1, hop = instance number) until each
   shows IDLE = 1 and CORE_RESET = 0.
#. Broadcast STATUS = 0x8 to clear WRITE_ERROR, then TABLE_ADDR = 0.
#. For each of the 256 words, broadcast TABLE_DATA0 to TABLE_DATA3 with its
   four 32-bit parts, then TABLE_WRITE. Keep TABLE_WRITE flits at least 8
   ring cycles apart, for example five flits on consecutive cycles and three
   idle cycles.
#. Read STATUS and TABLE_ADDR of every instance. WRITE_ERROR must be 0, and
   TABLE_ADDR must be back at 0 after 256 accepted commits.
#. Broadcast CTRL = 1 and start the index streams by the start rule.

The load itself takes 256 x 8 ring cycles, about 10.2 us. Broadcast flits come
back to the master unchanged after the last instance, and a read returns as
kind 3 with the data filled in.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 12 16 22

   * - flit
     - kind
     - hop
     - register
     - data
     - 48-bit value
   * - clear RUN
     - 2
     - 0
     - 0x01
     - 0
     - ``0x8001_0000_0000``
   * - clear WRITE_ERROR
     - 2
     - 0
     - 0x02
     - 0x8
     - ``0x8002_0000_0008``
   * - table address 0
     - 2
     - 0
     - 0x03
     - 0
     - ``0x8003_0000_0000``
   * - table data, part k
     - 2
     - 0
     - 0x04 + k
     - bits [32k+31:32k]
     - ``0x800R_DDDD_DDDD``, R = 4 + k
   * - commit
     - 2
     - 0
     - 0x08
     - any
     - ``0x8008_0000_0000``
   * - read STATUS of instance i
     - 1
     - i
     - 0x02
     - 0
     - ``0xHH02_0000_0000``, HH = 0x40 + i
   * - set RUN
     - 2
     - 0
     - 0x01
     - 1
     - ``0x8001_0000_0001``

Power
-----

The block's supply pins are vertical straps on M7. It has no wire on M8 or M9,
which carry the top's power and can run over the whole block. The block's IR
analysis takes its supply at the points where the top's horizontal M8 straps
cross the M7 straps, every 20 um along each strap, so the top's M8 grid must
cross every M7 strap at that pitch or finer, with vias at each crossing.

Static drop adds up over the levels. This block takes 3% per rail, counted
from its M7 pins with 3 mW for each SRAM at full-rate reads. The top's own
drop, from the bumps down to the block's M7 pins, must stay within the chip's
budget less that 3%.

One instance draws 54.8 mW at TT in the workload run, so the 64 instances
draw about 3.5 W. Its leakage is dominated by the SRAMs' 1.031 mW; the
standard cells leak 142 uW at SS after recovery (flow figure). Its worst
static drop is 0.76% with 3 mW counted for each SRAM (run r30). In grade
``g1125`` one instance draws 56.6 mW at TT in the workload run at 888 ps,
so the 64 instances draw about 3.6 W; its standard cells leak 148 uW at SS
after recovery, and its worst drop is 0.73% (r31).
Every SRAM figure rests on the typical-only SRAM model and is an estimate.

Keep-out
--------

The northeast corner of each instance, one fifth of its width by one third of
its height, is kept free for the top. The DSP's sensor grid places a thermal
diode and a process monitor there, beside every instance, and the top routes
to them on any layer. The block has no cell, pin or wire on M1 to M7 in it,
and its power straps stop at its edge. The abstract must show the keep-out
free of obstructions on M1 to M7. With the outline fixed at RTL freeze
(253.8 x 126.9 um) the keep-out is 50.76 x 42.39 um.

Scan
----

Each instance has nine chains. Chains 0 to 7 shift on ``clk`` and chain 8 on
``ring_clk``. The top connects ``scan_in`` and ``scan_out`` to its test
controller, holds ``scan_en`` at 0 in functional mode, and in shift holds
``scan_en`` at 1 and both resets at 1 with both clocks at 10 ns. Chains 0 to
7 hold 759 or 760 flops and chain 8 holds 401, so a full load takes 760
shift cycles. Each scan flop has only an inverted output, so a chain may
invert its pattern. The scan chain view gives, for each chain, its ports,
clock and length, and each register in shift order with its polarity from
``scan_in``. The test program takes the order and the inversion from it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - view
     - content
     - corners or modes
   * - GDS
     - routed layout of ``dm_top``
     -
   * - LEF
     - abstract with outline, pins, the M7 supply pins, and obstructions on
       M1 to M7 over the whole outline except the keep-out and the pin cuts
     -
   * - Liberty
     - timing and power model of the block
     - SS and FF
   * - netlist
     - final Verilog with scan, after leakage recovery
     -
   * - SPEF
     - extracted parasitics
     - SS and FF
   * - SDC
     - constraints of the block, with the port budgets against a named
       register clock pin, and no file of the sign-off installation
     - ``func`` and ``shift``
   * - scan chains
     - ports, clock, length, register order and polarity of each chain
     - ``shift``

The Liberty views hold the block's own delays, without the derates and the
clock uncertainty of sign-off, so the top applies its own. Each output has one
clock-to-output arc, and it is the late path. In r30 the early paths lie up to
666 ps below it at SS on the ring outputs (319 ps at FF), 171 ps on
``idx_ready`` and 20 ps on the amplitudes, so hold between instances on the
ring links must be checked flat, with the netlist and SPEF, and not from the
views. Each view was written in a session with that corner alone, from the
functional SDC without ``set_driving_cell``.

For a first budget of those links, the port paths of r30 with sign-off's
derates give the earliest ring output 196.2 ps after the ``ring_clk`` edge
at FF (``ring_out_data[27]``) and 387.2 ps at SS, and the ring inputs need at
most 70.7 ps and 112.2 ps of hold after that edge. Both figures count from
the edge ahead of sign-off's driving cell on ``ring_clk``, so its delay
cancels in the difference. A link
between two instances on the same edge therefore keeps about 117 ps of hold
margin at FF after sign-off's 8 ps of hold uncertainty. The ``ring_clk``
skew between neighbours, with the receiver late, must stay within it, while
the link's wire adds to it.

``make GRADE=g1125 handoff`` writes the same views of grade ``g1125`` in
``build/g1125/handoff/``. Its abstract equals the base grade's byte for
byte (same outline, pins and obstructions, r31), so one LEF serves both
grades; its Liberty views, SDCs, netlist and SPEF are its own.

The paths of these views come from ``make`` targets, which the README names.
Timing through the SRAMs rests on their typical-only model with a 10% derate,
so it is an estimate in every view. The views come from the signed-off
final database, and the README states what is still open.
