r19: removal of unneeded hold buffers, a trial that was not adopted
===================================================================

Run r17 estimated that about 1,100 hold buffers on scan shift paths were no
longer needed once leakage recovery had made the flops RVT. We tried a stage
between leakage recovery and the final stage, run by ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` on a copy of the r13 build, so that only
the new stage and those after it ran (149 min, 110 of them in the detailed
route).

The stage read the leakage database with the hold ECO's extraction. For each
hold buffer in turn it moved the buffer's loads to its input net, and it kept
the move where the hold slack at every moved load stayed at least 12 ps (the
10 ps repair margin and 2 ps) at both corners and the setup slack at every
load of the input net at least 25 ps (the leakage floor and 5 ps). It then
removed the kept buffers and routed the block again from the guides, as the
hold ECO does. 1,615 of the 2,992 buffers went::

    hold buffers removed: 1615 of 2992
    [INFO DRT-0199]   Number of violations = 9424.     (first pass; 979, 619, 14, 1, 1, 0 after)
    router violations: 0

``signoff run`` on the result gave SIGNOFF PASS, and every own check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - trial
   * - setup, worst, SS
     - +14.8 ps
     - +12.3 ps
   * - hold, worst, FF
     - +12.3 ps
     - +6.3 ps
   * - hold at FF below 12 ps
     - none
     - 100 endpoints, 3 of them below 8 ps
   * - standard cells, final
     - 30,912
     - 29,297
   * - standard-cell area
     - 4,788.3 um2
     - 4,670.5 um2
   * - workload power at TT (estimate)
     - 54.41 mW
     - 54.38 mW
   * - leakage at TT (estimate)
     - 1.0448 mW
     - 1.0446 mW
   * - RVT share
     - 94.5%
     - 94.2%
   * - port skew, least SRAM clock lead at FF
     - 38.0 ps, 50.8 ps
     - 38.7 ps, 51.0 ps

The worst hold endpoints are scan inputs whose buffer went, such as
``u_framer/gather_select[5]`` fed from lane 7 (+6.3 ps). The selection
timed them at 12 ps or more, so the estimate was about 6 ps optimistic for
the tail, because the moved loads had no extracted wire yet and the new
route also moved the clock wires. The flow's own timing after the route
read the same +6.3 ps.

We did not adopt the stage. It saves 2.5% of the standard-cell area and no
measurable leakage, and it halves the hold margin that the block hands to
chip integration, where flat timing can read hold inside a block a few ps
worse than the block alone. It also adds a third detailed route, about two
hours, to ``make signoff``. A better form would repair hold after the
removal and before the route, or keep a floor of about 18 ps. The flow and
the README stay at r13. The build was put back to the r13 databases, and
``signoff run signoff/dm_top.toml -j 8`` on them, with the bench of r16,
gave SIGNOFF PASS again, with every recorded figure matched (21 min)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The stage script was used from a scratch copy and is not in the
repository.
