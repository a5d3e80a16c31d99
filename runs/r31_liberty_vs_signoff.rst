r31: Liberty views against the sign-off port paths
==================================================

Written by ``scripts/liberty_vs_signoff.py`` from the Liberty views of
``make GRADE=g1125 handoff`` and the sign-off timing of run r31, with the port
paths of ``scripts/port_paths.tcl`` (one session per mode and corner). Do not
edit by hand. Times are in ps.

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
     - 34.8 (idx_valid rise)
     - 40.9 (idx_valid rise)
     - 34.8
     - 6.1
     - 26.3
     - -21.7
     - 1.7
     - -0.1
   * - index inputs
     - func
     - SS
     - hold
     - 241.5 (idx_data[22] rise)
     - 290.2 (idx_data[22] rise)
     - 241.5
     - 48.8
     - 25.0
     - 25.4
     - -1.5
     - -0.2
   * - idx_ready
     - func
     - SS
     - clock to output
     - 784.1 (idx_ready rise)
     - 855.9 (idx_ready rise, 10.3 fF)
     - 784.1
     - 71.8
     - 39.8
     - 19.6
     - 0.0
     - 12.4
   * - amplitudes
     - func
     - SS
     - clock to output
     - 674.9 (amp_start fall)
     - 741.2 (amp_start fall, 10.2 fF)
     - 674.9
     - 66.3
     - 34.4
     - 19.6
     - 0.0
     - 12.4
   * - ring inputs
     - func
     - SS
     - setup
     - 143.5 (ring_rst_n fall)
     - 141.9 (ring_rst_n fall)
     - 143.5
     - -1.6
     - 11.2
     - -13.1
     - 1.8
     - -1.4
   * - ring inputs
     - func
     - SS
     - hold
     - 79.9 (ring_in_data[3] fall)
     - 108.0 (ring_in_data[3] fall)
     - 79.9
     - 28.1
     - 11.7
     - 15.8
     - -1.3
     - 1.9
   * - ring outputs
     - func
     - SS
     - clock to output
     - 955.9 (ring_out_data[6] rise)
     - 1027.5 (ring_out_data[6] rise, 10.3 fF)
     - 955.9
     - 71.5
     - 48.2
     - 15.8
     - 0.0
     - 7.5
   * - scan_in[0:7]
     - shift
     - SS
     - setup
     - -145.3 (scan_in[4] rise)
     - -138.4 (scan_in[4] rise)
     - -145.3
     - 6.9
     - 26.6
     - -21.7
     - 1.8
     - 0.2
   * - scan_in[0:7]
     - shift
     - SS
     - hold
     - 285.0 (scan_in[7] fall)
     - 332.3 (scan_in[7] fall)
     - 285.0
     - 47.3
     - 23.2
     - 25.4
     - -1.2
     - -0.0
   * - scan_in[8]
     - shift
     - SS
     - setup
     - -29.8 (scan_in[8] rise)
     - -32.3 (scan_in[8] rise)
     - -29.8
     - -2.4
     - 11.0
     - -13.1
     - 1.5
     - -1.9
   * - scan_in[8]
     - shift
     - SS
     - hold
     - 80.5 (scan_in[8] fall)
     - 109.0 (scan_in[8] fall)
     - 80.5
     - 28.5
     - 11.7
     - 15.8
     - -1.0
     - 2.1
   * - scan_out[0:7]
     - shift
     - SS
     - clock to output
     - 661.3 (scan_out[0] fall)
     - 725.3 (scan_out[0] fall, 10.2 fF)
     - 661.3
     - 64.0
     - 33.3
     - 25.4
     - 0.0
     - 5.3
   * - scan_out[8]
     - shift
     - SS
     - clock to output
     - 409.5 (scan_out[8] fall)
     - 453.8 (scan_out[8] fall, 10.2 fF)
     - 409.5
     - 44.2
     - 20.9
     - 15.8
     - 0.0
     - 7.6
   * - scan_in[0:7]
     - func
     - SS
     - setup
     - -145.3 (scan_in[4] rise)
     - -138.4 (scan_in[4] rise)
     - -145.3
     - 6.8
     - 26.6
     - -21.7
     - 1.8
     - 0.2
   * - scan_in[0:7]
     - func
     - SS
     - hold
     - 285.0 (scan_in[7] fall)
     - 332.3 (scan_in[7] fall)
     - 285.0
     - 47.3
     - 23.2
     - 25.4
     - -1.2
     - -0.0
   * - scan_in[8]
     - func
     - SS
     - setup
     - -29.8 (scan_in[8] rise)
     - -32.2 (scan_in[8] rise)
     - -29.8
     - -2.4
     - 11.0
     - -13.1
     - 1.5
     - -1.9
   * - scan_in[8]
     - func
     - SS
     - hold
     - 80.5 (scan_in[8] fall)
     - 109.0 (scan_in[8] fall)
     - 80.5
     - 28.5
     - 11.7
     - 15.8
     - -1.0
     - 2.1
   * - scan_out[0:7]
     - func
     - SS
     - clock to output
     - 661.3 (scan_out[0] fall)
     - 725.3 (scan_out[0] fall, 10.2 fF)
     - 661.3
     - 64.0
     - 33.3
     - 25.4
     - 0.0
     - 5.3
   * - scan_out[8]
     - func
     - SS
     - clock to output
     - 409.5 (scan_out[8] fall)
     - 453.8 (scan_out[8] fall, 10.2 fF)
     - 409.5
     - 44.2
     - 20.9
     - 15.8
     - 0.0
     - 7.6
   * - index inputs
     - func
     - FF
     - setup
     - -5.7 (idx_valid fall)
     - 3.0 (idx_valid fall)
     - -5.7
     - 8.7
     - 15.4
     - -12.1
     - 0.8
     - 4.5
   * - index inputs
     - func
     - FF
     - hold
     - 166.3 (idx_data[4] fall)
     - 189.3 (idx_data[4] fall)
     - 166.3
     - 23.0
     - 14.6
     - 14.0
     - -0.7
     - -4.9
   * - idx_ready
     - func
     - FF
     - clock to output
     - 448.8 (idx_ready rise)
     - 483.9 (idx_ready rise, 10.3 fF)
     - 448.8
     - 35.1
     - 22.6
     - 8.6
     - 0.0
     - 3.9
   * - amplitudes
     - func
     - FF
     - clock to output
     - 362.8 (amp_start rise)
     - 393.6 (amp_start rise, 10.2 fF)
     - 362.8
     - 30.8
     - 18.3
     - 8.6
     - 0.0
     - 3.9
   * - ring inputs
     - func
     - FF
     - setup
     - 59.7 (ring_rst_n rise)
     - 60.1 (ring_rst_n rise)
     - 59.7
     - 0.4
     - 5.5
     - -7.1
     - 0.9
     - 1.1
   * - ring inputs
     - func
     - FF
     - hold
     - 54.9 (ring_in_data[3] fall)
     - 69.1 (ring_in_valid fall)
     - 54.8
     - 14.3
     - 7.4
     - 6.8
     - -0.6
     - 0.8
   * - ring outputs
     - func
     - FF
     - clock to output
     - 471.8 (ring_out_data[6] rise)
     - 505.5 (ring_out_data[6] rise, 10.3 fF)
     - 471.8
     - 33.7
     - 23.7
     - 8.5
     - 0.0
     - 1.5
   * - scan_in[0:7]
     - shift
     - FF
     - setup
     - -108.7 (scan_in[4] fall)
     - -100.1 (scan_in[4] fall)
     - -108.7
     - 8.6
     - 15.1
     - -12.1
     - 0.9
     - 4.6
   * - scan_in[0:7]
     - shift
     - FF
     - hold
     - 166.2 (scan_in[0] fall)
     - 189.5 (scan_in[0] fall)
     - 166.2
     - 23.3
     - 14.8
     - 14.0
     - -0.6
     - -4.9
   * - scan_in[8]
     - shift
     - FF
     - setup
     - -21.6 (scan_in[8] fall)
     - -20.4 (scan_in[8] fall)
     - -21.6
     - 1.2
     - 6.5
     - -7.1
     - 0.8
     - 1.1
   * - scan_in[8]
     - shift
     - FF
     - hold
     - 46.8 (scan_in[8] fall)
     - 60.4 (scan_in[8] fall)
     - 46.8
     - 13.6
     - 6.7
     - 8.5
     - -0.6
     - -1.1
   * - scan_out[0:7]
     - shift
     - FF
     - clock to output
     - 383.0 (scan_out[0] fall)
     - 413.8 (scan_out[0] fall, 10.2 fF)
     - 383.0
     - 30.8
     - 19.0
     - 14.0
     - 0.0
     - -2.2
   * - scan_out[8]
     - shift
     - FF
     - clock to output
     - 233.1 (scan_out[8] fall)
     - 254.9 (scan_out[8] fall, 10.2 fF)
     - 233.1
     - 21.8
     - 11.7
     - 8.5
     - 0.0
     - 1.6
   * - scan_in[0:7]
     - func
     - FF
     - setup
     - -108.7 (scan_in[4] fall)
     - -100.1 (scan_in[4] fall)
     - -108.7
     - 8.6
     - 15.1
     - -12.1
     - 0.9
     - 4.6
   * - scan_in[0:7]
     - func
     - FF
     - hold
     - 166.2 (scan_in[0] fall)
     - 189.5 (scan_in[0] fall)
     - 166.2
     - 23.3
     - 14.8
     - 14.0
     - -0.6
     - -4.9
   * - scan_in[8]
     - func
     - FF
     - setup
     - -21.6 (scan_in[8] fall)
     - -20.4 (scan_in[8] fall)
     - -21.6
     - 1.2
     - 6.5
     - -7.1
     - 0.8
     - 1.1
   * - scan_in[8]
     - func
     - FF
     - hold
     - 46.8 (scan_in[8] fall)
     - 60.4 (scan_in[8] fall)
     - 46.8
     - 13.6
     - 6.7
     - 8.5
     - -0.6
     - -1.1
   * - scan_out[0:7]
     - func
     - FF
     - clock to output
     - 383.0 (scan_out[0] fall)
     - 413.8 (scan_out[0] fall, 10.2 fF)
     - 383.0
     - 30.8
     - 19.0
     - 14.0
     - 0.0
     - -2.2
   * - scan_out[8]
     - func
     - FF
     - clock to output
     - 233.1 (scan_out[8] fall)
     - 254.9 (scan_out[8] fall, 10.2 fF)
     - 233.1
     - 21.8
     - 11.7
     - 8.5
     - 0.0
     - 1.6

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
     - 481.9
     - 40.9
     - 413.0
     - 385.3
     - -28.0
     - 0.0
     - 30.1
   * - index inputs
     - func
     - SS
     - hold
     - -59.4
     - 290.2
     - 357.6
     - 385.3
     - 8.0
     - 0.0
     - 59.4
   * - idx_ready
     - func
     - SS
     - clock to output
     - 470.9
     - 855.9
     - 413.0
     - 385.3
     - -28.0
     - 0.0
     - 41.1
   * - amplitudes
     - func
     - SS
     - clock to output
     - 356.2
     - 741.2
     - 413.0
     - 385.3
     - -28.0
     - 0.0
     - 108.8
   * - ring inputs
     - func
     - SS
     - setup
     - 354.2
     - 141.9
     - 184.3
     - 170.1
     - -28.0
     - 0.0
     - 2145.8
   * - ring inputs
     - func
     - SS
     - hold
     - -39.8
     - 108.0
     - 155.8
     - 170.1
     - 8.0
     - 0.0
     - 39.8
   * - ring outputs
     - func
     - SS
     - clock to output
     - 871.1
     - 1027.5
     - 184.3
     - 170.1
     - -28.0
     - 0.0
     - 1628.9
   * - scan_in[0:7]
     - shift
     - SS
     - setup
     - 302.6
     - -138.4
     - 413.0
     - 385.3
     - -28.0
     - 0.0
     - 5697.4
   * - scan_in[0:7]
     - shift
     - SS
     - hold
     - -17.4
     - 332.3
     - 357.6
     - 385.3
     - 8.0
     - 0.0
     - 17.4
   * - scan_in[8]
     - shift
     - SS
     - setup
     - 180.1
     - -32.3
     - 184.3
     - 170.1
     - -28.0
     - 0.0
     - 5819.9
   * - scan_in[8]
     - shift
     - SS
     - hold
     - -38.8
     - 109.0
     - 155.8
     - 170.1
     - 8.0
     - 0.0
     - 38.8
   * - scan_out[0:7]
     - shift
     - SS
     - clock to output
     - 340.3
     - 725.3
     - 413.0
     - 385.3
     - -28.0
     - 0.0
     - 5659.7
   * - scan_out[8]
     - shift
     - SS
     - clock to output
     - 297.5
     - 453.8
     - 184.3
     - 170.1
     - -28.0
     - 0.0
     - 5702.5
   * - scan_in[0:7]
     - func
     - SS
     - setup
     - 302.6
     - -138.4
     - 413.0
     - 385.3
     - -28.0
     - 0.0
     - 230.2
   * - scan_in[0:7]
     - func
     - SS
     - hold
     - -17.4
     - 332.3
     - 357.6
     - 385.3
     - 8.0
     - 0.0
     - 17.4
   * - scan_in[8]
     - func
     - SS
     - setup
     - 180.1
     - -32.2
     - 184.3
     - 170.1
     - -28.0
     - 0.0
     - 2819.9
   * - scan_in[8]
     - func
     - SS
     - hold
     - -38.8
     - 109.0
     - 155.8
     - 170.1
     - 8.0
     - 0.0
     - 38.8
   * - scan_out[0:7]
     - func
     - SS
     - clock to output
     - 340.3
     - 725.3
     - 413.0
     - 385.3
     - -28.0
     - 0.0
     - 192.5
   * - scan_out[8]
     - func
     - SS
     - clock to output
     - 297.5
     - 453.8
     - 184.3
     - 170.1
     - -28.0
     - 0.0
     - 2702.5
   * - index inputs
     - func
     - FF
     - setup
     - 272.8
     - 3.0
     - 241.8
     - 226.4
     - -28.0
     - 0.0
     - 239.2
   * - index inputs
     - func
     - FF
     - hold
     - -13.6
     - 189.3
     - 210.9
     - 226.4
     - 8.0
     - 0.0
     - 13.6
   * - idx_ready
     - func
     - FF
     - clock to output
     - 270.1
     - 483.9
     - 241.8
     - 226.4
     - -28.0
     - 0.0
     - 241.9
   * - amplitudes
     - func
     - FF
     - clock to output
     - 179.8
     - 393.6
     - 241.8
     - 226.4
     - -28.0
     - 0.0
     - 285.2
   * - ring inputs
     - func
     - FF
     - setup
     - 191.0
     - 60.1
     - 103.0
     - 97.0
     - -28.0
     - 0.0
     - 2309.0
   * - ring inputs
     - func
     - FF
     - hold
     - -13.9
     - 69.1
     - 91.0
     - 97.0
     - 8.0
     - 0.0
     - 13.9
   * - ring outputs
     - func
     - FF
     - clock to output
     - 430.6
     - 505.5
     - 103.0
     - 97.0
     - -28.0
     - 0.0
     - 2069.4
   * - scan_in[0:7]
     - shift
     - FF
     - setup
     - 169.7
     - -100.1
     - 241.8
     - 226.4
     - -28.0
     - 0.0
     - 5830.3
   * - scan_in[0:7]
     - shift
     - FF
     - hold
     - -13.4
     - 189.5
     - 210.9
     - 226.4
     - 8.0
     - 0.0
     - 13.4
   * - scan_in[8]
     - shift
     - FF
     - setup
     - 110.6
     - -20.4
     - 103.0
     - 97.0
     - -28.0
     - 0.0
     - 5889.4
   * - scan_in[8]
     - shift
     - FF
     - hold
     - -22.6
     - 60.4
     - 91.0
     - 97.0
     - 8.0
     - 0.0
     - 22.6
   * - scan_out[0:7]
     - shift
     - FF
     - clock to output
     - 200.0
     - 413.8
     - 241.8
     - 226.4
     - -28.0
     - 0.0
     - 5800.0
   * - scan_out[8]
     - shift
     - FF
     - clock to output
     - 179.9
     - 254.9
     - 103.0
     - 97.0
     - -28.0
     - 0.0
     - 5820.1
   * - scan_in[0:7]
     - func
     - FF
     - setup
     - 169.7
     - -100.1
     - 241.8
     - 226.4
     - -28.0
     - 0.0
     - 363.1
   * - scan_in[0:7]
     - func
     - FF
     - hold
     - -13.4
     - 189.5
     - 210.9
     - 226.4
     - 8.0
     - 0.0
     - 13.4
   * - scan_in[8]
     - func
     - FF
     - setup
     - 110.6
     - -20.4
     - 103.0
     - 97.0
     - -28.0
     - 0.0
     - 2889.4
   * - scan_in[8]
     - func
     - FF
     - hold
     - -22.6
     - 60.4
     - 91.0
     - 97.0
     - 8.0
     - 0.0
     - 22.6
   * - scan_out[0:7]
     - func
     - FF
     - clock to output
     - 200.0
     - 413.8
     - 241.8
     - 226.4
     - -28.0
     - 0.0
     - 332.8
   * - scan_out[8]
     - func
     - FF
     - clock to output
     - 179.9
     - 254.9
     - 103.0
     - 97.0
     - -28.0
     - 0.0
     - 2820.1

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
     - 784.1
     - 621.2
     - 162.8
     - -31.8
     - 16.8
     - 147.8
   * - amplitudes
     - func
     - SS
     - amp_start fall
     - 674.9
     - 654.0
     - 20.9
     - -33.5
     - 16.8
     - 4.2
   * - ring outputs
     - func
     - SS
     - ring_out_data[13] fall
     - 911.7
     - 380.3
     - 531.4
     - -19.3
     - 13.1
     - 525.2
   * - scan_out[0:7]
     - shift
     - SS
     - scan_out[0] fall
     - 661.3
     - 630.2
     - 31.1
     - -32.0
     - 21.7
     - 20.8
   * - scan_out[8]
     - shift
     - SS
     - scan_out[8] fall
     - 409.5
     - 393.0
     - 16.6
     - -20.0
     - 13.1
     - 9.7
   * - scan_out[0:7]
     - func
     - SS
     - scan_out[0] fall
     - 661.3
     - 630.2
     - 31.1
     - -32.0
     - 21.7
     - 20.8
   * - scan_out[8]
     - func
     - SS
     - scan_out[8] fall
     - 409.5
     - 393.0
     - 16.6
     - -20.0
     - 13.1
     - 9.7
   * - idx_ready
     - func
     - FF
     - idx_ready rise
     - 448.8
     - 352.7
     - 96.1
     - -18.2
     - 7.4
     - 85.3
   * - amplitudes
     - func
     - FF
     - amp_start fall
     - 362.4
     - 347.7
     - 14.7
     - -17.9
     - 7.4
     - 4.2
   * - ring outputs
     - func
     - FF
     - ring_out_data[14] fall
     - 465.5
     - 214.8
     - 250.7
     - -10.9
     - 7.1
     - 246.9
   * - scan_out[0:7]
     - shift
     - FF
     - scan_out[0] fall
     - 383.0
     - 361.3
     - 21.7
     - -18.4
     - 12.1
     - 15.4
   * - scan_out[8]
     - shift
     - FF
     - scan_out[8] fall
     - 233.1
     - 222.4
     - 10.7
     - -11.3
     - 7.1
     - 6.5
   * - scan_out[0:7]
     - func
     - FF
     - scan_out[0] fall
     - 383.0
     - 361.3
     - 21.7
     - -18.4
     - 12.1
     - 15.4
   * - scan_out[8]
     - func
     - FF
     - scan_out[8] fall
     - 233.1
     - 222.4
     - 10.7
     - -11.3
     - 7.1
     - 6.5
