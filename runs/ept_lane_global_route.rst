Lane global route: held-back tracks on M6
=========================================

The first global route of the lane after the clock tree held back a quarter of the tracks of every
layer from M2 to M6. It ended with 61 gcell edges over that reduced capacity, 59 of them on M6, and
none beyond the raw tracks::

    M6              444840        165702           37.25%             1 /  0 / 59
    Total          3046952        887860           29.14%             3 /  0 / 61
    [INFO GRT-9011] Tightest area (136.8, 115.1) (139.1, 117.4) um: 104% of what detailed routing can fill

The supply straps of M6 (0.288 um pairs on a 5.4 um pitch) already block the tracks they cover, so a
further quarter held back on M6 counted that layer's loss twice. M6 now holds back a tenth, and M2
to M5 keep a quarter.

======================== ============ ============== =========== ==========
Run                      Setup (est.) Hold (est.)    Overflow    Area
======================== ============ ============== =========== ==========
quarter on every layer   +14.2 ps     +8.1 ps        61 edges    18,499 um2
a tenth on M6            +18.7 ps     +12.5 ps       0           18,487 um2
======================== ============ ============== =========== ==========

Slacks are the router's estimates at the slow corner for setup and at both corners for hold, after
the repair on global routes. The same reasoning sets M6 to a tenth at the top.
