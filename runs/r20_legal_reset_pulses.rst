r20: core reset pulses of legal length in the benches
=====================================================

*Interface of dm_top* (Resets) asks for ``rst_n`` low for at least 20 ns.
Two bench runs broke that rule (r13). The ``core_reset`` run of ``dm_tb``
used a pulse of one clk cycle and a seeded pulse of 2 to 21 cycles, and the
two-instance bench held both resets low for 12 and 13 cycles. A counter
copy under way on the ring side can be torn by such a pulse, so a pass on
them proved nothing the specification promises and could have hidden a
fault behind an illegal stimulus.

Both benches now take the shortest pulse as ``ceil(20 ns / period) + 1``
clk cycles, 23 at 941 ps, as the ``reset_load`` run already did. The
``core_reset`` run keeps its three resets and their placement against the
acceptance edges: the long one with e0 on an acceptance edge, the shortest
legal one with e1 on one, and a seeded one of 23 to 42 cycles.

``signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants
-j 8`` (3 min 31 s) and then ``make signoff NUM_CORES=8`` on the r13
databases (about 17 min, in which only sign-off and the own checks ran) gave:

.. list-table::
   :header-rows: 1

   * - item
     - before (r19)
     - after
   * - bench runs
     - 12 pass
     - 12 pass, latency 257, 8 amplitudes per cycle
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same survivors 12 and 106
   * - gate-level runs, synthesized and final netlist
     - 24 of 24
     - 24 of 24
   * - two-instance bench
     - offsets 0 and 0 with the start rule, 6 and 1 without
     - the same
   * - sign-off
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17

::

    PASS  gatesim      24 of 24 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 917 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on the same database passed as before (reset, scan, Vt,
cells, skew, floorplan). No run now applies a core reset shorter than the
interface allows. The bench has no run that checks what a shorter pulse
does, since the specification leaves it undefined.
