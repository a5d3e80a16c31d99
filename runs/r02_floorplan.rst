r02: outline and power grid
===========================

The outline follows the scan netlist of r01. The core grows a row at a time
until the utilization over the core less the keep-out falls to 0.54.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan netlist cell area
     - 4,174.4 um2
   * - SRAM area
     - 11,235.8 um2
   * - die
     - 253.800 x 126.900 um (2:1)
   * - core
     - 249.480 x 122.580 um
   * - keep-out (northeast)
     - 50.760 x 42.390 um
   * - starting utilization over core less keep-out
     - 0.5383
   * - channel width between pin edges
     - 16.78 um
   * - rows in a channel, after the 1.08 um halos
     - 14.58 um (DR1 floor 13 um)

With W the die width and m = 2.16 um the core margin at the west edge, the
channel is (0.8 W - 133.76 - m)/4 = 16.78 um. The M4 tracks are shifted onto
the SRAM pins, because the row is flush with the north core edge, which lies on
the row grid rather than the pins' grid.

The first power-grid run failed::

    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_301_9_3823/VSS at location (226.962um, 83.700um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The row just below the keep-out had its top rail on the keep-out edge, and
pdngen drops rails that touch the M1/M2 obstruction, so the taps of that row
floated. That row is now cut at the keep-out as well, and both nets connect::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Open: 109 ``PDN-0110`` warnings ("No via inserted between M4 and M5") remain
where an M5 strap straddles an SRAM edge. Every SRAM rail is reached by other
straps. IR drop has not been run.
