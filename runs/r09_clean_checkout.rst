r09: make signoff from a clean checkout
=======================================

A fresh clone of commit 832d586 ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` in one piece: synthesis, scan, floorplan, grid,
placement, clock tree, global and detailed route, the hold ECO with its
second detailed route, fill, GDS, routed timing, hand-off views and
``signoff run`` (151 min wall clock, 956 min of CPU). The clock tree stage
targets an SRAM clock lead of 55 ps at FF from this commit on. The detailed
route and clock tree databases were bit-identical (same MD5) to a run of the
same commit in the working build, so the flow repeats exactly at 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - clock tree, placement parasitics
     - setup +12.7 ps SS, hold +8.2 ps FF; SRAM lead at least 54.9 ps at FF
   * - global route, after repair
     - setup +8.4 ps SS, hold +10.0 ps FF, no overflow
   * - detailed route, extracted
     - setup +45.5 ps SS, hold -6.3 ps SS, -6.0 ps FF, 42 slew violations
   * - hold ECO, routed again
     - 124 hold buffers, 0 router violations
   * - final, extracted, func
     - setup +43.9 ps SS, hold +13.4 ps SS, +7.5 ps FF, 33 slew violations

Sign-off verdict::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 31 pins over; worst lane[1].u_rob/_1107_/A2 0.3291 ns (at most 0.32)
        fail slew/func/FF: 33 pins over; worst lane[1].u_rob/_1107_/A2 0.3386 ns (at most 0.32)
    FAIL  slack        36 of 42 items passed
        fail pending/hold/func/SS: nothing fails under the pending row dm_top:slack:hold/func/SS: remove the row
    figures: setup_slack_ns=0.032855 hold_slack_ns=0.007519 power_mw=55.12 cell_area_um2=4787.6
    SIGNOFF FAIL dm_top (not signed off): 25 passed; failed: slack, electrical

Hold now passes at every corner in both modes, so the six hold rows left
``signoff/pending``. The lock check reads "not applicable" in a clone outside
the working tree, and passes in the working tree.

Every slew miss sits on one net, ``lane[1].u_rob/net2229``: a BUFx10 from
placement repair that drives 102 loads. Its output slew is 123 ps at SS, and
the routed wire takes the far loads to 339 ps. The global route's estimate did
not show it. ``repair_design`` on the extracted parasitics reports the net
(RSZ-0034) but changes nothing. Commit 98c962a therefore splits such a net in
the ECO stage, with each half of its loads behind a buffer at its centre. In a
trial session on this database the split left no slew violation in the
timer, but the new nets had no wire parasitics there. That commit has not
been routed yet.

The project's own checks on this database: the SRAM clock lead at FF is at
least 51.0 ps (lane 5) on extracted parasitics, against 45 ps (DR3), and the
port registers spread by 12.6 ps at most. ``check_floorplan_final`` failed on
this run because it did not follow scan chains through hold delay cells. The
script was fixed in 98c962a and then passes on this database (35 of 35). The
other own checks did not run after that failure; ``make signoff`` now runs
them all with ``make -k``.

Next: route commit 98c962a (ECO with the split, leakage recovery, fill,
sign-off), about 90 minutes at 8 threads.
