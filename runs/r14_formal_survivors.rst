r14: formal checks of the two mutant survivors
==============================================

The arguments of r12 are now SymbiYosys jobs in ``formal/``, run by ``make
formal`` in ``build/formal/``. ``formal/mutate.py`` writes each mutant copy
into ``build/formal/mutants/`` with the exact edit that the mutant run
reports, renames its module so that the copy sits beside the original, and
stops when an edit does not match exactly once. ``rtl/`` is read as it is.
The clock gates use the ICG model of ``tests/models/`` under sby's
multiclock mode, one global step to half a clock period, and every input
changes only at a rising edge. ``scan_en`` is held at 0.

``signoff run signoff/dm_top.toml --only mutants -j 4`` in a scratch folder,
with the bench of commit 3290824 (239 s), gave the same survivors, 29 of 30
and 19 of 20::

    survivor 12 (all): rtl/dm_rob.sv:24: lane[6].u_rob.write_enable stuck at 1 in
      'write_enable && ({write_slot, write_byte} == 5'(group))', in the logic of
      lane[6].u_rob.byte_group[22].u_gate.enable
    survivor 106 (control): rtl/dm_table_write.sv:51: u_table_write.capture inverted
      as the condition of 'if (capture) begin', in the logic of
      u_table_write.table_write_address

.. list-table::
   :header-rows: 1

   * - job
     - claim
     - engine
     - result
     - time
   * - ``ring_staging:prove``
     - staged word changes only where ``table_request`` rises
     - abc pdr
     - PASS
     - 2 s
   * - ``ring_staging:cover``
     - a second staged word, with and without a ring reset
     - smtbmc yices
     - reached, steps 8 and 20
     - 14 s
   * - ``table_write:hold4``, ``hold3``
     - miter of ``dm_table_write`` and mutant 106
     - abc pdr
     - PASS
     - 3 s, 2 s
   * - ``table_write:hold2``
     - the same with N = 2, must fail
     - abc pdr
     - FAIL, ``equal_address`` at step 4
     - 1 s
   * - ``lane_rob:lemma``
     - no load of mutant 12 within 35 edges of the byte's write
     - smtbmc yices, k-induction
     - PASS
     - 4 s
   * - ``lane_rob:miter``
     - equal read of that byte in that window
     - abc pdr
     - PASS
     - 4 s
   * - ``lane_rob:cover``
     - a read in the window, and a different byte after a core reset
     - smtbmc yices
     - reached, steps 3 and 11
     - 3 s
   * - ``schedule``
     - the framer reads that byte 32 to 35 edges after its write
     - abc pdr
     - TIMEOUT
     - 601 s

Survivor 106
------------

``ring_staging`` holds ``dm_ring_slave`` under free ring inputs, ring resets
and acknowledges included, from any state after the first ring_clk edge.
Where the staged address or data change, ``table_request`` must be 1 and
have been 0 before the edge, and abc pdr proves it. The covers reach a
second word through a one-cycle ring reset (the request is high for one
ring cycle) and through an acknowledge with commits 8 ring cycles apart.

``table_write`` runs ``dm_table_write`` and the mutant from the same state
in a core reset, with core reset and ``core_idle`` free afterwards. The
sampled request holds every level for at least N clk edges, and the staged
word changes only at an edge where that request rises or one edge later,
because the request and data paths may arrive up to one clk period apart.
Write enable, acknowledge and error must be equal in every cycle, and the
address and data while the write enable is high, which is when the SRAMs
and the lane address multiplexers use them. N = 4 and N = 3 pass and N = 2
fails: a core reset ends just as the request falls, so the core captures
the last synchronized sample of the old level, and the next word arrives
one edge after the capture, where the mutant loads it before the write.

N = 4 is what the clocks give. A request level lasts at least one ring_clk
period (5 ns). Both crossing paths are bounded to one clk period, so the
first ``dm_sync`` flop sees each level for at least 5 - 0.941 = 4.06 ns,
which spans at least 4 rising edges of the 0.941 ns clk, and the second
flop passes the same sequence one edge later. With the two proofs, survivor
106 is equivalent at the ports of ``dm_table_write`` under every ring input,
with one edge of margin over the least N that passes. The bound of 4 edges
rests on the clock periods and the crossing constraint, not on a proof. The
model takes the synchronizer as a two-edge delay, and metastability enters
only through the 4.06 ns argument.

