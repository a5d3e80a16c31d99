r06: function checks on the RTL and the placed netlist
======================================================

``signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants``
on a clean checkout (the CI run), and ``--only gatesim,size,structure,crossings``
with ``-D stage=place`` on the placed database::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_latency_cycles=257 bench_amplitudes_per_cycle=8
    PASS  size         2 of 2 items passed
          note: the design has 24988 of the 100000 cells planned
    PASS  structure    6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  gatesim      24 of 24 items passed

Coverage is 100% of lines and branches. The default mutant draw catches 28 of
30 and 19 of 20. Two mutants survive, and both are listed here as misses of the
bench rather than hidden:

- ``dm_rob.sv:24``, the byte-group enable of lane 6, group 22, with
  ``write_enable`` stuck at 1. The group then also takes a byte whenever slot 2
  of lane 6 is in stage A with its position in byte 6, that is during positions
  48 to 54 of the same block. The write at position 55 overwrites them before
  the framer reads the byte, so no port shows the change. A stale position
  after a core reset gives the same case, and the group is written again before
  it is next read.
- ``dm_table_write.sv:51``, the capture condition of the table write address
  inverted. The address register then follows the staged address while no
  request is pending, and the ring side holds that address stable from request
  to acknowledge, so the word is written at the same address.

No test has been found that a port would fail on for either change. The
``gatesim`` runs cover the synthesized netlist and the netlist of the placed
database, not yet a routed one. The ``crossings`` check ran on the placed
netlist in mode ``func``; mode ``shift`` only shifts chains and is not
searched.
