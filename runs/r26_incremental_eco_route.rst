r26: incremental detailed route after the hold ECO, tried on the r24 database
==============================================================================

The hold ECO stage (``flow/eco.tcl``) repairs hold on the routed, extracted
block and then removes every signal wire and routes the whole block again
from the guides. In r24 that second route took 48 of the stage's 50
minutes for 17 hold buffers. This run tried OpenROAD's detailed router in
its incremental form instead: keep every wire that the repair left alone and
route only the nets that it changed.

What ran
--------

``flow/eco.tcl`` in its incremental mode (``ECO_ROUTE=incremental``, which
``scripts/eco_route_trial.sh`` runs beside the flow), at 8 threads, on a
copy of the r24 build's detailed-route database and its SPEF, with
OpenROAD 26Q2. The run was started from a working copy whose incremental
branch is the one committed in 5d940e7, except that on DRT-1231 it stopped
with its own message instead of the router's.

The repair did what it did in r24: two nets split for slew, 15 hold
endpoints, 17 hold buffers. 38 nets differed from before the repair in
their pins, or in their cells' masters, places or orientations; none of
them still had a wire after the incremental global route, so the router
kept every other wire and had those 38 to route.

Result
------

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - markers after it
   * - 0 (incremental)
     - 15.4
     - 1,691: metal spacing 640 on M1 and 962 on M2, shorts 35, and others
   * - 1
     - 15.7
     - 1,604: metal spacing 640 on M1 and 961 on M2
   * - 2
     - stopped at 70%
     - 1,603, then ``[ERROR DRT-1231] Pin lane\[2\].u_rob/byte_group\[15\].value\[1\]$_DFF_P_/SI does not have access point``

The stage ended with that error after 42 minutes. For comparison, r24's
full route of the same database:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - markers after it
   * - 0 (all nets)
     - 12.3
     - 9,837
   * - 1
     - 17.0
     - 1,247
   * - 2
     - 11.3
     - 848
   * - 3
     - 6.5
     - 5
   * - 4 (guide tiles)
     - 0.8
     - 0

Reading
-------

The incremental route is not incremental in time on this block: every
pass visits the whole die, and the first pass took longer than the full
route's, with the kept wires in the way. The 1,600 spacing markers on M1
and M2 did not fall from one pass to the next, so they lie on wires or pins
that the router does not rip up; only 38 nets were its own. The pin of the
DRT-1231 stop belongs to a register that the repair did not touch, as in
r08. 'signoff help closing' reports an ECO route that ran clean once the
stopped net's wires were removed too; that was not tried here, because
the markers had stopped falling before the stop, and a third pass already
brought the run to the full route's time.

Decision
--------

The flow keeps the full route after the hold ECO for both grades
(``flow/eco.tcl`` without ``ECO_ROUTE``). No time is saved, and no DRC-clean
result with the same timing exists to compare. The incremental mode stays
in the stage, off by default, so that the trial can be repeated on a later
router with ``scripts/eco_route_trial.sh``.
