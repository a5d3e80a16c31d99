r08: hold ECO on the routed database, stopped
=============================================

``flow/eco.tcl`` starts from the detailed route of r07, extracts parasitics,
reads the SDC with the tree built, and runs ``repair_timing -hold`` at both
corners with every unchanged cell locked. It then destroys the wires of the
nets whose pins changed and routes them again incrementally. Before repair,
the flow's own extraction read::

    corner    setup WNS    setup TNS     hold WNS     hold TNS
    slow           38.0          0.0         -6.5         -6.5
    fast          278.2          0.0         -6.2         -6.2

Three attempts were made. One with half the flow's hold margin inserted 14
buffers. The last kept the whole margin, because sign-off times each corner in
a session of its own, where the port budgets' reference register can differ,
and inserted 156. In each, the incremental detailed route
reopened far more than the touched nets::

    [INFO RSZ-0032] Inserted 156 hold buffers.
    [INFO DRT-0199]   Number of violations = 1833.
    [INFO DRT-0199]   Number of violations = 1700.
    [ERROR DRT-1231] Pin lane\[5\].u_lane/b_budget\[4\]$_SDFF_PP1_/SI does not have access point

The last attempt stopped on a pin that the ECO did not touch. This is the
router trap that the sign-off notes describe for ECOs on routed blocks. The
fix to try next is to destroy the wires of the reported nets as well and route
again, or to insert the one delay cell that ``scan_in[4]`` needs by
``insert_buffer`` with its own buffer and net names, which touches two nets.

Until then the ECO stage stays out of the make chain, the final database is
the detailed route of r07, and the hold misses stay in ``signoff/pending``.