Survivor 12
-----------

``lane_rob`` holds one ``dm_lane`` with the original ``dm_rob`` and the
mutant copy, in which byte group 22 loads whenever slot 2, byte 6 is shown
without write enable. The lane starts in any state and dispatch is free.
The lemma says that such a load never comes within 35 edges after a real
write of that byte unless a core reset comes first. smtbmc with yices
proves it by k-induction with a depth of 80 global steps (40 clk edges)::

    engine_0.induction: ##   0:00:01  Temporal induction successful.
    summary: successful proof by k-induction.

With the lemma assumed, every read of the byte in that window returns the
same value from both buffers (abc pdr). Reads of the other 31 groups are
not compared, because the copy differs from the original only in the enable
of group 22. The cover reaches a read after a core reset in which the two
buffers differ, so the miter sees the mutant once the window no longer
holds.

The window comes from the schedule in the specification: byte 6 is written
at E+224, the framer reads it at A+261, and E lies between A+2 and A+5, so
the read comes 32 to 35 edges after the write. The ``schedule`` job states
this on ``dm_intake``, lane 6 and ``dm_framer`` and stays undecided, which
leaves survivor 12 unproved at the ports of ``dm_top``. The first such read
comes about 620 global steps after reset, beyond the base case that
k-induction reached, and abc pdr found no invariant for the due table and
the lane within its limit. A scratch
simulation of the same three modules with random gaps (20,000 edges, not
part of the repository) saw 73 reads of the byte, all 32 to 35 edges after
the write.

.. list-table::
   :header-rows: 1

   * - attempt
     - engine, limit
     - result
   * - lemma and miter in one job, intake spacing assumed, ``slot_free``
       checked
     - abc pdr, 600 s
     - TIMEOUT
   * - lemma alone, intake spacing assumed, ``slot_free`` checked
     - abc pdr, 600 s
     - TIMEOUT at frame 95
   * - lemma, dispatch free, ``slot_free`` left to the bench
     - abc pdr
     - PASS in 433 s
   * - the same lemma
     - smtbmc yices, k-induction depth 80
     - PASS in 4 s
   * - ``schedule``
     - abc pdr, 900 s
     - TIMEOUT at frame 86
   * - ``schedule``
     - smtbmc yices, k-induction depth 600, 900 s
     - TIMEOUT, base case at step 245
   * - ``schedule`` with helper assertions on the intake spacing and lane
       pointer, the order of the due table, the slot timing of lane 6 and
       the age of byte 22, ``slot_free`` kept (a scratch harness, not
       committed, like the rows below)
     - smtbmc yices, k-induction depth 8, 600 s
     - TIMEOUT, base case passed, first induction step undecided
   * - the same, depth 2
     - smtbmc yices and z3, 300 s each
     - TIMEOUT in the first induction step
   * - the same, depth 4
     - smtbmc yices, stopped at 420 s
     - first induction step undecided
   * - the same
     - abc pdr, stopped at 420 s
     - undecided, frame 28 when stopped
   * - the same, all assertions joined into one output
     - abc pdr, 300 s
     - undecided at frame 33
   * - helper assertions on the intake and framer alone (due table as a
       queue with gaps of at least 8 edges, bounded by the spacing count)
     - smtbmc yices, k-induction depth 2, 240 s
     - TIMEOUT
   * - the same
     - abc pdr, 140 s
     - undecided at frame 31
   * - the same, with a counter per due entry in place of due minus cycle
     - smtbmc yices, k-induction depth 2, 240 s
     - TIMEOUT
   * - the helper assertions in a scratch simulation with random gaps and
       core resets, 140,000 edges
     - Icarus Verilog
     - no assertion failed, 481 reads of the byte (no proof)

``make formal`` from an empty ``build/formal/`` took 10 min 34 s on one
thread, of which 601 s is the undecided ``schedule`` job, and it fails on
that job alone::

    ok   lane_rob:cover           PASS    expected PASS    3 s
    FAIL schedule                 TIMEOUT expected PASS  601 s
    make: *** [formal/formal.mk:31: formal] Error 1

It is therefore not in ``make ci``. Open: the read window of survivor 12,
and with it the equivalence of survivor 12 at the ports.
