r30: Liberty views against the sign-off port paths
==================================================

Written by ``scripts/liberty_vs_signoff.py`` from the Liberty views of
``make handoff`` and the sign-off timing of run r30, with the port paths of
``scripts/port_paths.tcl`` (one session per mode and corner). Do not edit by
hand. Times are in ps.

.. list-table:: Liberty arcs against the sign-off port paths (ps)
   :header-rows: 1

   * - ports
     - mode
     - corner
     - arc
     - Liberty, worst of the group
     - sign-off, worst of the group
     - Liberty at that port and edge
     - difference
     - derates
     - clock-port driver
     - data-port driver
     - rest
   * - index inputs
     - func
     - SS
     - setup
     - 64.7 (idx_valid rise)
     - 71.6 (idx_valid rise)
     - 64.7
     - 7.0
     - 28.0
     - -24.0
     - 1.7
     - 1.3
   * - index inputs
     - func
     - SS
     - hold
     - 268.5 (idx_data[14] rise)
     - 317.2 (idx_data[14] rise)
     - 268.5
     - 48.7
     - 24.1
     - 27.9
     - -1.5
     - -1.7
   * - idx_ready
     - func
     - SS
     - clock to output
     - 859.3 (idx_ready rise)
     - 936.2 (idx_ready rise, 10.3 fF)
     - 859.3
     - 76.9
     - 43.6
     - 20.7
     - 0.0
     - 12.6
   * - amplitudes
     - func
     - SS
     - clock to output
     - 670.0 (amp_start fall)
     - 737.4 (amp_start fall, 10.2 fF)
     - 670.0
     - 67.4
     - 34.1
     - 20.7
     - 0.0
     - 12.5
   * - ring inputs
     - func
     - SS
     - setup
     - 116.5 (ring_rst_n rise)
     - 111.3 (ring_rst_n rise)
     - 116.5
     - -5.2
     - 9.1
     - -14.3
     - 1.6
     - -1.6
   * - ring inputs
     - func
     - SS
     - hold
     - 83.1 (ring_in_data[3] fall)
     - 112.2 (ring_in_data[3] fall)
     - 83.1
     - 29.2
     - 11.5
     - 17.1
     - -1.3
     - 1.9
   * - ring outputs
     - func
     - SS
     - clock to output
     - 1076.0 (ring_out_data[3] fall)
     - 1154.8 (ring_out_data[3] fall, 10.2 fF)
     - 1076.0
     - 78.8
     - 54.2
     - 17.1
     - 0.0
     - 7.5
   * - scan_in[0:7]
     - shift
     - SS
     - setup
     - -177.5 (scan_in[5] rise)
     - -170.2 (scan_in[5] rise)
     - -177.5
     - 7.3
     - 27.6
     - -24.0
     - 2.0
     - 1.6
   * - scan_in[0:7]
     - shift
     - SS
     - hold
     - 306.3 (scan_in[4] fall)
     - 355.3 (scan_in[4] fall)
     - 306.3
     - 49.1
     - 24.0
     - 27.9
     - -1.1
     - -1.6
   * - scan_in[8]
     - shift
     - SS
     - setup
     - 7.7 (scan_in[8] rise)
     - 5.9 (scan_in[8] rise)
     - 7.7
     - -1.8
     - 12.5
     - -14.3
     - 1.6
     - -1.6
   * - scan_in[8]
     - shift
     - SS
     - hold
     - 43.4 (scan_in[8] fall)
     - 74.6 (scan_in[8] fall)
     - 43.4
     - 31.2
     - 13.3
     - 17.1
     - -1.1
     - 2.0
   * - scan_out[0:7]
     - shift
     - SS
     - clock to output
     - 677.7 (scan_out[0] fall)
     - 743.5 (scan_out[0] fall, 10.2 fF)
     - 677.7
     - 65.7
     - 34.1
     - 27.9
     - 0.0
     - 3.8
   * - scan_out[8]
     - shift
     - SS
     - clock to output
     - 389.9 (scan_out[8] fall)
     - 434.9 (scan_out[8] fall, 10.2 fF)
     - 389.9
     - 45.0
     - 20.0
     - 14.9
     - 0.0
     - 10.1
   * - scan_in[0:7]
     - func
     - SS
     - setup
     - -177.5 (scan_in[5] rise)
     - -170.2 (scan_in[5] rise)
     - -177.5
     - 7.3
     - 27.6
     - -24.0
     - 2.0
     - 1.6
   * - scan_in[0:7]
     - func
     - SS
     - hold
     - 306.3 (scan_in[4] fall)
     - 355.3 (scan_in[4] fall)
     - 306.3
     - 49.1
     - 24.0
     - 27.9
     - -1.1
     - -1.6
   * - scan_in[8]
     - func
     - SS
     - setup
     - 7.7 (scan_in[8] rise)
     - 5.9 (scan_in[8] rise)
     - 7.7
     - -1.8
     - 12.5
     - -14.3
     - 1.6
     - -1.6
   * - scan_in[8]
     - func
     - SS
     - hold
     - 43.4 (scan_in[8] fall)
     - 74.6 (scan_in[8] fall)
     - 43.4
     - 31.2
     - 13.3
     - 17.1
     - -1.1
     - 2.0
   * - scan_out[0:7]
     - func
     - SS
     - clock to output
     - 677.7 (scan_out[0] fall)
     - 743.5 (scan_out[0] fall, 10.2 fF)
     - 677.7
     - 65.7
     - 34.1
     - 27.9
     - 0.0
     - 3.8
   * - scan_out[8]
     - func
     - SS
     - clock to output
     - 389.9 (scan_out[8] fall)
     - 434.9 (scan_out[8] fall, 10.2 fF)
     - 389.9
     - 45.0
     - 20.0
     - 14.9
     - 0.0
     - 10.1
   * - index inputs
     - func
     - FF
     - setup
     - 0.0 (idx_valid rise)
     - 9.4 (idx_valid rise)
     - 0.0
     - 9.4
     - 15.9
     - -13.5
     - 0.8
     - 6.2
   * - index inputs
     - func
     - FF
     - hold
     - 179.9 (idx_data[5] fall)
     - 202.2 (idx_data[14] fall)
     - 179.9
     - 22.3
     - 14.0
     - 15.6
     - -0.8
     - -6.5
   * - idx_ready
     - func
     - FF
     - clock to output
     - 475.4 (idx_ready rise)
     - 511.9 (idx_ready rise, 10.3 fF)
     - 475.4
     - 36.5
     - 23.9
     - 9.1
     - 0.0
     - 3.5
   * - amplitudes
     - func
     - FF
     - clock to output
     - 364.0 (amp_start fall)
     - 394.9 (amp_start rise, 10.2 fF)
     - 364.0
     - 30.9
     - 18.4
     - 9.1
     - 0.0
     - 3.5
   * - ring inputs
     - func
     - FF
     - setup
     - 46.6 (ring_rst_n rise)
     - 45.9 (ring_rst_n rise)
     - 46.6
     - -0.7
     - 4.9
     - -7.8
     - 0.8
     - 1.3
   * - ring inputs
     - func
     - FF
     - hold
     - 57.5 (ring_in_data[3] fall)
     - 70.7 (ring_in_data[3] fall)
     - 57.5
     - 13.2
     - 6.2
     - 9.2
     - -0.7
     - -1.5
   * - ring outputs
     - func
     - FF
     - clock to output
     - 522.7 (ring_out_data[3] fall)
     - 559.3 (ring_out_data[3] fall, 10.2 fF)
     - 522.7
     - 36.6
     - 26.2
     - 9.2
     - 0.0
     - 1.2
   * - scan_in[0:7]
     - shift
     - FF
     - setup
     - -118.9 (scan_in[7] fall)
     - -110.9 (scan_in[7] fall)
     - -118.9
     - 8.0
     - 14.7
     - -13.5
     - 0.8
     - 6.0
   * - scan_in[0:7]
     - shift
     - FF
     - hold
     - 188.1 (scan_in[2] fall)
     - 209.9 (scan_in[2] fall)
     - 188.1
     - 21.8
     - 13.4
     - 15.6
     - -0.8
     - -6.5
   * - scan_in[8]
     - shift
     - FF
     - setup
     - -0.5 (scan_in[8] fall)
     - 1.4 (scan_in[8] fall)
     - -0.5
     - 1.8
     - 7.4
     - -7.8
     - 0.8
     - 1.5
   * - scan_in[8]
     - shift
     - FF
     - hold
     - 26.3 (scan_in[8] fall)
     - 41.0 (scan_in[8] fall)
     - 26.3
     - 14.7
     - 7.6
     - 9.2
     - -0.6
     - -1.5
   * - scan_out[0:7]
     - shift
     - FF
     - clock to output
     - 394.9 (scan_out[0] fall)
     - 426.2 (scan_out[0] fall, 10.2 fF)
     - 394.9
     - 31.3
     - 19.6
     - 15.6
     - 0.0
     - -3.8
   * - scan_out[8]
     - shift
     - FF
     - clock to output
     - 220.8 (scan_out[8] fall)
     - 242.5 (scan_out[8] fall, 10.2 fF)
     - 220.8
     - 21.7
     - 11.2
     - 7.0
     - 0.0
     - 3.5
   * - scan_in[0:7]
     - func
     - FF
     - setup
     - -118.9 (scan_in[7] fall)
     - -110.9 (scan_in[7] fall)
     - -118.9
     - 8.0
     - 14.7
     - -13.5
     - 0.8
     - 6.0
   * - scan_in[0:7]
     - func
     - FF
     - hold
     - 188.1 (scan_in[2] fall)
     - 209.9 (scan_in[2] fall)
     - 188.1
     - 21.8
     - 13.4
     - 15.6
     - -0.8
     - -6.5
   * - scan_in[8]
     - func
     - FF
     - setup
     - -0.5 (scan_in[8] fall)
     - 1.4 (scan_in[8] fall)
     - -0.5
     - 1.8
     - 7.4
     - -7.8
     - 0.8
     - 1.5
   * - scan_in[8]
     - func
     - FF
     - hold
     - 26.3 (scan_in[8] fall)
     - 41.0 (scan_in[8] fall)
     - 26.3
     - 14.7
     - 7.6
     - 9.2
     - -0.6
     - -1.5
   * - scan_out[0:7]
     - func
     - FF
     - clock to output
     - 394.9 (scan_out[0] fall)
     - 426.2 (scan_out[0] fall, 10.2 fF)
     - 394.9
     - 31.3
     - 19.6
     - 15.6
     - 0.0
     - -3.8
   * - scan_out[8]
     - func
     - FF
     - clock to output
     - 220.8 (scan_out[8] fall)
     - 242.5 (scan_out[8] fall, 10.2 fF)
     - 220.8
     - 21.7
     - 11.2
     - 7.0
     - 0.0
     - 3.5

