r32: the ring-reset commit race and the idle flag at the fall of RUN, before and after the mend
===============================================================================================

Two faults of the RTL frozen at 05b2801 were mended at commit 19aaab7:

- A ring reset cleared the ring side's table request while the core's
  acknowledge of it could still be on its way. A commit at the first edge
  after the reset then took that acknowledge, ended after one ring cycle and,
  with a core reset in that cycle, never reached the core. Its word was lost
  without WRITE_ERROR.
- The core's idle flag compared the block counts one edge after an
  acceptance, before ``blocks_in`` had counted the block, so IDLE was 1 for
  one clk cycle with a block in flight when the index was accepted at the
  edge at which the core sees RUN fall.

The mend keeps the request through the ring reset until its acknowledge is
seen, drops it only at a reset edge that sees CORE_RESET, restarts the
7-cycle hold at each reset edge that finds the request up, and masks the
answer to a request from before the reset. The idle term also needs no block
counted at the next edge (the counters' ``accept``).

Tests
-----

The checks were added to the ``ring_reset`` and ``drain`` runs of
``tb/dm_tb.sv`` (commit ec62dd6), after the runs' earlier parts, because
sign-off's design check allows at most 12 bench runs. Both runs were made
with ``signoff run signoff/dm_top.toml --only bench`` on a worktree of commit
564ab0a (the RTL before the mend) with the new bench and vector file::

    FAIL  bench        14 of 16 items passed, 76 s
      fail run/test=ring_reset: BENCH FAIL edge 45426 (42744.925 ns): block 184 accepted at edge
        45162, beat 7: expected start 0 data e0, got start 0 data 60 (stopped after 20 errors)
      fail run/test=drain: BENCH FAIL ring edge 4666 (23328.800 ns): IDLE reads 1 at clk edge 24739,
        with the block accepted at edge 24735 in flight until edge 24999 (1 such reads) (4 errors)

On the RTL before the mend, commit B after the one-cycle ring reset was
taken in every round, and in the rounds with a core reset the lanes kept the
old word 0. On the mended RTL (commit 19aaab7 and later) B is refused in all
nine rounds, with WRITE_ERROR set and TABLE_ADDR at 0, and all 12 runs pass
at 941 ps and at 888 ps.

At 941 ps the one-cycle IDLE pulse always ends within about 3.8 ns of the
ring edge that changes RUN, so no ring edge falls in it at zero delay: 60
rounds on the old RTL at the nominal clock, 15 of them with the index on
that edge, never read it. The ``drain`` run therefore slows ``clk`` to 1.60
to 1.76 ns for about 7 ring cycles around the write of CTRL, and returns it
to the run's period after. Five of its 20 rounds put the index on the edge
at which the core sees RUN fall, which the run finds from the ports (the
latest offer that is still accepted).

Mutants
-------

The first mutant run on the mended RTL (``--only coverage,mutants``) passed
its bars but left survivor 28: the acknowledge term of the request's
ring-reset branch stuck, so that the request is always dropped at a reset
edge (``rtl/dm_ring_slave.sv:163``). The hold restart hides that mutant from
the race rounds. Two checks were added to ``ring_reset``, each run on a
worktree with the mutation written into the RTL:

- BUSY at the first edge after an 8-cycle ring reset that began at the edge
  after a commit must be 0. With the acknowledge ignored (the request kept to
  the end of the reset) it read ``STATUS 00000003``.
- A commit met by a core reset that starts about 1 ns after it, and by a
  one-cycle ring reset before the ring side sees CORE_RESET, must be written
  after the core reset. With the request always dropped, the lanes kept the
  old word 0 (``block 376 ... expected start 0 data e0, got start 0 data 60``).

Both pass on the mended RTL.

Weak points
-----------

- The idle check relies on a slowed core clock. It does not show the fault
  at the nominal period, where only delays on the crossing paths expose it.
- Of the 24 blocks read back after each race round, 6 depend on word 0.
- Each ``rst_n`` fall of the race sits at a falling clk edge, not at an
  arbitrary time.
- The bound "BUSY is 0 for a flit 8 ring edges after the reset" is checked
  for a one-cycle reset on an idle core only.
