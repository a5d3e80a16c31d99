r23: clean make signoff at 8 threads, the run of record
=======================================================

``make signoff SIGNOFF_ARGS=--record`` ran once in a fresh clone of commit
a9cb5b9, with an empty build folder, nothing seeded and the Makefile's pinned
8 threads. That commit carries the locked outline goal, the ``slot_free``
change after freeze (same netlist) and the gate-by-gate stitch of r22. The
run started at 15:52 and ended at 20:50 (298 min) with exit status 0, that is
SIGNOFF PASS and every own check passed.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis, scan, floorplan, grid
     - 15:57
     - 5
   * - global placement with stitching, placement
     - 16:06
     - 9
   * - clock tree
     - 16:12
     - 6
   * - global route
     - 16:21
     - 9
   * - detailed route
     - 18:15
     - 114
   * - hold ECO with its detailed route
     - 20:12
     - 117
   * - leakage recovery, fill and GDS, routed timing, picture, hand-off
     - 20:24
     - 12
   * - ``signoff run`` and the own checks
     - 20:50
     - 26

The two detailed routes took 231 of the 298 minutes, against about 50 and 60
at 14 threads in r21. The clock tree stage gave the same counts and timing as
the r22 trial, figure for figure (185 hold endpoints, 372 buffers, setup
+11.2 ps at SS).

The tool's last lines::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4622.1 wire_length_um=1.7651e+05 power_mw=54.418
             period_ns=0.941 setup_slack_ns=0.027712 hold_slack_ns=0.010033 ...
    SIGNOFF PASS dm_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's
folder. CI compares it in the project (``lock`` passes there with the outline
goal), and ``goals`` passed in this run (die area 32,207.22 um2 against at most
32,207.3).

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r23
   * - setup, worst (func, SS)
     - +22.4 ps
     - +27.7 ps
   * - hold, worst (FF, both modes)
     - +8.4 ps
     - +10.0 ps
   * - hold at SS
     - +18.9 ps
     - +24.7 ps
   * - hold buffers on the final database
     - 1,268
     - 403
   * - standard cells, final
     - 29,250
     - 28,397
   * - standard-cell area
     - 4,681.7 um2
     - 4,622.1 um2
   * - wire length
     - 172.5 mm
     - 176.5 mm
   * - clock skew, port skew
     - 66.1 ps, 31.1 ps
     - 69.0 ps, 31.7 ps
   * - mean clock arrival, clk SS / FF
     - 360 / 212 ps
     - 363 / 214 ps
   * - worst slew (SS)
     - 282.0 ps
     - 296.5 ps
   * - least SRAM clock lead at FF (``make check-skew``)
     - 53.6 ps
     - 58.2 ps
   * - SRAM input hold at FF (estimate)
     - +25.2 ps
     - +36.9 ps
   * - IR drop, worst rail (estimate)
     - 0.67%
     - 0.73%
   * - workload power at TT (estimate)
     - 54.33 mW
     - 54.42 mW
   * - TT leakage before and after recovery (estimate)
     - 1.119 to 1.044 mW
     - 1.119 to 1.044 mW
   * - Vt mix, SLVT / LVT / RVT
     - 0.1 / 5.5 / 94.4%
     - 0.1 / 5.7 / 94.2%
   * - branch coverage
     - 100%
     - 99.1%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

What moved and why:

- Hold buffers fell by 865 and cells by 853, because the stitch no longer
  joins registers of different clock gates (r22). The global route added 17
  and the hold ECO 17, against 82 and 55 in r21.
- Hold at FF rose from +8.4 to +10.0 ps. The worst endpoints are no longer
  scan inputs fed across lanes, and the ECO's 10 ps target now ends close to
  the figure. Hold at SS gained 5.8 ps for the same reason.
- Setup gained 5.3 ps and the SRAM input hold 11.7 ps. Both moved with the new
  placement, which the stitch changes, and neither was aimed at.
- Wire length grew by 2.3% with the grouped chains, as the placement HPWL did
  at r22. IR drop rose by 0.06 points and clock skew by 3 ps. The worst slew
  rose by 14.5 ps and stays 23.5 ps under the limit.
- Branch coverage fell to 99.1% because the new ``slot_free`` guard adds a
  branch arm that a run from a zero start does not take. It stays above the
  90% bar.

Closure before leakage recovery. ``signoff run signoff/dm_top.toml -D
stage=eco --only slack,clocks,electrical,power -j 4`` on the hold ECO database
of this build gave ``PASS slack 36 of 36``, ``PASS clocks 16 of 16``, ``PASS
electrical 13 of 13`` and ``PASS power 4 of 4``, so the "before" leakage comes
from a database that meets setup and hold in both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - database
     - setup func SS / FF
     - setup shift SS / FF
     - hold func and shift SS / FF
     - Vt SLVT / LVT / RVT
     - TT leakage, cells / total
     - cells
   * - hold ECO (before recovery)
     - +77.1 / +300.5 ps
     - +615.9 / +784.5 ps
     - +24.7 / +10.1 ps
     - 16.8 / 11.1 / 72.1%
     - 0.088 / 1.119 mW
     - 28,397
   * - final (after recovery)
     - +27.7 / +288.1 ps
     - +585.5 / +773.5 ps
     - +24.7 / +10.0 ps
     - 0.1 / 5.7 / 94.2%
     - 0.013 / 1.044 mW
     - 28,397

The TT leakage of the SRAMs (1.031 mW) rests on the typical-only model, so
both totals are estimates. The Vt shares before recovery are those of the
leakage stage's report on the hold ECO database.

``make unit_placement`` on the final database gives a placement close to
r21's and counts the hold buffers::

    hold buffers by area: band 307 channel0 6 channel1 24 channel2 32 channel3 34
    hold buffers by load: functional 153 hold 149 scan 101

After the verdict, ``make handoff NUM_CORES=4`` in the same build with the
hand-off scripts of the current commit rebuilt only the hand-off views: the
delivered SDCs (no line sources the sign-off installation), both Liberty
views, the LEF and the scan chain view (nine chains, 759 or 760 registers and
401, scan-out polarity 1 on chains 0, 4 and 8). Not run: ``signoff run
--release`` on this database, and the comparison of its Liberty views with
its sign-off port paths (that reading was made on the r21 build only).
