Lane supply: strap pitch and clock buffers on the straps
========================================================

The lane's first whole sign-off failed ir at 1.36% on VDD and 1.39% on VSS against the lane's
share of 0.6% (9.75 mV). The map of instance voltages put the drop at a few points, not over the
whole lane: the median instance dropped 0.41 mV, and 15 um squares dropped 2.5 to 4 mV across the
logic but 9.5 mV in the 12 um channel between two weight SRAMs. The worst instance was the clock
buffer ``clkbuf_4_15__f_clk`` at (137.5, 121.2) um, 3.3 um along the M1 and M2 rails from the
nearest M5 strap, carrying 35 and 47 uA on the two rails. The rows stop at the SRAMs' keep-out,
so a buffer at the row's end is fed from one side only.

The M5 straps went from a 5.4 um to a 2.7 um pitch (M6 stays at 5.4 um, since its straps are the
lane's supply pins). The sign-off ir check then read 0.78% on VDD and 0.70% on VSS, worst again at
a clock buffer beside an SRAM (``clkbuf_4_11__f_clk`` at (71.7, 135.3) um): along its row the drop
fell from 5.4 mV at the buffer to 1.7 mV at the strap 1.5 um away, so the rail still made two
thirds of it. After the tree, each clock buffer now moves onto the nearest pair of straps that its
row reaches, and the placement is legalized again (361 buffers in the lane).

================================ ========== ========== ========== ========== ============
Run                              VDD drop   VSS drop   Setup      Router DRC Commit
================================ ========== ========== ========== ========== ============
M5 at 5.4 um (lane sign-off)     1.36%      1.39%      +31.8 ps   0          ``582b932``
M5 at 2.7 um                     0.78%      0.70%      +19.9 ps   0          ``aa41470``
and clock buffers on the straps  0.32%      0.40%      +28.2 ps   0          ``aa41470``
================================ ========== ========== ========== ========== ============

Drops are from ``signoff run signoff/ept_lane.toml --only ir`` on each routed lane, with the
lane's M6 pins as ideal supplies and the activity of the workload run. Setup is the router's
extraction at the slow corner (the first row is the lane's sign-off figure). The second row's
layout was not kept: it is the same flow without the buffer moves.
