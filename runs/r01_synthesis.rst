r01: first synthesis and scan netlist
=====================================

The first synthesis ran at the full size and at the specification's clock
(941 ps) from the start: ORFS at CORNER = WC, ``ASAP7_USE_VT = LVT RVT SLVT``,
an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` with the ABC speed script,
hierarchical synthesis so that cells keep their unit's name, and ``DFFHQx4`` in
the don't-use list because it has no scan twin. The scan stage then swapped
every ``DFFHQN`` for its ``SDFH`` twin by an odb script.

::

    Using ABC speed script.
    Setting clock period to 941
    Chip area for top module '\dm_top': 14709.608700
      of which used for sequential elements: 1889.276400 (12.84%)
    cells: 26309, taps and end caps: 0
    scan flops: 6479

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized
     - as placed (r04)
   * - lane[0..7], each (lane, reorder buffer, SRAM)
     - 2,789
     - 2,687 to 2,693
   * - u_framer
     - 1,322
     - 1,296
   * - u_ring_slave
     - 1,231
     - 1,225
   * - u_counters
     - 651
     - 619
   * - u_table_write
     - 613
     - 928
   * - u_intake
     - 163
     - 252
   * - synchronizers and top
     - 21
     - 195
   * - total
     - 26,309
     - 26,036 (+3,850 taps and end caps)

A cell that placement added counts with the unit that drives it.

Decision. The design has about half of the planned 50,000 cells (DR9). The
planned size in the specification is corrected to the measured count, and the
design is neither padded nor cut. The locked cell limit (100,000) is an upper
bound and is not affected.
