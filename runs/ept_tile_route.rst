Top: first routes
=================

The top was placed and routed against the routed lane's abstract and timing views. The tree takes
the lanes as sinks with their views' insertion delay, so the stations arrive with the lanes' port
registers: at the slow corner on estimated wires the lanes' clock pins arrive at 155 to 174 ps and
the request and return stations at 343 to 348 ps, against a lane mean of about 188 ps inside.

The first global route held back a quarter of M2 to M7 and overflowed by 712 tracks (M6 381, M4 223,
M2 97); a tenth on M6, as in the lane, left 55. Setup on global routes was -107.8 ps (TNS 15.5 ns).
The failing ends are port paths and long hops that placement left: mem_req_* registers about 250 um
from their south pins, bag_data from the output buffer 300 um from the west pins, lanes 2 and 3
scan_out to the north ports (lane clock-to-output 386 ps), and the reorder buffer's write data.

Detailed routing left 1,076 violations, all at the lanes' inner-edge M5 pins, placed ten to a micron.
With the lane's pins three tracks apart, 608 remain, now shorts between the top's wires and the
lane's M5 and M6 obstruction at the pins. The lane abstract obstructs every used layer up to its
edge; an abstract that keeps the real shapes near the edge was not tried. No sign-off run of the top
was made.

=================== ========== ========= ======== ========== ===========
Run                 Setup      TNS       Hold     Overflow   Router DRC
=================== ========== ========= ======== ========== ===========
pins two tracks     -107.8 ps  -15.5 ns  +4.9 ps  55         1,076
pins three tracks   -70.7 ps   -3.38 ns  +13.8 ps 12         608
=================== ========== ========= ======== ========== ===========

The first row is at global route, the second after the repair on extracted wires.
