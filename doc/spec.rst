Edenite-DM specification
========================

``dm_top`` is the distribution matcher of the PCS-16QAM transmit path in a
136 GBd coherent DSP. It turns each 49-bit FEC payload index into a block of 64
amplitudes from {1, 3} with at most 16 outer amplitudes, and it delivers 8
amplitudes per clock at 1.0625 GHz (grade ``base``) or 1.125 GHz (grade
``g1125``; section Speed grades). Sign bits bypass the block. The DSP places
64 instances to cover 512 amplitudes per clock. The block is one flat level in
the ASAP7 PDK with eight 256x128 table SRAMs, and it must close timing at SS
(0.63 V, 100 C) and at FF.

The behaviour at the ports and in the ring registers is specified in
*Interface of dm_top*. This document gives the structure behind it and derives
the sizes and budgets that the implementation must meet.

Function
--------

The code book holds the 64-position words with at most 16 ones, a one being the
outer amplitude 3. It is ranked with the counts N(n, b), the number of
completions of length n with at most b ones, computed exactly as the reference
model does::

    N(n, 0) = 1
    N(0, b) = 1
    N(n, b) = floor26(N(n-1, b) + N(n-1, b-1))

floor26 keeps the 26 most significant bits of the sum and clears the rest.

A lane unranks one block. It starts with the index and a budget b = 16. At
position p (0 to 63) the remaining length after the position is n = 63 - p.
With b = 0 the amplitude is inner. Otherwise the lane reads N(n, b), and if the
index is at least N(n, b) the amplitude is outer, the index becomes
index - N(n, b) and b decrements. If not, the amplitude is inner.

Because floor26 never rounds up, N(n+1, b) <= N(n, b) + N(n, b-1), and the
index stays below N(n+1, b) at every step. Three sizes follow from that:

- The code book has N(63, 16) + N(63, 15) = 713,250,299,707,392 words, which
  is more than 2^49 = 562,949,953,421,312, so every index below 2^49 has a
  word. The rounding costs 150,949,717 words of the exact count.
- The largest count that a lane reads is N(63, 16) = 539,822,712,160,256,
  below 2^49. Index, count and difference all fit in 49 bits.
- That count has 49 significant bits, so the largest exponent in the table is
  49 - 26 = 23.

The amplitudes are bit-exact against the model.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 60

   * - module
     - count
     - clock
     - content
   * - ``dm_top``
     - 1
     -
     - the level, wiring of the units below
   * - ``dm_intake``
     - 1
     - ``clk``
     - valid and ready, spacing counter, round-robin lane pointer,
       acceptance time stamp
   * - ``dm_lane``
     - 8
     - ``clk``
     - waiting flag, four slot contexts, four-stage unranking loop
   * - ``dm_table_ram``
     - 8
     - ``clk``
     - wrapper of ``fakeram_256x128``, holds ``ce_in`` and ``we_in`` low while
       ``scan_en`` is high
   * - ``dm_rob``
     - 8
     - ``clk``
     - reorder buffer, four blocks of 64 bits in flops, byte groups behind
       clock gates
   * - ``dm_framer``
     - 1
     - ``clk``
     - fixed-latency schedule, byte gather over the lanes, output register
   * - ``dm_table_write``
     - 1
     - ``clk``
     - core side of the table handshake, 8-bit address and 128-bit data
       register driving all SRAMs
   * - ``dm_ring_slave``
     - 1
     - ``ring_clk``
     - flit pipeline, control and status registers, table staging, counter
       copies
   * - ``dm_counters``
     - 1
     - ``clk``
     - blocks accepted and blocks emitted, 32 bits each
   * - ``dm_sync``
     - several
     - either
     - two-flop synchronizer
   * - ``dm_reset_sync``
     - 1
     - ``clk``
     - synchronizer of ``rst_n``
   * - ``dm_clock_gate``
     - several
     - either
     - wrapper of the ASAP7 ICG cell

A lane, its SRAM and its reorder buffer form a lane group. There are
LANES = 8 of them.

Lane loop
---------

The requirements allow a lane at most four blocks in flight, so one position
of a block must pass the table read, entry select, 49-bit compare and subtract
and the next address in four cycles. The lane interleaves four blocks in four
slots. Slot s owns the cycles in which the lane's two-bit phase counter
equals s. Each pass of a slot decides one position and crosses four register
boundaries.

