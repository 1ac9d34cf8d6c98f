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
