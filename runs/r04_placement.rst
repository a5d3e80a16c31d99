r04: placed timing at the specification's clock
===============================================

Placement at 0.65 target density, timing-driven, with repair and detailed
placement. Timing at SS with placement parasitics, ideal clocks, 5% derates,
10% on the SRAMs and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - slew / cap violations
   * - func
     - +44.6
     - 0
     - 0
     - 0 / 0
   * - shift
     - +656.9
     - 0
     - 0
     - 0 / 0

Worst endpoints by register in func::

    worst  count  endpoint                                 from
     44.6     32  u_counters/blocks_in[*]                  idx_valid (port)
    197.6      8  u_framer/read_request[*]                 u_framer/out_pointer[*]
    212.3      1  idx_ready (port)                         u_reset_sync/second
    254.4     64  lane[*].u_rob/read_data[*]               u_framer/read_byte[*]
    288.6    132  lane[*].u_lane/b_index[*] (stage D)      lane[*].u_lane/rob_write_slot[*]
    321.6    190  lane[*].u_lane/count[*] (stage C)        lane[*].u_lane/entry[*]
    331.9      2  lane[*].u_ram/u_ram (stage A)            lane[*].u_lane/a_position[*]

The SRAM read of stage B arrives at 239.8 ps (218 ps and the 10% derate) and
its paths keep about 500 ps. The lane loop is not critical.

The only tight path ran from the ``idx_valid`` port through the accept logic
into the 32-bit increment of ``blocks_in``: 376 ps of input budget, then five
gate levels of the carry (839.9 ps arrival against 884.4 ps required). After
the clock tree the port budget counts from the mean clock arrival, which would
leave even less. The RTL now counts the registered dispatch, one edge after
acceptance. The ring side reads a copy that may be 10 ring cycles old, so the
change is not visible at the ports, and the bench and its latency checks pass
unchanged. The figures after that change are in r05.

Not done here: hold repair (with ideal clocks, hold at SS reads WNS -6.8 ps,
TNS -474 ps), routing and congestion. In shift mode OpenSTA leaves 11,001
endpoints behind clock gates untimed in the flow's own report, because the ICG
SE pin is held at 1; sign-off times those registers itself.

Units do not sit where the plan puts them. The lane loops lie in the band just
below the SRAM row rather than in the channels, some reorder buffers and the
table write register went up into the channels, and the framer is at
x = 180 um, west of the keep-out's shadow. Timing does not need region guides
yet.