.. list-table::
   :header-rows: 1
   :widths: 8 52 25 15

   * - stage
     - work
     - ends in
     - edge
   * - A
     - pick index or difference and b or b-1, form the next address (on the
       first pass, take the block from the intake register)
     - SRAM address latch
     - E
   * - B
     - SRAM read, 4:1 entry select by (b-1)[1:0]
     - entry register, 32 bits
     - E+1
   * - C
     - shift the mantissa left by the exponent into 49 bits
     - count register
     - E+2
   * - D
     - 49-bit subtract index - count, the borrow gives the decision
     - decision, difference and context
     - E+3

Position p of a block whose first address is latched at edge E is decided at
E+4p+3 and written to its reorder-buffer byte at E+4p+4.

Stage budgets
~~~~~~~~~~~~~

At SS the period of 941 ps less 28 ps of setup uncertainty leaves 913 ps. For
a scan flop (SDFHx1, LVT, at 20 to 40 ps of slew) the kit's SS Liberty gives
about 70 ps from clock to output and 25 ps of setup. The SRAM's 218 ps read and
50 ps setup carry the 10% derate of its typical-only view, which makes them
240 ps and 55 ps, so every figure that uses them is an estimate. What is left
is divided by 1.05 for the 5% late derate on data cells and wires. The SRAM
clock pins are clocked about 75 ps ahead of the lane registers at SS (section
Clock tree), which stage A pays for and stage B gains.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 28

   * - stage
     - fixed delays (ps)
     - left (ps)
     - logic and wire (ps)
   * - A
     - 70 clock to output, 55 SRAM setup, 75 SRAM clock offset
     - 713
     - about 680 (estimate)
   * - B
     - 240 SRAM read, 25 setup
     - 648
     - about 615, or 690 with the SRAM clock offset (estimate)
   * - C
     - 70 clock to output, 25 setup
     - 818
     - about 780
   * - D
     - 70 clock to output, 25 setup
     - 818
     - about 780

In grade ``g1125`` (888 ps) every figure in the column 'left' is 53 ps
smaller: 660, 595, 765 and 765 ps.

By these estimates stages B and D bind (in the built block none of the four
does, at either grade: run r25 and the table below). B carries the read data out of the SRAM pins and through
the entry select, and D carries the 49-bit borrow chain whose result picks the
next address. Both want SLVT. Stage C has room to spare and stage A needs only
a 2:1 select. The derate on clock paths below their common point is not
counted here.

