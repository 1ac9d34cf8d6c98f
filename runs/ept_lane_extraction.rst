Lane final report: extraction that the timer did not see
=========================================================

The first final report of the routed lane read 63.6 ps of setup slack and a hold miss of 22.9 ps at
the st_rsp_data port registers (response_data_q), with a clock latency of 64 to 139 ps, about half
of the estimate. The router's extraction had not reached the timer::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this
    extraction; -for_timing brings it at once.
    [WARNING STA-9772] The design is placed, but its wires have no parasitics

Routed stages now extract with -for_timing, before the constraints are read, so that the port
budgets also count from the routed tree's mean arrival. On the same layout the report then agrees
with the repair on extracted wires, and the port registers meet hold.

===================== =========== =========== =================
Report                Setup       Hold        Latency (SS max)
===================== =========== =========== =================
without wires         +63.6 ps    -22.9 ps    139 ps
extracted             +26.6 ps    +14.4 ps    210 ps
===================== =========== =========== =================
