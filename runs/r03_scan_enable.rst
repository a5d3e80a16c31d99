r03: placement runs with the scan enable
========================================

Two placement runs failed on the scan enable before the flow settled.

First run. With the functional SDC as read (``scan_en`` held at 0 by case
analysis), repair left the scan enable unbuffered, and the report showed the SE
pins at 33 to 40 ns of slew::

    lane[5].u_lane/a_partial[3]$_DFF_P_/SE  320.00 40369.35 -40049.35 (VIOLATED)

The flow stages now lift the case analysis on ``scan_en``, so that it gets a
buffer tree and the shift paths are timed for hold repair later. Sign-off still
applies the case analysis of each mode.

Second run. With ``scan_en`` free, its ``ring_clk`` input delay made it a start
point of the ring-to-core crossing bound::

    Startpoint: scan_en (input port clocked by ring_clk)
    Endpoint: lane[7].u_lane/a_partial[4]$_DFF_P_
    -1335.5   slack (VIOLATED)

and repair worked on 6,432 such endpoints. ``scan_en`` is now timed against
``clk`` alone in both SDCs.

The floorplan check's first CI trial then failed on its own fault once
``scan_en`` was buffered::

    FAIL scan/replaced: 6479 scan flops, 6479 problems {lane\[0\].u_lane/a_budget\[1\]$_DFF_P_/SE} ...

It now traces SE through buffers to the port.
