r15: unit placement of the final database against the plan
==========================================================

``make unit_placement`` reads the final database of r13, whose figures equal
r11's, and sorts every standard cell by the module path that hierarchical
synthesis left in its name. Clock tree, repair, hold and tie cells have no
path and count as added. For each unit it gives the cell area, its centroid
and the share of that area in each floorplan area: the band below the SRAM
row (y < 40.74 um), the four channels between the pin edges of lanes 2k and
2k+1, and the east area between the row and the core edge, below the
keep-out. The picture gives each unit one highlight colour: lane loops
green, reorder buffers yellow, intake cyan, framer magenta, table write red,
ring slave dark green, counters dark magenta, added cells blue.

.. image:: units.png

.. list-table::
   :header-rows: 1

   * - unit
     - area (um2)
     - centroid x, y (um)
     - band
     - own channel
     - other areas
   * - lane loops 0 to 7
     - 279 each
     - y 31 to 47
     - 51 to 90%
     - 10 to 45%
     - up to 4%
   * - reorder buffers 0, 2, 3, 5, 7
     - 150 each
     - y 68 to 112
     - 0%
     - 100% for 2, 3, 5, 7
     - lane 0: 97% in channel 1
   * - reorder buffers 1, 4, 6
     - 150 each
     - y 22 to 41
     - 52 to 100%
     - lane 6: 41%
     - lane 1: 47% in channel 2
   * - intake
     - 30.5
     - 27.1, 40.6
     - 71%
     - 
     - 29% in channel 0
   * - table write
     - 91.7
     - 126.2, 93.5
     - 0%
     - 
     - 100% in channel 2
   * - ring slave
     - 215.6
     - 126.9, 44.1
     - 40%
     - 
     - 60% in channel 2
   * - framer
     - 220.8
     - 179.0, 19.0
     - 95%
     - 
     - 5% in channel 3
   * - counters
     - 95.0
     - 134.4, 10.6
     - 100%
     - 
     - 
   * - added
     - 689.8
     - 129.3, 54.5
     - 46%
     - 
     - 53% in the channels

What this shows against the plan:

- The lane loops sit at the foot of their own channel, mostly in the band
  just below it. The read-data pins occupy the lowest 37 um of the macros, so
  the loop is next to the lower end of those pins and not beside them as
  planned.
- Five of the eight reorder buffers went up into the channels, which the
  loops left free, and lane 0's into channel 1, beside lanes 2 and 3. The
  plan put them in the band under their own channels. They have no timing
  pull toward their lane, because they are written once and read much later
  by the framer.
- The table write register sits in channel 2 near the write-data pins of
  lanes 4 and 5, not in the band's centre, and the ring slave straddles the
  mouth of that channel.
- The framer sits in the band under lane 7's pair, about 25 um west of the
  east area. The east area, next to the amplitude pins, holds no cells.
- The intake sits at the west edge under the index pins, as planned.

None of this misses a target. The amplitude outputs keep +234 ps of setup
slack at SS and the index inputs +14.8 ps (the worst path of the design,
into the intake clock gate, which is where the plan put it). Enforcing the
plan's areas would take region constraints and a new placement, and a full
rerun of 150 to 300 minutes, for no figure that a target measures. We leave
the placement as it is and list the deviation as open in the README.
