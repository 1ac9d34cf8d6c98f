Lane sign-off
=============

The first whole run on the routed lane read a GDS older than its DEF, so drc and lvs found every
cell and wire out of place. It also failed electrical on 36 ports with no buffer, and ir at 1.42%
and 1.61%. make now streams the GDS from the DEF it was made with, and the repair after the tree
buffers every port.

The second run passed slack, clocks, electrical, routing, drc and lvs::

    setup_slack_ns=0.031763 hold_slack_ns=0.015592 router_violations=0 drc_violations=0
    placed_cells=77044 utilisation_pct=64.3 clock_skew_ns=0.0173 port_skew_ns=0.0058

It still fails ir (1.36% VDD, 1.39% VSS against 0.6%, at a leaf clock buffer beside the weight
SRAMs), gatesim (the top's assertion lane_credit_bound fires at time 0, before reset), structure
(three unread inputs in the RTL) and record. These stand in signoff/pending.

============ ========== ========== ======== ========= ==========
Run          Setup      Hold       DRC      LVS       IR (VSS)
============ ========== ========== ======== ========= ==========
first        +30.6 ps   +14.7 ps   stale    stale     1.61%
second       +31.8 ps   +15.6 ps   0        pass      1.39%
============ ========== ========== ======== ========= ==========
