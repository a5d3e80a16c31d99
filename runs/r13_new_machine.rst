r13: make signoff on a new machine, with the reset-and-commit tests
===================================================================

``make signoff NUM_CORES=8`` ran from an empty build folder on a machine
that had not built the design before, with the flow of r11 and the bench of
commit 5fb76cd. That bench adds ring resets and core resets that meet a
pending table commit to the ``ring_reset`` and ``core_reset`` runs, and
holds the resets of the ``reset_load`` run for the specified 20 ns. The run
started at 20:40 and gave its verdict at 01:37 (297 minutes, against 150 for
r11). Both detailed routes took most of it: 128 minutes for the first and 95
for the ECO's, where r11 needed about half. Formal jobs of up to 4 threads and
bench runs of 3 threads shared the 15 cores for most of the first 200
minutes, but the ECO's route ran alone and was still slower than r11's.

Sign-off verdict (tool lines)::

    figures: bench_latency_cycles=257 bench_amplitudes_per_cycle=8 synth_cells=26300 die_area_um2=32207
      core_area_um2=30581 cell_area_um2=4788.3 wire_length_um=1.7387e+05 power_mw=54.413 period_ns=0.941
      setup_slack_ns=0.014782 hold_slack_ns=0.012298 timed_endpoints=28870 exceptions=14
      excepted_endpoints=834 max_delays_ns=0.941
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r11's. The ECO again found 42 slew and capacitance
violations and split one net, and the record check matched every figure of
``runs/signoff.csv``. The lock check passed here, in the working tree. The
mutant run with the new bench still leaves survivors 12 and 106 (29 of 30,
19 of 20), and coverage stays at 100% of 255 lines and 116 branches. The
own checks gave the results of r11:

- floorplan and scan structure on the final database, 35 of 35,
- four-state reset on the RTL, the synthesized and the final netlist,
- scan shift through chains of 759 to 760 and 401 flops, 840 shift cycles,
- Vt mix SLVT 29 (0.1%), LVT 1,673 (5.4%), RVT 29,210 (94.5%) of 30,912,
- cells 26,300 synthesized and 26,133 placed,
- port register spread 12.3 ps, least SRAM clock lead at FF 50.8 ps.

Hold at the SRAM inputs (DR3), read from the per-endpoint slack lines of
the sign-off timing run, mode func, least slack over the 1,104 SRAM input
endpoints:

.. list-table::
   :header-rows: 1

   * - pins
     - SS
     - TT
     - FF
   * - write data (1,024)
     - +121.2 ps
     - +58.3 ps
     - +23.3 ps
   * - address (64)
     - +198.1 ps
     - +112.7 ps
     - +62.2 ps
   * - chip enable (8)
     - +249.2 ps
     - +143.6 ps
     - +85.3 ps
   * - write enable (8)
     - +262.6 ps
     - +160.8 ps
     - +96.9 ps

The worst is the write data pin 16 of lane 5, fed from the table write
register. Mode shift gives the same least slack at each corner.

Before this run, ``.ci/run`` from a bare environment (only ``PATH`` set)
failed at the two-instance test and the floorplan stage, because
``FLOW_HOME`` was not set. Both ``.ci/run`` and the Makefile now give it a
default, and ``.ci/run`` then passed all 11 steps in a copy of the tree.

Noted and not changed: the ``core_reset`` run still uses a one-edge pulse
and seeded pulses of 2 to 21 clk cycles, below the 20 ns minimum that the
interface gives for ``rst_n``, to check the reset lags. Its counter checks
pass, but a counter copy torn by such a pulse is outside the specification.
