r17: figures of the specification measured on the r13 build
============================================================

The specification still listed figures as to be measured. They were read
from the databases and reports of the r13 build, whose sign-off figures
equal r11's, and nothing was built again.

TT leakage before recovery came from ``signoff run signoff/dm_top.toml -D
stage=eco --only power -j 4`` on the hold ECO database (6 min 23 s)::

    PASS  power        4 of 4 items passed, 378 s
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything,
              so power and IR drop are estimates
    figures: power_mw=55.112

.. list-table::
   :header-rows: 1

   * - figure
     - hold ECO database
     - final database
   * - SLVT / RVT share (leakage stage report)
     - 15.1% / 53.7%
     - 0.1% / 94.5%
   * - TT leakage, standard cells
     - 0.099 mW
     - 0.014 mW
   * - TT leakage with the SRAMs (estimate)
     - 1.131 mW
     - 1.045 mW
   * - workload power at TT (estimate)
     - 55.11 mW
     - 54.41 mW

The worst setup slack of each lane stage at SS, mode func, is read from the
per-endpoint slack lines of the r13 sign-off timing run:

.. list-table::
   :header-rows: 1

   * - stage, endpoints
     - endpoints
     - worst slack
   * - A, SRAM address and chip enable
     - 72
     - +25.4 ps, from ``u_table_write/table_write_enable``
   * - A, ``b_*`` registers
     - 1,120
     - +201.6 ps
   * - B, ``entry``
     - 512
     - +224.4 ps
   * - C, ``count``
     - 784
     - +86.4 ps
   * - D, ``outer`` and ``difference``
     - 800
     - +146.7 ps

The SRAM clock lead over the lane registers, from ``make check-skew`` on
the final database, is 94.2 to 190.2 ps at SS and 50.8 to 112.6 ps at FF.

``make unit_placement`` on the final database counts 2,992 hold buffers
(all BUFx2, named ``hold*``)::

    hold buffers by area: band 1532 channel0 33 channel1 267 channel2 668 channel3 492
    hold buffers by load: functional 210 functional+hold 1 functional+scan 40 hold 656 scan 2085

A query by hand of the drivers of the SRAM input pins (not in the
repository) found no hold buffer among them: 679 placement repair buffers,
425 logic cells and flops, and the eight SRAM clock buffers.

So about 2,800 hold buffers, 9% of the final cells, sit on scan shift paths.
They come from the repair after the tree. With placement parasitics and the
flops still LVT, 2,179 endpoints there were below the 10 ps hold margin at
FF (the repair log reports -56.9 ps at worst), and 2,761 buffers were
inserted::

    [INFO RSZ-0046] Found 2179 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2761 hold buffers.

Global route and the ECO added 162 and 127 more. Chain order is not the
cause. A second query by hand (not in the repository) on the final
database, mode shift at FF with the extracted SPEF, compared the clock
arrivals of each scan flop and the flop that feeds its scan input. For 93%
of the 6,470 pairs they differ by less than 10 ps, and for 86% of the pairs
behind a hold buffer:

.. list-table::
   :header-rows: 1

   * - capture minus launch arrival
     - pairs without a hold buffer
     - pairs with one
   * - -40 to -10 ps
     - 141
     - 84
   * - -10 to 0 ps
     - 2,249
     - 755
   * - 0 to 10 ps
     - 1,956
     - 1,064
   * - 10 to 40 ps
     - 1
     - 220

The same query took each buffered scan input's hold slack less the delay of
its hold buffers, as an estimate of the slack without them. Of the 2,125,
1,166 would keep at least the 10 ps margin, 605 would keep 0 to 10 ps and
354 would miss. Leakage recovery moved 6,460 flops from LVT to RVT after the
repair, and the slower clock-to-output of RVT flops is the likely reason why
about 1,100 of the buffers are no longer needed. A pass after leakage recovery that
removes each hold buffer whose path keeps the margin at both corners without
it, followed by an ECO route, would take out about 1,100 of them. Run r19
tried such a pass and did not adopt it.
