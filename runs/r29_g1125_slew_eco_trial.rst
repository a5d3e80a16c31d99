r29: second g1125 attempt, the framer net split after the route, on r28's database
==================================================================================

r28 failed sign-off on one check: 24 loads of ``u_framer/net2340`` (a
BUFx10 with 100 loads) saw up to 330.8 ps of slew at FF against 320 ps. The
hold ECO stage splits nets over 300 ps before its route, where this net read
270.9 ps; the ECO's full route took it over. This attempt applies the same
split after the route.

What ran
--------

``scripts/slew_eco_trial.tcl`` at 8 threads on a copy of r28's leakage
database with the hold ECO's SPEF: every signal net of 17 pins or more whose
loads see more than 300 ps at any corner is split in two by a BUFx10 at the
centre of each half of its loads (the hold ECO's own rule), the other cells
stay locked, and the block is routed again from the guides. It found one
net, ``u_framer/net2340`` (100 loads at up to 330.8 ps). The route went
9,960, 1,184, 920, 20, 4, 4 and 0 markers; the script took 55 minutes. Then
``flow/finish.tcl`` and ``flow/extract.tcl`` ran on its database as the
leakage stage's, and ``signoff run signoff/dm_top.toml -D grade=g1125 -D
build=... --only electrical,slack,clocks,routing,drc,lvs,power -j 8`` judged
the result::

    PASS  electrical   13 of 13 items passed, 74 s
    PASS  slack        36 of 36 items passed, 75 s
    PASS  lvs          7 of 7 items passed, 99 s
    PASS  clocks       16 of 16 items passed, 156 s
    PASS  power        4 of 4 items passed, 256 s
    PASS  routing      6 of 6 items passed, 260 s
    PASS  drc          3 of 3 items passed, 406 s
    figures: wire_length_um=1.7605e+05 power_mw=56.234 period_ns=0.888 setup_slack_ns=0.022977 hold_slack_ns=0.009482
    SIGNOFF PARTIAL dm_top-g1125 (not signed off): 7 passed; not run: ...

The worst slew is now 299.5 ps at SS and 291.0 ps at FF
(``lane[3].u_rob/_0899_/B``, the base grade's worst pin too); setup is
+23.0 ps at SS and hold +9.5 ps at FF.

Reading and what is still to do
-------------------------------

The split after the route closes the miss without giving up timing. It is a
trial on r28's database, not a sign-off: the other checks were not run on
it, and the database does not come from a clean build. To close the grade:

1. Make the split a stage of the flow after leakage recovery (or after the
   hold ECO's route), which routes again only when a net is over 300 ps. In
   the base grade no net is (worst 296.5 ps at SS), so the stage would
   leave its database as it is, but the base grade's flow changes with it.
2. Run a clean ``make GRADE=g1125 signoff SIGNOFF_ARGS=--record`` at 8
   threads in a fresh clone, then ``--release``, and a clean base run of
   record for the changed flow.

Neither fitted in this session after r28 (about 2.5 hours at 8 threads
each, side by side).
