r11: make signoff, SIGNOFF PASS
===============================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the working tree
from an empty build folder, with the flow of the commit that adds this
record: synthesis, scan, floorplan, grid, placement, clock tree, global and
detailed route, the hold ECO with the slew split and its second detailed
route, leakage recovery, fill, GDS, routed timing, hand-off views,
``signoff run`` and the project's own checks. Synthesis ended 2 minutes in,
detailed route at 76 minutes, the ECO at 133, the GDS at 137 and sign-off
at 150. The clock tree and global route reports are identical to r09's,
figure for figure, as the flow repeats exactly at 8 threads.

The leakage stage's slew ceiling was added to ``flow/leakage.tcl`` while the
run was in synthesis, so the first ``signoff run`` of the make failed only on
the six slew rows left in ``signoff/pending`` ("nothing fails under the
pending row ... remove the row"). The own checks that follow saw the edited
script's new digest and ran the leakage stage again; its database came out
byte-identical, so nothing after it was rebuilt. With the rows removed,
``signoff run signoff/dm_top.toml -j 8 --record`` on the same build gave
the verdict below.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - clock tree, placement parasitics
     - setup +12.7 ps SS, hold +8.2 ps FF
   * - global route, after repair
     - setup +8.4 ps SS, hold +10.0 ps FF, no overflow
   * - detailed route, extracted
     - setup +45.5 ps SS, hold -6.3 ps SS, -6.0 ps FF, 42 slew violations
   * - hold ECO, routed again, extracted
     - one net split (102 loads, 341.5 ps), 127 hold buffers, 0 router
       violations; setup +44.1 ps SS, hold +9.2 ps FF, 0 slew violations
   * - leakage recovery
     - 12,763 candidates, 163 held after a failed move; setup +21.6 ps SS,
       hold +13.2 ps FF; SS leakage of the standard cells 556.2 to 141.8 uW
   * - final, extracted, func
     - setup +21.6 ps SS, hold +19.1 ps SS, +13.2 ps FF, 0 slew violations

The split net is ``lane[1].u_rob/net2229``, the BUFx10 of r09 with 102
loads; its two halves now sit behind ``eco_slew_0_a`` and ``eco_slew_0_b``.
The leakage stage moved 6,460 registers and 1,636 logic cells from LVT to
RVT, 4,502 from SLVT to RVT and 144 from SLVT to LVT; 163 moves were
returned because they broke the 20 ps setup floor, the hold floor or the
300 ps slew ceiling (``build/flow/leakage/swaps.txt``).

Sign-off verdict (tool lines)::

    PASS  electrical   19 of 19 items passed, 83 s
    PASS  slack        36 of 36 items passed, 83 s
        note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 576 s
        note: the deck ran on 68 of the die's 338 windows; --seed draws others
    figures: ... power_mw=54.413 period_ns=0.941 setup_slack_ns=0.014782 hold_slack_ns=0.012298 ...
    SIGNOFF PASS dm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from the sign-off report, each corner in its own session:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func SS
     - +14.8 ps, ``idx_valid`` to the intake clock gate's ENA
   * - setup, shift SS
     - +570.2 ps
   * - hold, worst of both modes and three corners
     - +12.3 ps at FF, ``scan_in[3]`` to a lane 5 scan input
   * - slew
     - 0 pins over; worst 312.1 ps at SS, a reorder-buffer scan input
       (limit 320 ps)
   * - port skew, clk, SS
     - 38.0 ps against 47.05 ps
   * - clock skew, insertion at SS, clock slew
     - 100.3 ps, 370.2 ps, 35.6 ps
   * - IR drop, VDD and VSS, with 3 mW per SRAM
     - 0.69% and 0.71% (an estimate)
   * - power, workload at TT
     - 54.41 mW, of which the SRAMs 47.95 mW (an estimate)
   * - leakage at TT
     - 1.045 mW, of which the SRAMs 1.031 mW (an estimate)

The own checks on the final database all passed: floorplan and scan
structure (35 of 35, utilization 53.82%), the four-state reset check on the
RTL, the synthesized and the final netlist, scan shift through all nine
chains (759 to 760 and 401 flops), the Vt mix (SLVT 0.1%, LVT 5.4%, RVT
94.5% of 30,912 cells), the cell counts (26,300 synthesized, 26,133 placed)
and the skew check (port registers spread 12.3 ps, least SRAM clock lead at
FF 50.8 ps against 45 ps).

Diagnosis: the flow read setup 6.8 ps better than sign-off on the worst path
(+21.6 against +14.8 ps), an input-port path to a clock gate's enable, and
the 20 ps floor of the leakage stage covered it. The worst slew, 312.1 ps,
is 7.9 ps under the limit, on a pin that the ECO's 300 ps split threshold
does not reach in the flow's own reading. Neither is a miss.

A fresh clone of commit 5bd2673 then ran ``make signoff NUM_CORES=8`` in
one piece (17:30 to 20:03, 153 min, alongside a 4-core bench run). It gave
SIGNOFF PASS with the same figures (setup +14.8 ps, hold +12.3 ps, 54.413 mW),
the record check matched all 17 figures of ``runs/signoff.csv``, and every
own check passed with the same results. The databases differ from the
working build's in a few bytes and the SPEF and GDS in their date lines; the
timing reports and figures are equal. The lock check reads "not applicable"
in a clone outside the working tree.
