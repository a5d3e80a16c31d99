r10: leakage recovery, trial on the ECO database of commit 7683814
==================================================================

``flow/leakage.tcl`` ran in a scratch build on the hold-repaired, routed
database of commit 7683814 (the r07 placement and tree with the hold ECO), at
4 threads, in about two minutes. It moves standard cells one flavour toward
RVT in rounds, where setup slack clears a 20 ps floor, and returns any cell
that breaks the setup or hold floor. The clock network keeps its flavours.
The figures are the stage's own reports and ``signoff run --only
power,slack`` on that database.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func SS (flow)
     - +38.6 ps
     - +22.6 ps
   * - hold WNS, func FF (flow)
     - +9.2 ps
     - +12.9 ps
   * - standard cells, TT leakage (sign-off)
     - 0.099 mW
     - 0.014 mW
   * - total TT leakage with the SRAMs (estimate)
     - 1.131 mW
     - 1.045 mW
   * - SLVT / LVT / RVT cells
     - 15.1% / 31.0% / 53.9%
     - 0.1% / 5.6% / 94.3%

Sign-off on that database read setup +22.6 ps at SS and hold +11.7 ps at FF
in both modes. DRC, LVS and a new GDS were not run, because the swap changes
only implant layers and the run did not reach finish. The SRAMs' 1.031 mW of
leakage comes from their typical-only model and is an estimate. The stage is
in the chain from commit 98c962a and has not yet run there.