.. list-table:: The same sign-off paths against the port budgets (ps)
   :header-rows: 1

   * - ports
     - mode
     - corner
     - arc
     - from the budget and slack
     - from the path
     - reference pin latency
     - mean register arrival
     - uncertainty
     - CRPR
     - slack
   * - index inputs
     - func
     - SS
     - setup
     - 535.4
     - 71.6
     - 435.8
     - 406.9
     - -28.0
     - 0.0
     - 29.6
   * - index inputs
     - func
     - SS
     - hold
     - -52.7
     - 317.2
     - 377.9
     - 406.9
     - 8.0
     - 0.0
     - 52.7
   * - idx_ready
     - func
     - SS
     - clock to output
     - 528.3
     - 936.2
     - 435.8
     - 406.9
     - -28.0
     - 0.0
     - 36.7
   * - amplitudes
     - func
     - SS
     - clock to output
     - 329.6
     - 737.4
     - 435.8
     - 406.9
     - -28.0
     - 0.0
     - 188.4
   * - ring inputs
     - func
     - SS
     - setup
     - 324.9
     - 111.3
     - 185.6
     - 171.5
     - -28.0
     - 0.0
     - 2175.1
   * - ring inputs
     - func
     - SS
     - hold
     - -37.1
     - 112.2
     - 157.3
     - 171.5
     - 8.0
     - 0.0
     - 37.1
   * - ring outputs
     - func
     - SS
     - clock to output
     - 997.2
     - 1154.8
     - 185.6
     - 171.5
     - -28.0
     - 0.0
     - 1502.8
   * - scan_in[0:7]
     - shift
     - SS
     - setup
     - 293.6
     - -170.2
     - 435.8
     - 406.9
     - -28.0
     - 0.0
     - 5706.4
   * - scan_in[0:7]
     - shift
     - SS
     - hold
     - -14.5
     - 355.3
     - 377.9
     - 406.9
     - 8.0
     - 0.0
     - 14.5
   * - scan_in[8]
     - shift
     - SS
     - setup
     - 219.5
     - 5.9
     - 185.6
     - 171.5
     - -28.0
     - 0.0
     - 5780.5
   * - scan_in[8]
     - shift
     - SS
     - hold
     - -74.7
     - 74.6
     - 157.3
     - 171.5
     - 8.0
     - 0.0
     - 74.7
   * - scan_out[0:7]
     - shift
     - SS
     - clock to output
     - 335.6
     - 743.5
     - 435.8
     - 406.9
     - -28.0
     - 0.0
     - 5664.4
   * - scan_out[8]
     - shift
     - SS
     - clock to output
     - 277.3
     - 434.9
     - 185.6
     - 171.5
     - -28.0
     - 0.0
     - 5722.7
   * - scan_in[0:7]
     - func
     - SS
     - setup
     - 293.6
     - -170.2
     - 435.8
     - 406.9
     - -28.0
     - 0.0
     - 271.0
   * - scan_in[0:7]
     - func
     - SS
     - hold
     - -14.5
     - 355.3
     - 377.9
     - 406.9
     - 8.0
     - 0.0
     - 14.5
   * - scan_in[8]
     - func
     - SS
     - setup
     - 219.5
     - 5.9
     - 185.6
     - 171.5
     - -28.0
     - 0.0
     - 2780.5
   * - scan_in[8]
     - func
     - SS
     - hold
     - -74.7
     - 74.6
     - 157.3
     - 171.5
     - 8.0
     - 0.0
     - 74.7
   * - scan_out[0:7]
     - func
     - SS
     - clock to output
     - 335.6
     - 743.5
     - 435.8
     - 406.9
     - -28.0
     - 0.0
     - 229.0
   * - scan_out[8]
     - func
     - SS
     - clock to output
     - 277.3
     - 434.9
     - 185.6
     - 171.5
     - -28.0
     - 0.0
     - 2722.7
   * - index inputs
     - func
     - FF
     - setup
     - 293.9
     - 9.4
     - 256.5
     - 239.7
     - -28.0
     - 0.0
     - 271.1
   * - index inputs
     - func
     - FF
     - hold
     - -12.8
     - 202.2
     - 222.9
     - 239.7
     - 8.0
     - 0.0
     - 12.8
   * - idx_ready
     - func
     - FF
     - clock to output
     - 283.4
     - 511.9
     - 256.5
     - 239.7
     - -28.0
     - 0.0
     - 281.6
   * - amplitudes
     - func
     - FF
     - clock to output
     - 166.4
     - 394.9
     - 256.5
     - 239.7
     - -28.0
     - 0.0
     - 351.6
   * - ring inputs
     - func
     - FF
     - setup
     - 177.8
     - 45.9
     - 103.9
     - 97.9
     - -28.0
     - 0.0
     - 2322.2
   * - ring inputs
     - func
     - FF
     - hold
     - -13.1
     - 70.7
     - 91.8
     - 97.9
     - 8.0
     - 0.0
     - 13.1
   * - ring outputs
     - func
     - FF
     - clock to output
     - 483.4
     - 559.3
     - 103.9
     - 97.9
     - -28.0
     - 0.0
     - 2016.6
   * - scan_in[0:7]
     - shift
     - FF
     - setup
     - 173.6
     - -110.9
     - 256.5
     - 239.7
     - -28.0
     - 0.0
     - 5826.4
   * - scan_in[0:7]
     - shift
     - FF
     - hold
     - -5.1
     - 209.9
     - 222.9
     - 239.7
     - 8.0
     - 0.0
     - 5.1
   * - scan_in[8]
     - shift
     - FF
     - setup
     - 133.3
     - 1.4
     - 103.9
     - 97.9
     - -28.0
     - 0.0
     - 5866.7
   * - scan_in[8]
     - shift
     - FF
     - hold
     - -42.8
     - 41.0
     - 91.8
     - 97.9
     - 8.0
     - 0.0
     - 42.8
   * - scan_out[0:7]
     - shift
     - FF
     - clock to output
     - 197.7
     - 426.2
     - 256.5
     - 239.7
     - -28.0
     - 0.0
     - 5802.3
   * - scan_out[8]
     - shift
     - FF
     - clock to output
     - 166.6
     - 242.5
     - 103.9
     - 97.9
     - -28.0
     - 0.0
     - 5833.4
   * - scan_in[0:7]
     - func
     - FF
     - setup
     - 173.6
     - -110.9
     - 256.5
     - 239.7
     - -28.0
     - 0.0
     - 391.0
   * - scan_in[0:7]
     - func
     - FF
     - hold
     - -5.1
     - 209.9
     - 222.9
     - 239.7
     - 8.0
     - 0.0
     - 5.1
   * - scan_in[8]
     - func
     - FF
     - setup
     - 133.3
     - 1.4
     - 103.9
     - 97.9
     - -28.0
     - 0.0
     - 2866.7
   * - scan_in[8]
     - func
     - FF
     - hold
     - -42.8
     - 41.0
     - 91.8
     - 97.9
     - 8.0
     - 0.0
     - 42.8
   * - scan_out[0:7]
     - func
     - FF
     - clock to output
     - 197.7
     - 426.2
     - 256.5
     - 239.7
     - -28.0
     - 0.0
     - 366.9
   * - scan_out[8]
     - func
     - FF
     - clock to output
     - 166.6
     - 242.5
     - 103.9
     - 97.9
     - -28.0
     - 0.0
     - 2833.4

