Top sign-off
============

The first whole sign-off of the routed top ran on the layout of commit ``d25a808`` as built in the
working checkout, with the lane of the same checkout (signed off with ``SIGNOFF PASS ept_lane``).
A partial run on the earlier layout of commit ``247626e`` had stopped in crossings on the scan
ports' constraints (a port with delays on two reference clocks) and read -9.0 ps of setup on the
reorder buffer's reads into its output queue; both were mended before this run (commits
``20578f3`` and ``bb97826``).

Every check that had reported when this record was written passed::

    PASS  bench        16 of 16      PASS  gatesim      24 of 24      PASS  mutants      2 of 2
    PASS  equiv        6 of 6        PASS  rtl          6 of 6        PASS  crossings    7 of 7
    PASS  electrical   13 of 13      PASS  slack        42 of 42      PASS  corners      11 of 11
    PASS  power        4 of 4        PASS  lvs          7 of 7        PASS  drc          3 of 3
    PASS  grid         7 of 7        PASS  clocks       16 of 16      PASS  sdc          21 of 21
    PASS  ir           2 of 2        PASS  macros       11 of 11      PASS  placement    4 of 4

From its reports: setup +10.0 ps at SS and hold +12.9 ps at FF in the functional mode, +285 ps
and +12.9 ps in the shift mode, and a static drop of 1.64% on VDD and 2.05% on VSS with the bumps
as sources, against the top's share of 2.4%. The routing, levels and record checks had not
finished.

The layout cannot be rebuilt from a clean checkout. The lane's ECO stage of this checkout had read
sign-off's extraction from the lane's earlier sign-off run, which a clean build does not have. The
flow's ECO stage now uses the flow's own extraction (commit ``085f163``). A clean build of the
committed flow gives the same lane up to its ECO stage, a different ECO, and therefore different
lane views; the top built on them misses setup by 62.8 ps (TNS 18.7 ns) on the router's
extraction, all on the reorder buffer's hops in the east arm (output queue to the centre station,
result rows into the reorder SRAMs, SRAM reads into the queue). The top's timing thus moves by tens
of ps with small changes of the lane's views, and its closure is not robust: the reorder buffer's
SRAMs sit 150 to 250 um from the logic that feeds and reads them, and the bag output's stations
share one move condition (``runs/ept_tile_route.rst``).

Clean build
-----------

A clean clone of commit ``c9f3da8`` ran ``make signoff SIGNOFF_FLAGS=--record``: it built both
levels to GDS (the top as in the last row of ``runs/ept_tile_route.rst``, +8.4 ps setup and
+13.5 ps hold on the router's extraction), ran the sign-off command on each level with
``--record`` and then the project's checks. The lane gave ``SIGNOFF PASS ept_lane`` (26 checks)
and the top::

    SIGNOFF FAIL ept_tile (not signed off): 25 passed; failed: routing, slack, clocks
    setup_slack_ns=0.006749 hold_slack_ns=0.012378 power_mw=515.05 synth_cells=71756
    FAIL  slack    fail pending/setup/*: nothing fails under the pending row ept_tile:slack:setup/*
    FAIL  clocks   fail slew/func/TT: 69.847 ps (at most 60), u_rob.u_queue.row_data[24]$_DFFE_PP_/CLK; 46 of 19968 pins over
    FAIL  routing  fail rules/Lef58EolKeepOut/M4: 1612 ...; rules/Lef58EolKeepOut/M5: 838 ...
    pass  equiv  check-scan  check-xprop  flat-timing  bank-table  check-targets

The slack check failed only because the pending row of the earlier clean build's miss no longer
matched a failing item; the row is removed. Every other check passed, among them drc, lvs,
electrical, power, ir (1.64% VDD, 2.05% VSS), gatesim, mutants, equiv, crossings and levels, which
had not finished in the first run. The top's run took about 2 hours 40 minutes.

Clock-pin slew. The output queue stands in a region over the reorder SRAM pairs, so its registers
lie in the 12 um channels between the SRAMs and beside them. Leaf ``clknet_leaf_364_clk``
(BUFx16f, 46 sinks) spreads them over about 80 um of thin wire: 36.6 ps at the buffer, 73.4 ps at
the far sinks at SS. Three leaves there exceed 55 ps at SS. A split of each such leaf in the ECO
stage (a copy of the buffer on the same branch taking the far half of the sinks) was tried on the
same routed layout: routed and repaired, it ended at +10.0 ps setup and +10.1 ps hold, but the copy
of leaf 363 reached its sinks at 74.0 ps, and the stage took 28 minutes. It was taken out again
(commit ``16fdfc4``); the miss stands in ``signoff/pending``.

Routing rules. Sign-off's rule check of the routed top reports 2,450 end-of-line keep-out
violations (1,612 on M4, 838 on M5), 596 to 628 at each lane, all where a top net's wire ends on a
lane's inner-edge pin, between the net and the lane's abstract. The router's check reported no
violation and the kit's DRC deck passed on the merged GDS. Whether the keep-out should apply to a
lane pin of the same net was not settled in this run; the item stands in ``signoff/pending``.

