r05: placement after the counter change
=======================================

The same flow as r04 on the RTL that counts indices from the registered
dispatch (commit 05b2801, ``make flow`` at 8 threads from an empty build
folder, 5 min 22 s). Timing at SS with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps), r04
     - WNS (ps), r05
     - TNS (ps), r05
     - slew / cap violations
   * - func
     - +44.6
     - +155.7
     - 0
     - 0 / 0
   * - shift
     - +656.9
     - +659.0
     - 0
     - 0 / 0

Worst endpoints in func::

    worst  count  endpoint register                       from
    155.7      1  idx_ready                               u_reset_sync/second
    228.2      1  u_intake/u_index_gate/u_icg             idx_valid
    237.7     64  lane[*].u_rob/read_data[*]              u_framer/read_byte[*]
    244.9      8  u_framer/read_request[*]                u_framer/out_pointer[*]
    296.7     32  u_counters/blocks_in[*]                 u_intake/dispatch[*]
    319.3    191  lane[*].u_lane/count[*]                 lane[*].u_lane/entry[*]

The counter path moved from +44.6 ps to +296.7 ps. The worst path is now the
``idx_ready`` output, from the reset synchronizer through the ready logic to
the port with its 376 ps budget.

Cells as placed: 26,141 and 3,850 taps and end caps. The Vt mix as placed
(``make check-vt``): SLVT 17.8%, LVT 31.0%, RVT 51.2% of 26,133 standard cells,
within the specification's limits before any leakage recovery.

The picture ``runs/place.png`` is this database, drawn by
``scripts/layout_picture.tcl`` (``make picture``) and reduced to 800 pixels.