.. list-table:: Early output paths below the single clock-to-output arc (ps)
   :header-rows: 1

   * - ports
     - mode
     - corner
     - port and edge
     - Liberty arc (late)
     - sign-off early path
     - below the arc
     - derates
     - clock-port driver
     - below the arc without both
   * - idx_ready
     - func
     - SS
     - idx_ready rise
     - 859.3
     - 688.5
     - 170.7
     - -35.3
     - 17.8
     - 153.2
   * - amplitudes
     - func
     - SS
     - amp_start fall
     - 670.0
     - 649.7
     - 20.4
     - -33.3
     - 17.8
     - 4.9
   * - ring outputs
     - func
     - SS
     - ring_out_data[27] fall
     - 1053.5
     - 387.2
     - 666.3
     - -19.6
     - 14.3
     - 661.0
   * - scan_out[0:7]
     - shift
     - SS
     - scan_out[0] fall
     - 677.7
     - 646.4
     - 31.4
     - -32.8
     - 24.0
     - 22.6
   * - scan_out[8]
     - shift
     - SS
     - scan_out[8] fall
     - 389.9
     - 382.3
     - 7.6
     - -19.5
     - 12.5
     - 0.6
   * - scan_out[0:7]
     - func
     - SS
     - scan_out[0] fall
     - 677.7
     - 646.4
     - 31.4
     - -32.8
     - 24.0
     - 22.6
   * - scan_out[8]
     - func
     - SS
     - scan_out[8] fall
     - 389.9
     - 382.3
     - 7.6
     - -19.5
     - 12.5
     - 0.6
   * - idx_ready
     - func
     - FF
     - idx_ready fall
     - 467.5
     - 374.0
     - 93.5
     - -19.3
     - 7.8
     - 82.1
   * - amplitudes
     - func
     - FF
     - amp_start rise
     - 364.0
     - 349.0
     - 15.0
     - -18.0
     - 7.8
     - 4.8
   * - ring outputs
     - func
     - FF
     - ring_out_data[27] rise
     - 515.2
     - 196.2
     - 319.0
     - -9.9
     - 7.8
     - 316.8
   * - scan_out[0:7]
     - shift
     - FF
     - scan_out[0] fall
     - 394.9
     - 371.9
     - 22.9
     - -18.9
     - 13.5
     - 17.6
   * - scan_out[8]
     - shift
     - FF
     - scan_out[8] fall
     - 220.8
     - 214.1
     - 6.7
     - -11.0
     - 6.0
     - 1.7
   * - scan_out[0:7]
     - func
     - FF
     - scan_out[0] fall
     - 394.9
     - 371.9
     - 22.9
     - -18.9
     - 13.5
     - 17.6
   * - scan_out[8]
     - func
     - FF
     - scan_out[8] fall
     - 220.8
     - 214.1
     - 6.7
     - -11.0
     - 6.0
     - 1.7
