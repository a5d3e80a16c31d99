r16: a ring reset while the core is held in reset
=================================================

The synchronizers that carry IDLE and CORE_RESET to the ring side have no
reset, and *Interface of dm_top* now says so: both bits follow the core
through a ring reset. No bench run depended on it. Every ring reset in the
bench came with the core running, or was followed by several idle ring
cycles before the next commit, so a synchronizer cleared to 0 by the ring
reset would have passed.

The ``reset_load`` run now pulses ``ring_rst_n`` for two ring cycles while
``rst_n`` still holds the core in reset, and sends a commit at the first
ring edge after it. The commit must be refused: STATUS reads CORE_RESET and
WRITE_ERROR without BUSY (the ring reset has just cleared WRITE_ERROR, so the
refusal sets it again) and TABLE_ADDR stays 0.

The new check was run once against a scratch copy of ``dm_ring_slave`` in
which a two-cycle counter, set by the ring reset, forces CORE_RESET to 0 as
a cleared synchronizer would. The ``reset_load`` run then failed and
``ring_reset`` still passed::

    %Error: dm_tb.sv:97: Assertion failed in dm_tb.fail: ring edge 57: STATUS 00000002 after a commit at
      the first edge after a ring reset in core reset, expected CORE_RESET and WRITE_ERROR without BUSY
    %Error: dm_tb.sv:97: Assertion failed in dm_tb.fail: ring edge 60 (298.800 ns): TABLE_ADDR after a
      refused commit after ring reset: register 03 reads 00000001, expected 00000000 under mask ffffffff

With the RTL as it is, ``signoff run signoff/dm_top.toml --only
lock,design,bench,coverage,mutants -j 8`` (5 min 9 s) passed:

.. list-table::
   :header-rows: 1

   * - item
     - before (r13)
     - after
   * - bench runs
     - 12 pass
     - 12 pass
   * - coverage, lines and branches
     - 100% of 255, 100% of 116
     - 100%, 100%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same survivors 12 and 106
   * - gate-level runs, synthesized and final netlist
     - 24 of 24
     - 24 of 24 (``--only gatesim -j 8``, 5 min 34 s)

The final netlist is r13's. A full ``signoff run`` on the r13 databases
with this bench followed in r19 and gave SIGNOFF PASS.
