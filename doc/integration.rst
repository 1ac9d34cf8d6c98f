Kaleidoscope-EPT integration
============================

Kaleidoscope-EPT is placed 32 times on the chip, once for each pseudo-channel of the HBM3 stack.
Each tile is a hard block with a rectangular outline. The chip connects the tile's ports to the
sequencer, the MLP engine, the HBM controller's port for its pseudo-channel and the register
initiator, supplies it from micro-bumps, and routes its network over the tile on the M7 tracks that
the tile leaves free. The outline is 488.376 by 413.640 um, as *Kaleidoscope-EPT
specification*, section Regions, derives it.


Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 42 44

   * - Edge
     - Ports
     - Neighbour
   * - west
     - ``req_*``, ``bag_*``, ``clk_reg``, ``rst_n``, ``rst_reg_n`` on M4 within the horizontal
       arm, ``clk`` at the arm's middle
     - sequencer and MLP engine, adjacent
   * - south
     - ``mem_*`` on M5 within the vertical arm
     - HBM controller's port for the pseudo-channel, across the die
   * - north
     - ``reg_*``, ``scan_*`` on M5 within the vertical arm
     - register initiator and scan access
   * - east
     - none
     -

The ports, their widths and their protocols are specified in *Kaleidoscope-EPT interface*. The
external delay that the tile leaves to the chip on each interface, the drive and the load are
given in *Kaleidoscope-EPT specification*, section Targets. The budgets count from the mean clock
arrival at the tile's port registers. Every output is driven from a flop. ``bag_ready`` is the
one input that is used unregistered inside the tile, so the MLP engine's side of it must fit the
same external delay as the other bag ports.


Clocks
------

``clk`` is the pseudo-channel's beat clock, which the HBM controller's port and the tile share. It
enters at the middle of the west edge. ``clk_reg`` is asynchronous to it and enters beside it. In
the shift mode both ports carry the shift clock and ``scan_en`` is high. The periods are given in
*Kaleidoscope-EPT specification*, section Targets. The tile's clock insertion delay is in its
timing views, which ``make handoff`` writes.

The scan chains are assigned to ``scan_in`` and ``scan_out`` as *Kaleidoscope-EPT interface*,
table Scan chains, gives. No chain crosses between ``clk`` and ``clk_reg``, and every flop of a
chain inverts the bit that it shifts.


Resets and start-up
-------------------

``rst_n`` resets the tile's main domain. The sequencer, the MLP engine and the HBM controller's port
for the pseudo-channel are reset with the same signal, but each side leaves reset at its own time.
``rst_reg_n`` resets the tile's register port and the register initiator together. Both
resets are asserted asynchronously and released through synchronizers inside the tile. The chip
must hold each reset low for at least its minimum length (*Kaleidoscope-EPT interface*, section
Minimum lengths).

The memory link starts without any ordering between the tile and the controller:

1. While ``rst_n`` is active the tile holds ``mem_link_ready`` low and ignores credit pulses and
   returned beats.
2. When the tile leaves reset it raises ``mem_link_ready`` with a credit count of zero.
3. The controller, once it has left reset and sees ``mem_link_ready`` high, grants its initial
   credits on ``mem_req_credit``.
4. The tile sends requests against its credits, and the controller returns one credit for each
   request that it accepts.

At a main reset the controller must stop returning beats and credit pulses before the tile leaves
reset, within the bound in *Kaleidoscope-EPT interface*, section Start-up. A pulse that arrives
later is counted as a new credit.

After a main reset the tier maps are cleared to not valid, so software must write them again
before the tile produces useful bags. Hot rows and matrices are kept through a reset but are not
defined after power-up.


Reserved M7 bands
-----------------

One third of the M7 tracks over the whole tile belongs to the chip's network, in the bands that
*Kaleidoscope-EPT specification*, section Layers, defines. The tile keeps the bands free of any
shape over its full height, and its abstract leaves them free of M7 obstruction. The bands are
measured from the tile's own west edge, so the chip places each tile with that edge on its
network's band pitch, and a mirrored placement moves the bands with the edge.

Outside the bands the tile uses M7 for its own signals over the lanes and for vertical supply
straps. M8 and M9 carry the tile's supply grid.


Supply and bumps
----------------

The tile is supplied from the chip's micro-bumps over it, in the checkerboard of VDD and VSS that
*Kaleidoscope-EPT specification*, section Power grid, describes. Each bump lands on the tile's M9
straps, which are the tile's supply pins. The tile's static drop limit is counted from the bumps
and split between its two levels, and the drop in the bumps and above them belongs to the chip's
budget.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - View
     - Levels
     - Contents
   * - GDS
     - tile, lane
     - the layout, the tile with its four lanes merged
   * - LEF
     - tile, lane
     - the abstract, with outline, pins and obstructions, and the reserved M7 bands free
   * - Liberty
     - tile, lane
     - timing views, one corner to a file, at SS, TT and FF
   * - netlist
     - tile, lane
     - the routed Verilog netlists
   * - SPEF
     - tile, lane
     - extracted parasitics, one set for all corners
   * - SDC
     - tile, lane
     - constraints for the ``func`` and ``shift`` modes
   * - lane abstract and budgets
     - lane
     - the lane's LEF and Liberty with its port budgets (*Kaleidoscope-EPT specification*,
       section Lane port budgets)
   * - per-bank latency and slack table
     - tile
     - for every lane and bank, the seven stages of a row-store read and their slack from flat
       timing

``make handoff`` builds both levels to GDS from a clean checkout and collects these views in
``build/handoff``: each level's GDS, LEF and Liberty at SS, TT and FF, its routed netlist, its
extracted parasitics (one set, since the kit has one set of extraction rules), both modes'
constraints, and the per-bank table. The lane's views are the ones that the top is built and
checked with. Which checks these layouts pass, and which stay open, is stated in the README and
in the run records.
