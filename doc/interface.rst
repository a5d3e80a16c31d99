Interface of dm_top
===================

This note gives what is seen at the ports and in the ring registers of
``dm_top``, closely enough to verify the block from it. Cycle numbers count
rising edges of the clock named. An index or a flit is *accepted* at the edge
that samples it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 0.941 ns
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``idx_valid``
     - in
     - ``clk``
     - an index is offered
   * - ``idx_data[48:0]``
     - in
     - ``clk``
     - payload index, unsigned, bit 48 is the MSB
   * - ``idx_ready``
     - out
     - ``clk``
     - the block takes the index at this edge if ``idx_valid`` is high
   * - ``amp_valid``
     - out
     - ``clk``
     - ``amp_data`` carries one beat of a block
   * - ``amp_start``
     - out
     - ``clk``
     - first beat of a block
   * - ``amp_data[7:0]``
     - out
     - ``clk``
     - bit k of beat j is amplitude position 8j+k; 1 is the outer amplitude 3
   * - ``ring_clk``
     - in
     -
     - ring clock, 5 ns (a slower ring clock is not supported), asynchronous
       to ``clk``
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - ring reset, active low, synchronous
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - a flit is on ``ring_in_data``
   * - ``ring_in_data[47:0]``
     - in
     - ``ring_clk``
     - incoming flit
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - a flit is on ``ring_out_data``
   * - ``ring_out_data[47:0]``
     - out
     - ``ring_clk``
     - outgoing flit
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[8:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[8:0]``
     - out
     -
     - scan chain outputs, tied low in the RTL

``amp_start`` and ``amp_data`` are 0 whenever ``amp_valid`` is low, and
``ring_out_data`` is 0 whenever ``ring_out_valid`` is low.

Index and amplitudes
--------------------

The block maps each index to the word of 64 amplitudes that the reference
model gives. Every index below 2^49 has a word.

``idx_ready`` is high in a cycle when all of these hold:

- the core is out of reset,
- RUN is set (as seen by the core, after its synchronizer),
- no index was accepted at the last 7 edges.

A change of RUN reaches the core through a two-flop synchronizer, so
``idx_ready`` follows a write of CTRL within three ``clk`` edges of the
``ring_clk`` edge at which the register changes.

Indices go to lanes 0 to 7 in turn, starting with lane 0 after a core reset.
With a steady ``idx_valid`` the block accepts one index every 8 cycles and
gives 8 amplitudes every cycle.

Latency is fixed. If an index is accepted at edge A, its first beat is on the
ports from edge A+256 and is sampled downstream at edge A+257, with
``amp_valid`` and ``amp_start`` high. Beats 1 to 7 follow at the next seven
edges with ``amp_valid`` high and ``amp_start`` low. The latency L = 257 is the
same for every block, whatever the traffic, and stays below the bound of 262.
Because accepted indices are at least 8 edges apart, the beats of two blocks
never overlap, and they come out in the order of acceptance.

Starting several instances together
-----------------------------------

The amplitude port has no ready, so the output of an instance keeps whatever
offset its input had. The DSP starts all instances in the same cycle: it holds
``idx_valid`` low on every instance until ``idx_ready`` is high on all of them,
then raises every ``idx_valid`` at the same edge and drives the same sequence
of ``idx_valid`` to all. It lowers ``idx_valid`` on every instance before it
clears RUN or asserts a reset. Instances that accept at the same edges then
deliver their beats at the same edges, because the latency is fixed and
``idx_ready`` depends only on the accepted sequence. RUN reaches the instances
of a ring at different times, and ``rst_n`` releases them a cycle apart at
most, but neither matters under this rule.

Ring flits
----------

A flit is 48 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - kind
   * - 45:40
     - hop
   * - 39:32
     - register
   * - 31:0
     - data

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - kind
     - name
     - action of a slave
   * - 0
     - write
     - hop = 0: write data to the register and pass the flit on as kind 3.
       Otherwise pass it on with hop - 1.
   * - 1
     - read
     - hop = 0: pass the flit on as kind 3 with data replaced by the
       register's value. Otherwise pass it on with hop - 1.
   * - 2
     - broadcast write
     - write data to the register and pass the flit on unchanged
   * - 3
     - completed
     - pass the flit on unchanged

A flit accepted at ``ring_clk`` edge R is on ``ring_out_valid`` and
``ring_out_data`` from edge R until edge R+1, so each slave adds one cycle.
The slave accepts a flit at every edge at which ``ring_in_valid`` and
``ring_rst_n`` are both high. A write takes effect at edge R+1. A read returns
the value that the register holds between edges R and R+1, so it sees every
write carried by an earlier flit. A flit with kind 0 or 1 and hop = 0 keeps hop
= 0 when it is passed on as kind 3.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - access
     - content
   * - 0x00
     - ID
     - RO
     - [7:0] LANES = 8, [15:8] version = 1, [31:16] 0
   * - 0x01
     - CTRL
     - RW
     - [0] RUN, reset 0
   * - 0x02
     - STATUS
     - RO, W1C
     - [0] IDLE, [1] BUSY, [2] CORE_RESET, [3] WRITE_ERROR (sticky, write 1 to
       clear)
   * - 0x03
     - TABLE_ADDR
     - RW
     - [7:0] word address of the next commit, reset 0
   * - 0x04 to 0x07
     - TABLE_DATA0 to 3
     - RW
     - TABLE_DATAk holds bits [32k+31:32k] of the word, reset 0
   * - 0x08
     - TABLE_WRITE
     - WO
     - a write of any value commits the word; reads 0
   * - 0x09
     - BLOCKS_IN
     - RO
     - copy of the count of accepted indices
   * - 0x0A
     - BLOCKS_OUT
     - RO
     - copy of the count of blocks whose last beat has left
   * - others
     -
     -
     - read 0, writes are ignored

Unused bits read 0. Writes to read-only bits are ignored.

STATUS bits:

- IDLE is 1 when the core sees RUN clear, holds no block in flight and is out
  of reset. It reaches the ring side through a synchronizer, so it follows the
  core by up to three ring cycles.
- BUSY is 1 from an accepted commit until the core has written the word and
  the handshake has returned, and for at least 7 ring cycles after the commit.
- CORE_RESET is 1 while the core is in reset, as seen through a synchronizer,
  so, like IDLE, it follows the core by up to three ring cycles. Before the
  first core reset its value is undefined.
- The synchronizers of IDLE and CORE_RESET have no reset. They follow the
  core through a ring reset, so both bits are valid in the first ring cycle
  after one.
- WRITE_ERROR is set by a refused commit or by a commit that the core found
  not idle. It stays set until a write of 1 to STATUS bit 3. When that write
  and a new error meet at one edge, the error wins and the bit stays set.

Table load
----------

Each lane holds the count table in its own SRAM, and all eight SRAMs are
written together. The table is 256 words of 128 bits. The count N(n, b) for
remaining length n (0 to 63) and budget b (1 to 16) is in word
n * 4 + (b-1) div 4, entry (b-1) mod 4, at bits [32e+31:32e] for entry e. An
entry is {exponent[5:0], mantissa[25:0]} and stands for mantissa * 2^exponent.

Software loads the table with RUN clear and IDLE set, word by word: write
TABLE_ADDR once, then for each word write TABLE_DATA0 to TABLE_DATA3 and
TABLE_WRITE. TABLE_ADDR advances by one (modulo 256) with every accepted
commit. A broadcast write (kind 2) loads all instances of a ring at once.

A commit flit is accepted when BUSY and CORE_RESET are both 0. The slave then
copies TABLE_ADDR and the four data registers into a staging register, so the
data registers may be written again at once. Two commit flits must reach the
slave at least 8 ring cycles apart: with a commit accepted at edge R, BUSY reads
1 for flits accepted at edges R+1 to R+7, and a commit at R+8 is accepted. This
holds while ``clk`` runs at its 0.941 ns period. A table load at this spacing
takes 256 x 8 ring cycles, about 10.2 us.

Outcomes where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - commit while BUSY is 1
     - dropped, WRITE_ERROR set, TABLE_ADDR unchanged, BUSY unchanged
   * - commit while CORE_RESET is 1
     - dropped, WRITE_ERROR set, TABLE_ADDR unchanged, BUSY stays 0
   * - commit while the core runs (RUN set or blocks in flight)
     - accepted on the ring side, BUSY set, TABLE_ADDR advances; the core does
       not write the SRAMs and WRITE_ERROR is set when the handshake returns
   * - RUN cleared with blocks in flight
     - no index is accepted after the core sees RUN clear; blocks in flight
       finish and leave in order; IDLE rises when the last beat has left
   * - RUN set during a table write
     - the write completes if the core sees RUN clear when it writes, else it
       is refused with WRITE_ERROR
   * - core reset with a commit pending
     - the commit completes after the reset ends (written if the core is
       then idle, else flagged); the word may already have been written
       before the reset, also when it is then flagged; the SRAMs keep their
       contents
   * - ring reset with a commit pending
     - the ring side keeps its request until the core's acknowledge is seen,
       so the word is written if the core is idle and refused if not; a reset
       edge that finds CORE_RESET at 1 drops the request, and the word may
       then be written or not; WRITE_ERROR stays 0 whatever the core answers;
       BUSY reads 1 until the handshake has returned, and the 7-cycle hold
       restarts at each reset edge that finds the request up (a hold whose
       request has fallen ends with the reset); while ``clk`` runs and the
       core stays out of reset, BUSY is 0 for a flit accepted 8 or more ring
       edges after the last edge that samples ``ring_rst_n`` low, and for
       the first flit after a ring reset of 8 cycles or more
   * - read of BLOCKS_IN or BLOCKS_OUT while the core counts
     - returns a copy that is at most 10 ring cycles old (see below)
   * - write to TABLE_DATA or TABLE_ADDR while BUSY
     - taken at once; the commit in progress uses its staged copy

Counters
--------

BLOCKS_IN counts an index at the edge after the one that accepts it (A+1), and BLOCKS_OUT counts a
block at the edge that puts its last beat on the ports (A+263). Both are 32 bits
wide, both cleared by a core reset. The
ring side keeps a copy of both, which a handshake refreshes continuously. A
read of either register returns values that the core's counters held at some
``clk`` edge at most 10 ring cycles (50 ns) before the read flit was accepted,
while ``clk`` runs; with ``clk`` stopped a read returns the last copy taken.
Both values of a copy come from the same ``clk`` edge. A read never returns an
older copy than an earlier read returned. After traffic stops, a
read accepted 10 ring cycles or more after the last beat left returns the final
counts.

Resets
------

``rst_n`` is asynchronous and must stay low for at least 20 ns, so that a
counter copy under way on the ring side is never torn. Let e0 be the first ``clk`` edge that samples it
low. ``idx_ready`` is low from edge e1. From edge e2 the core is in reset:
every core register takes its reset value at e2 and at each later edge while
the reset lasts, ``amp_valid`` is low from e2, and indices accepted at e0 and
e1 are dropped with the blocks in flight. Let f0 be the first edge that samples
``rst_n`` high again. The core registers are still reset at f1, and the core
runs from f2 on: an index offered in the cycle before f2 is accepted at f2 if
RUN is set. A core reset keeps the SRAM contents and does not touch the ring
side.

``ring_rst_n`` is synchronous to ``ring_clk``. A flit is not accepted, and not
passed on, at an edge that samples ``ring_rst_n`` low, and ``ring_out_valid``
is low in the cycle after such an edge. The ring registers take their reset
values at the edge after each edge that samples ``ring_rst_n`` low, except
the table request, which follows the ring-reset row of the table load
outcomes. A flit
accepted at the first edge that samples ``ring_rst_n`` high again is handled
normally. A ring reset clears RUN, so the core stops taking indices, lets the
blocks in flight finish and goes idle.

Modes
-----

In functional mode ``scan_en`` is 0. In scan shift mode ``scan_en`` is 1,
``rst_n`` and ``ring_rst_n`` are 1, and both clocks run at 10 ns. ``scan_en``
holds the SRAM enables low and opens every clock gate.