The routed design has more room than these estimates. Sign-off of run r23
gives the worst setup slack of each stage at SS in mode ``func``, over all
eight lanes, with extracted parasitics, the clock derates and the final Vt
mix; ``scripts/stage_slack.tcl`` on the final database of r27 (the base
grade's run of record, the same database) gives the same figures from the
flow's own extraction, and on that of r28 the figures of grade ``g1125``.
Leakage recovery has spent slack down toward its 20 ps floor, so these
figures show what is left and not what the logic needs.

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
     - base, worst slack at SS
     - g1125, worst slack at SS (r28)
   * - A
     - SRAM address and chip enable
     - +71.6 ps, from the table write enable
     - +29.4 ps, from ``rob_write_slot``
   * - A
     - ``b_*`` context registers
     - +174.9 ps
     - +156.0 ps
   * - B
     - ``entry``
     - +292.9 ps, from ``b_select`` (the SRAM read: +573.2 ps, estimate)
     - +296.3 ps, from ``b_select`` (the SRAM read: +510.9 ps, estimate)
   * - C
     - ``count``
     - +135.4 ps
     - +87.5 ps
   * - D
     - ``outer`` and ``difference``
     - +97.7 ps
     - +77.3 ps

Schedule and latency
--------------------

Latency is fixed, so that the bench can check every block exactly. Edges are
counted from the edge A that accepts the index.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - edge
   * - index in the intake register
     - A
   * - lane's waiting flag set, index still in the intake register
     - A+1
   * - first address latched in the SRAM (E), after a slot wait of 0 to 3
     - A+2 to A+5
   * - byte j complete in the reorder buffer
     - E+32j+32, at the latest A+37+32j
   * - byte j in the lane's read register
     - A+255+j
   * - byte j in the output register, on the ports
     - A+256+j
   * - first beat sampled downstream
     - A+257

Byte j holds positions 8j to 8j+7, and the last of them is written at
E+4(8j+7)+4 = E+32j+32. The framer reads byte j at A+255+j, whatever the slot
wait was. Byte 7 is the tightest case, complete at A+261 at the latest and read
at A+262, and every earlier byte has more room. A+255 is therefore the earliest
read that holds for every slot wait, and with the read register and the output
register it gives L = 257. The bound is 262, so 5 cycles remain for a later
pipeline stage.

Block k reaches the ports at A_k + 256. Accepted indices are at least 8 edges
apart (S = max(8, ceil(64/LANES)) = 8), so A_(k+1) + 256 >= A_k + 264 and the
8 beats of one block end before the next block begins.

The lanes keep no copy of the index. The intake register holds it for at
least 8 cycles, and the lane takes it by A+5 at the latest, so a one-bit
waiting flag per lane replaces the holding register of the first plan and saves
about 400 flops.

Lanes take indices in turn, so a lane receives a block at most every 64 cycles
and a given slot at most every 256. A block holds its slot for 64 passes, from
E to E+255. Every block in a lane takes the same time and starts in order,
which means that the oldest slot always frees first and the slots are used in
rotation. The next block in the same slot is accepted at A+256 at the earliest.
Its first address E' cannot come before A+258, and the slot is free from
E+256 <= A+261, so the wait stays within the 0 to 3 cycles above. The new
block first writes byte j at E'+32j+4 >= A+262+32j, well after the old block's
byte j was read at A+255+j, so a read never meets the next block's write.
The framer finds block k in lane k mod 8, slot (k div 8) mod 4, with k counted
from the last core reset.

Table format
------------

Each SRAM holds the counts for n = 0 to 63 and b = 1 to 16, 1,024 entries of
32 bits in 256 words of 128 bits. The word address {n[5:0], (b-1)[3:2]} and
the entry (b-1)[1:0] are laid out as *Interface of dm_top* gives them in
section "Table load", so the lane forms its address by concatenation and
selects the entry with a 4:1 multiplexer. An entry is
{exponent[5:0], mantissa[25:0]} and stands for mantissa << exponent. The model
writes exponents of 0 to 23 only, and stage C shifts by 0 to 23 into 49 bits.
The result of a larger exponent is not specified. Budget 0 has no entry, and a
lane with b = 0 decides inner whatever it reads.

Sizing
------

LANES sets the size, and one SRAM and one reorder buffer follow each lane. We
hold it at 8, because only there do the two ports balance. A lane finishes four
blocks every 256 cycles, one per 64 cycles, so eight lanes take one index every
8 cycles and give 64 / 8 = 8 amplitudes a clock, the width of the framer.

- With 9 or 10 lanes the framer still gives 8 amplitudes a clock and the extra
  lanes idle, which would be logic added for size.
- With 6 or 7 lanes the spacing of ceil(64/LANES) cycles gives 64/11 = 5.8 or
  64/10 = 6.4 amplitudes a clock, below the requirement.

The requirements estimate about 50,000 cells as placed. We counted the cells
at the first synthesis and again at the first placement, in total and per lane
group, and the planned size is now the measured one, about 26,000 cells. The
design is neither padded nor cut to reach a figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first synthesis (scan netlist)
     - first placement
   * - cells
     - 26,309
     - 26,141 and 3,850 taps
   * - cells per lane group
     - 2,789
     - 2,687 to 2,693
   * - standard-cell area (um2)
     - 4,174
     -

The synthesis count is from runs/r01 and the placed count from runs/r05. The
lane groups hold 85% of the cells, the framer, ring slave, table write and
counters most of the rest.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - clock
     - functional
     - scan shift
     - domain
   * - ``clk``
     - 0.941 ns (grade base), 0.888 ns (grade g1125)
     - 10 ns
     - intake, lanes, SRAMs, reorder buffers, framer, table write, counters
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - ring slave

The two clocks are asynchronous. Every signal between them passes ``dm_sync``
or is held stable by a handshake while the other side samples it:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - crossing
     - direction
     - method
   * - RUN
     - ring to core
     - ``dm_sync``, level
   * - IDLE, CORE_RESET
     - core to ring
     - ``dm_sync``, level
   * - table write request and acknowledge
     - both
     - ``dm_sync``, four-phase handshake
   * - table address and data
     - ring to core
     - staging register held from request to acknowledge
   * - counter copy request and acknowledge
     - both
     - ``dm_sync``, four-phase handshake, run continuously
   * - BLOCKS_IN, BLOCKS_OUT copy
     - core to ring
     - core copy held from acknowledge until the next request

Every crossing is bounded to one ``clk`` period (0.941 ns, or 0.888 ns in
grade g1125; section Speed grades) in the constraints,
with no hold check. The bound is shorter than the two ``clk`` edges that a
request needs to pass its synchronizer, so the held data is stable before the
core samples it. The same holds on the ring side with far more room.

The held registers (the table staging register and the core's counter copy)
carry no reset value, so that a reset of one side never changes data that the
other side may still be sampling. For the same reason the core must not take a
new counter copy after a core reset while the ring side may still be loading
the previous one.

Resets:

- Every flop resets synchronously, because full scan makes every flop a scan
  flop and the ASAP7 scan flops have no reset pin.
- ``rst_n`` is asynchronous at the port and passes ``dm_reset_sync``, two
  flops on ``clk``. With no asynchronous reset path, assertion and release
  both see the two-edge lag stated in *Interface of dm_top*. Two instances can
  release a cycle apart, which the start rule in the same note absorbs.
- ``ring_rst_n`` is synchronous to ``ring_clk`` and is registered in the same
  stage as the incoming flit, whose valid it qualifies. The ring registers
  reset from that registered copy. A synchronizer would lose flits at release
  and let the slave act on flits for two cycles at assertion, because the ring
  has no ready. Every instance of a chain must also leave reset on the same
  edge, which only a synchronous reset gives.
- CORE_RESET comes from a core flop whose reset value is 1. It keeps the ring
  side from starting a table write that the core cannot take.

A reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - state
     - core reset alone
     - ring reset alone
   * - intake, lanes, reorder buffers, framer
     - cleared, blocks in flight dropped
     - run on, then drain and stop once the core sees RUN clear
   * - counters
     - cleared
     - kept
   * - table SRAMs
     - kept
     - kept
   * - core side of the table handshake
     - cleared, so a pending request is taken again after the reset and the
       word may be written twice, which is harmless
     - runs on, since the ring side keeps its request until the core
       acknowledges it, unless a reset edge sees CORE_RESET at 1
   * - ring registers
     - kept, CORE_RESET reads 1
     - cleared, RUN falls, flits dropped
   * - table staging register
     - kept
     - kept
   * - ports
     - ``idx_ready`` and ``amp_valid`` low
     - ``ring_out_valid`` low

The modes are ``func`` and ``shift``. In ``shift`` the SRAM wrappers hold
``ce_in`` and ``we_in`` low, so that shifting never reads or writes a table.

Speed grades
------------

``dm_top`` is built in two speed grades from one source: the same RTL, ports
and cycle behaviour (latency 257, 8 amplitudes per clock), one flow, one
outline and one set of locked limits. They differ in the core clock period
alone.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - frequency
     - symbol rate at 128 symbols per clock
     - release
   * - ``base``
     - 941 ps
     - 1.0625 GHz
     - 136 GBd
     - 1.0, and the default of every command
   * - ``g1125``
     - 888 ps
     - 1.125 GHz
     - 144 GBd
     - 1.1

Each period is rounded down from the frequency. What follows the period,
in both SDCs (``constraints/func.sdc`` and ``shift.sdc``, which read the
grade from ``DM_GRADE`` and fail without it):

- the ``clk`` period in mode func;
- the scan ports' budgets in mode func, 40% of the period (376.4 ps, or
  355.2 ps in g1125);
- the one-period bounds on ``rst_n`` and on both crossings, in both modes;
- ABC's delay target in synthesis, which gave the same netlist in both
  grades (run r25).

What stays as in the base grade: the port budgets in ns (index 376 ps each
way, amplitudes 423 ps, ring ports 2.5 ns), 28 ps of setup and 8 ps of hold
uncertainty, the 5% derates (10% on the SRAM), ``ring_clk`` at 200 MHz and
scan shift at 100 MHz, the outline, keep-out, pins and layers, the IR-drop
limit, the Vt mix limits, and the leakage recovery's setup floor of 20 ps
(section Vt mix and leakage). At 888 ps the index keeps 888 - 376 - 28 =
484 ps inside the block, the amplitudes 437 ps, and each stage of the lane
loop 53 ps less than the stage budgets give at 941 ps.

The grade is named ``g1125`` everywhere: ``make GRADE=g1125`` builds it in
``build/g1125``, ``signoff run signoff/dm_top.toml -D grade=g1125`` signs it
off as ``dm_top-g1125`` (with ``designs/g1125.json``, design.json with the
clock's period), and its rows in ``runs/signoff.csv`` carry that name.

Clock gating
------------

All gates are ``dm_clock_gate`` instances around the ASAP7 ICG cell.

- Reorder buffers have one gate for each byte group, open only while that byte
  is written.
- Each lane pipeline has one gate, open while a slot holds a block or a block
  waits for its slot. The second term lets an empty lane clock in its first
  block.
- Ring registers are gated by their write enables.

The enable of every gate whose registers carry a reset value includes the
reset, because a synchronous reset acts only on a clock edge. ``scan_en``
drives the SE pin of every gate.

Scan
----

The design is full scan, synchronizer flops included. The chains are stitched
after placement, and the RTL ties ``scan_out`` low until then.

- Chains 0 to 7 are on ``clk`` with about 800 flops each, chain 8 is on
  ``ring_clk``. No chain mixes clocks, so no lock-up latch is needed.
- Shift runs at 100 MHz, so loading a chain of 800 flops takes about 8 us.
- No chain ends on a synchronizer's first stage. The last flop of a chain
  drives ``scan_out`` directly, and after a capture a first stage may still be
  settling.

- Each clock's flops are split west to east into slices of equal length, one
  chain each. Inside a slice the flops of one clock gate are stitched as one
  group. A shift path between two gates crosses both gated branches, whose
  derates the hold check keeps, so every such link costs hold buffers (r22).

The scan netlist has 6,479 flops. The chains as stitched (checked by the scan
shift simulation) hold 759 or 760 flops each on ``clk`` and 401 on
``ring_clk``.

Floorplan
---------

The die is a 2:1 rectangle, width W east-west and height H = W/2. Its size
follows from the starting utilization of 54%, defined as the standard-cell
area of the scan netlist plus the SRAM area over the core area less the
keep-out. The keep-out is one fifth of the width by one third of the height,
1/15 of the core, so::

    W^2 / 2 x 14/15 x 0.54 = A_cells + 11,235.84 um2

The SRAM area is 8 x 16.72 x 84 um. The sign-off utilization figure counts the
whole core, so at the start it reads 14/15 of ours, about 50.4% plus the taps.

SRAMs stand in one row along the north edge, west of the keep-out, as four
facing pairs. In each pair the western SRAM is mirrored (MY) and the eastern
one is R0, so that both pin edges face the channel between them. The backs of
neighbouring pairs abut with no gap, and the M5 straps over them serve both.
All SRAM pins are on one edge on M4: read data in the lowest 37 um, write data
from 39 to 76 um, and address, enables and clock above 78 um. The channel width
is::

    c = (0.8 W - 133.76 um - m) / 4

where 133.76 um is eight SRAM widths and m the clearance left at the west core
edge and at the keep-out. Each micron of m costs a quarter micron per channel.
Below c = 13 um the outline or the row is revised. For 3,700 and 5,500 um2 of
cells, the range between the tally of the planned logic and the first
estimate:

.. list-table::
   :header-rows: 1

   * - A_cells (um2)
     - core W x H (um)
     - keep-out (um)
     - west of keep-out (um)
     - band height H - 84 (um)
     - c at m = 0 (um)
     - largest m for c >= 13 um
   * - 3,700
     - 243.5 x 121.7
     - 48.7 x 40.6
     - 194.8
     - 37.7
     - 15.3
     - 9.0
   * - 5,500
     - 257.7 x 128.9
     - 51.5 x 43.0
     - 206.2
     - 44.9
     - 18.1
     - 20.4

The outline is fixed at RTL freeze from the measured scan netlist. The RTL is
frozen at commit 05b2801, and the outline below, derived from that RTL's scan
netlist, is fixed with it: a die of 253.800 x 126.900 um, 32,207 um2. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test. The first scan netlist has 4,174 um2 of standard cells, which gives a die of
253.8 x 126.9 um (core 249.48 x 122.58 um) at a starting utilization of
53.83%, a keep-out of 50.76 x 42.39 um, a clearance m of 2.16 um and channels
of 16.78 um between the pin edges, 14.58 um of them with rows (runs/r02).

The keep-out in the northeast corner is for the thermal diode and process
monitor that the DSP's sensor grid places beside every instance. No cell,
macro, pin or block wire on M1 to M7 lies in it.

Each channel holds the loop logic of its two lanes, next to the read-data pins
at its south end. The band south of the row runs the full width and holds:

- ``dm_intake`` at the west end, under the index pins,
- the reorder buffers, each under its lane's channel,
- ``dm_table_write`` in the centre,
- ``dm_ring_slave`` at the south centre, next to the ring pins,
- ``dm_framer`` at the east end, under the keep-out, next to the amplitude
  pins.

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - edge
     - pins
     - count
     - position
   * - west
     - ``idx_valid``, ``idx_ready``, ``idx_data[48:0]``
     - 51
     - in the band, below the SRAM row
   * - east
     - ``amp_valid``, ``amp_start``, ``amp_data[7:0]``
     - 10
     - below the keep-out
   * - south
     - ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``,
       ``ring_out_data[47:0]``, ``ring_rst_n``
     - 99
     - centre, by the ring slave
   * - south
     - ``clk``, ``ring_clk``, ``rst_n``
     - 3
     - ``clk`` at the middle
   * - south
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 19
     -
   * - north
     - none
     -
     -

The 51 index pins fit the 38 to 45 um of the band at a pitch of 0.75 um or
more.

Placement as built
~~~~~~~~~~~~~~~~~~

The unit areas above are the plan. They were not enforced as regions or
fences, because timing closed without them and a fence would have left
clock and repair buffers outside it. The placer put the units as follows on
the final database of r23 and again of r24 (``make unit_placement``, the same
table both times; the picture gives each unit
one colour: lane loops green, reorder buffers yellow, intake cyan, framer
magenta, table write red, ring slave dark green, counters dark magenta, added
cells blue).

.. image:: ../runs/units.png

.. list-table::
   :header-rows: 1

   * - unit
     - area (um2)
     - centroid (um)
     - where its cells are
   * - lane loops 0 to 7
     - 279 each
     - y 31 to 47
     - 52 to 90% in the band, the rest at the foot of the lane's channel
   * - reorder buffers 0, 2, 3, 5, 7
     - 149 to 153 each
     - y 68 to 112
     - up in a channel (lane 0 in channel 1, the others in their own)
   * - reorder buffers 1, 4, 6
     - 149 to 152 each
     - y 24 to 40
     - 54 to 100% in the band, the rest in a channel
   * - intake
     - 30.8
     - 27.9, 41.3
     - 71% in the band under the index pins, 28% in channel 1
   * - table write
     - 91.8
     - 126.2, 93.6
     - in channel 2, at the centre of the row
   * - ring slave
     - 214.3
     - 127.5, 42.8
     - 41% in the band by the ring pins, 59% in channel 2
   * - framer
     - 219.1
     - 179.4, 20.1
     - 94% in the band, at its east end
   * - counters
     - 94.8
     - 136.7, 10.3
     - in the band
   * - clock, repair, hold and tie cells
     - 526.6
     - 127.4, 55.7
     - 45% in the band, the rest in the channels

The east area between the row and the core edge, next to the amplitude pins,
holds no cells. The amplitude outputs keep +235 ps of setup slack in r23 and
the framer sits next to their pins, so no target depends on it.

``dm_table_write`` drives 128 data bits, the address and the write enable to
all eight SRAMs. The bus runs along the band from the centre and up each
channel to the write-data pins of both SRAMs of the pair, about 250 um from end
to end. It changes only while the lanes are stopped, but it is timed as an
ordinary single-cycle path, so it needs no exception.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - layer
     - direction
     - use
   * - M1, M2
     - horizontal
     - rails along the standard-cell rows
   * - M5
     - vertical
     - straps, over the SRAMs down to their M4 rails
   * - M6
     - horizontal
     - straps crossing M5
   * - M7
     - vertical
     - straps, the block's supply pins
   * - M8, M9
     -
     - the top's power, no block wire

Straps stop at the keep-out. For IR analysis the supply enters at the points
where the top's M8 straps cross the block's M7 straps, taken every 20 um along
each M7 strap and never as a whole strap. The limit is a static drop of 3% per
rail, with 3 mW added for each SRAM at full-rate reads (24 mW for the eight),
on top of the workload's power. The drops of the levels add up, so the 3% is
this block's share of the chip's budget, counted from its M7 pins. In run
r23 the workload drew 54.4 mW at TT, 6.5 mW of it in the logic and 47.9 mW in
the SRAMs (an estimate), and the worst drop was 0.73%.

Clock tree
----------

The ``clk`` root is at the middle of the south edge. The trunk runs north into
the band and up each channel. The SRAM clock pins sit at the north end of the
macros, and they are clocked ahead of the lane registers on purpose, by at
least 45 ps at FF and about 75 ps at SS. The SRAM inputs need 63 ps of hold at
every corner, 50 ps from the view plus its 10% derate and 8 ps of hold
uncertainty (an estimate, since the view is typical only). At FF the offset
plus a scan flop's clock-to-output of about 25 to 35 ps gives 70 to 80 ps,
before the derates on the clock paths take part of it. Hold buffers on the
address, enable and write-data pins close what is left, and each channel keeps
room for about 80 delay cells. The read-data paths gain the offset, and the
address and write-data paths have the slack to give (section Stage budgets).
On the final database of run r23 the SRAM clock pins lead their lane
registers by 105 to 185 ps at SS and by 58.2 to 106 ps at FF, the least in
lane 5. No hold buffer drives an SRAM pin, because the lead covers the SRAM
input hold by itself (+36.9 ps worst at FF, on write data). The scan flops
are RVT from the scan stage on, so that the hold repair after the tree sees
the clock-to-output that they keep after leakage recovery, and each chain
keeps the registers of one clock gate together (section Scan). The design
holds 403 hold buffers (BUFx2). 101 of them drive a scan input, 149 drive
another hold buffer and 153 drive only functional inputs. By area: 307 in the
band, and 6, 24, 32 and 34 in channels 0 to 3. Before these two changes the
repair had inserted 2,992 and then 1,268 (runs r17, r21 and r22).

``ring_clk`` has its own small tree in the ring slave.

Port budgets
------------

The external delays are those of the requirements. What the block keeps, at
SS with 28 ps of uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - port
     - derivation
     - inside the block
   * - ``idx_valid``, ``idx_data`` in
     - 941 - 376 - 28 (g1125: 888 - 376 - 28)
     - 537 ps (g1125: 484 ps) from the pin to the intake register
   * - ``idx_ready`` out
     - 941 - 376 - 28 (g1125: 888 - 376 - 28)
     - 537 ps (g1125: 484 ps) from the clock to the pin
   * - ``amp_*`` out
     - 941 - 423 - 28 (g1125: 888 - 423 - 28)
     - 490 ps (g1125: 437 ps) from the output register's clock to the pin
   * - ``ring_*`` in and out
     - 5000 - 2500 - 28
     - 2,472 ps
   * - ``scan_*`` in and out (shift)
     - 10000 - 4000 - 28
     - 5,972 ps

The intake and output registers sit next to their pins. ``rst_n`` is
asynchronous, ends at its synchronizer, and is bounded to one ``clk`` period
like the crossings.

Vt mix and leakage
------------------

Synthesis and closure use RVT, LVT and SLVT, and the scan flops start as
RVT. The lane loop (stages B and D)
is the only logic that needs SLVT, about 23% of the cells by the planning
estimate. After closure a leakage-recovery ECO on the routed database swaps
cells with slack toward RVT, footprint for footprint, so that no routing
changes. The mix is counted over logic instances, with taps and fillers left
out, and must end with SLVT at most 32% and RVT at least 30%, with setup and
hold still met at SS and FF.

TT leakage comes from the sign-off power check. The eight SRAMs add
8 x 128.9 uW = 1.03 mW from their typical view (an estimate), the same before
and after the swap.

.. list-table::
   :header-rows: 1

   * - figure
     - base, after closure
     - base, after recovery
     - g1125, after closure
     - g1125, after recovery
   * - SLVT share
     - 16.8%
     - 0.1%
     - 16.6%
     - 0.7%
   * - RVT share
     - 72.1%
     - 94.2%
     - 72.1%
     - 92.6%
   * - TT leakage, standard cells (mW)
     - 0.088
     - 0.013
     - 0.086
     - 0.016
   * - TT leakage with the SRAMs (mW, estimate)
     - 1.119
     - 1.044
     - 1.117
     - 1.047

For the base grade the shares are those of the leakage stage's own report
over 28,397 cells. The leakage comes from ``signoff run -D stage=eco --only
slack,clocks,electrical,power`` on the hold ECO database of the r23 build,
which also shows that database meeting setup and hold in both modes at SS and
FF (before), and from the full sign-off of r23 (after); r24 and r27 gave the
same figures. For grade ``g1125`` the shares are over 28,467 cells, and the
leakage comes from the same two runs on the r28 build (``-D grade=g1125``);
there the hold ECO database meets setup (+37.8 ps) and hold (+9.6 ps) but
already carries the slew miss that r28 lists. The scan flops are already
RVT before the swap (section Clock tree), which is why the RVT share starts
at 72%.

The recovery's setup floor is 20 ps in both grades. Sign-off once read the
worst setup path 8 ps worse than the flow's own extraction (the leakage
stage records it), and the floor keeps 12 ps more for paths whose gap is
larger. That gap comes from the
extraction and the timer, not from the period, so the floor is not scaled
for the faster grade; at 888 ps it is 2.3% of the period, and in r28 the
flow and sign-off both read +22.1 ps after recovery. The lane loop kept
only 189 SLVT cells in ``g1125`` (36 in the base grade): at these periods
the loop does not need SLVT once the route is in.

Verification
------------

The Python reference model (model/dm_model.py) computes the counts with
floor26, and its generator in model/ writes the table image and the test
vectors to tests/cases/. The vectors include the edge indices 0, 1,
N(63, 16) - 1, N(63, 16) and 2^49 - 1, indices that spend the whole budget
before position 63, and random indices.

The self-checking SystemVerilog testbench is written from this document and
*Interface of dm_top*. It loads the table through the ring, checks every
amplitude against the vectors and the latency of every block against L, and
prints ``FIGURE latency_cycles`` in every run and
``FIGURE amplitudes_per_cycle`` in the workload run. Its runs cover:

- the sustained workload (``+test=workload``), at least 8 amplitudes a clock,
- random gaps in ``idx_valid``, and the edge indices,
- a table load with commits exactly 8 ring cycles apart, and one with a commit
  7 cycles after the last,
- table writes while running, a table load during a core reset, and a short
  core reset in the middle of a commit and of a counter copy,
- each reset alone in mid-traffic, with an access in the first cycle after it
  ends, and the reset lags checked,
- a ring reset with RUN set,
- ring resets that meet a pending table commit, on a running and on an idle
  core, followed by a normal table load,
- core resets that meet a pending table commit while RUN is set,
- in the ``ring_reset`` run, a commit at the first edge after a one-cycle
  ring reset that met a pending commit, with a core reset whose start is
  swept over the next ring cycle and without one, BUSY 8 edges after that
  reset and after one of 8 cycles, and a commit met by a core reset and then
  a ring reset before the ring side sees CORE_RESET, each word read back
  through the lanes,
- in the ``drain`` run, an index accepted at the edge at which the core sees
  RUN fall, with STATUS read in every ring cycle until the block has left
  (the core clock is slowed to 1.60 to 1.76 ns around the write of CTRL, so
  that a ring edge can fall in the cycle after that edge),
- ring forwarding, reads and broadcast writes,
- the counter copies after traffic stops, within their bound.

The two-instance bench tb/dm_pair_tb.sv, run by tests/run_pair.sh, starts two
instances with skewed RUN and reset release and checks that the start rule
keeps their beats aligned.

Sign-off is ``signoff run signoff/dm_top.toml`` in modes ``func`` and
``shift`` at SS and FF. Scripts of the project cover what it does not measure:

- a scan shift simulation through all nine chains,
- a short four-state simulation (Icarus) in which no control output is unknown
  after reset,
- the Vt mix,
- the floorplan targets on the placed design: utilization as defined above,
  keep-out, pin sides, macro orientation, channel width, chains and routing
  layers,
- the SRAM clock offset against the lane registers at SS and FF.
