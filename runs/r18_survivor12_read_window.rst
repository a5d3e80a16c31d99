r18: the read window of survivor 12, proved by parts
=====================================================

The ``schedule`` job of r14 stayed undecided: it asked one proof to show
that the framer reads byte group 22 of lane 6 (slot 2, byte 6) only 32 to
35 clk edges after the lane wrote it, over ``dm_intake``, ``dm_lane`` and
``dm_framer`` together. It is now split into tasks that each prove a fact
about one module under the facts that the others prove, and every task
passes by k-induction (smtbmc with yices, depth 4 global steps).

A shared monitor (``formal/schedule_monitor.sv``) counts dispatches and
ages in clk edges from the accepting edge. Blocks whose number is 22 modulo
32 are the ones that land in lane 6, slot 2.

.. list-table::
   :header-rows: 1

   * - task
     - assumes
     - proves
   * - ``intake``
     - reset at power-up, inputs changing at rising edges
     - dispatches at least 8 edges apart (S1); lane 6 dispatches at least
       64 apart, and dispatch j+4 at least 256 after dispatch j (S2); block 22
       is lane 6's dispatch 2 modulo 4 (S3); block 22 dispatches at least 256
       apart (S4)
   * - ``framer``, ``entry0`` to ``entry31``
     - S1, S4
     - a read of slot 2, byte 6 in lane 6 comes exactly 260 edges after a
       block 22 dispatch (F)
   * - ``lane``, read data and table writes free
     - S2
     - byte 6 of block 22 is written 225 to 228 edges after its dispatch
       (L), and the lane's own ``slot_free`` assertion
   * - ``window``, the harness of r14
     - S1 to S4, F, L
     - the original ``read_in_window`` assertion, unchanged

The framer's facts did not close in one induction (600 s, undecided). They
are split by mutual induction over 33 tasks. The ``framer`` task proves
the read timing and the queue order, each entry task one due-table entry,
and every task assumes through a register that all parts held at every
earlier step. The first step at which any part failed would contradict that
part's task.

``make formal`` from an empty folder passed all 44 checks in 3 min 19 s::

    ok   schedule:intake          PASS    expected PASS    1 s
    ok   schedule:framer          PASS    expected PASS    2 s
    ok   schedule:entry0          PASS    expected PASS    2 s
    ...
    ok   schedule:lane            PASS    expected PASS   34 s
    ok   schedule:window          PASS    expected PASS    3 s

Each new assertion was seen to fail once. Edited copies of the harnesses in
a scratch folder ended UNKNOWN (the induction failed) on the named
assertion:

.. list-table::
   :header-rows: 1

   * - edit
     - fails on
   * - lane dispatch j+4 spacing raised to 257
     - ``lane_spacing`` (intake)
   * - read expected at 261 edges
     - ``framer_read``
   * - write distance narrowed to 226 to 228
     - ``lane_write``
   * - window narrowed to 33 to 35
     - ``read_in_window``
   * - due bound of entry 5 lowered to 252
     - ``entry_part``
   * - lane dispatch j+4 spacing lowered to 252
     - ``u_lane.slot_free``

Attempts that failed on the way:

.. list-table::
   :header-rows: 1

   * - attempt
     - engine, limit
     - result
   * - intake facts without helper assertions
     - abc pdr, 600 s
     - TIMEOUT
   * - all framer facts in one induction
     - smtbmc yices, depth 4, 600 s
     - TIMEOUT
   * - eight framer entries per task
     - smtbmc yices
     - over a minute, stopped
   * - one framer entry per task
     - smtbmc yices
     - 2 to 5 s each

Two tool behaviours shaped the harnesses. ``connect -set`` after ``prep``
left harness wires that name internal registers detached, so early passes
proved nothing about those registers and were discarded. The script now
binds them before any optimization, with ``connect -nounset -set``. And
``read_verilog`` dropped the condition of a labelled assertion inside a
nested begin-end block, so every assertion has its own always block.

What is still argued by reading and not checked by a tool:

- The assume-guarantee joins. Each assumed fact is asserted in another task
  on the same monitor code and signals with the same guard, each module task
  gives its module a wider environment than the window does, and the order
  intake, then framer and lane, then window has no cycle.
- The mutual induction over the 33 framer tasks, as above.
- The step to the ports of ``dm_top``. With ``lane_rob`` of r14, which
  proves the two reorder buffers equal for reads up to 35 edges after the
  write, the window makes survivor 12 equivalent at the framer's reads. The
  window harness ties the SRAM read data to 0 and has no table writes, as
  r14's did, but the lane task leaves both free.
- ``slot_free`` is proved for lane 6 only, which is the lane of the claim.
- No cover reaches the first read, about 620 global steps after reset. A
  scratch simulation of the three modules with the monitor (Icarus, four
  seeds of 200,000 edges with random gaps and core resets, not in the
  repository) saw 605 to 615 reads of the byte a seed, at every age from 32
  to 35, with no flag failing.
