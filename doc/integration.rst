Kaleidoscope-EPT integration
============================

Kaleidoscope-EPT is placed 32 times on the chip, once for each pseudo-channel of the HBM3 stack.
Each tile is a hard block with a rectangular outline of 488.376 by 413.640 um (aspect ratio 1.18),
as *Kaleidoscope-EPT specification*, section Regions, derives it. Inside it, four copies of the
hardened lane ``ept_lane`` sit at the corners and the top's own logic and SRAMs fill the arms and
the centre between them. The chip connects the tile's ports to the sequencer, the MLP engine, the
HBM controller's port for its pseudo-channel and the register initiator, supplies it from
micro-bumps, and routes its network over the tile on the M7 tracks that the tile leaves free.

This document describes the tile as built at this commit, the release 1.2 candidate, whose changes
and figures are in `Release 1.2 candidate`_. Release 1.1, the design of commit ``054aa5a``, is
signed off at both levels, and unless a table names another run, the figures come from its release
run (``make signoff`` from a clean checkout with the release bars), recorded in *Lane sign-off* and
*Top sign-off*, sections Release 1.1 release run, and from the project's checks in the same run.
``runs/signoff.csv`` holds the figures of the latest record run. Figures that rest on the SRAMs'
typical-only model or on their stated power are marked as estimates.

Release 1.1 changes nothing at the tile's pins, outline, bumps or latencies from release 1.0
(commit ``16eb723``), and the lane's layout, abstract and views are those of 1.0. Inside the top,
each SRAM is clocked through its own clock gate, the reorder buffer registers its write data, and
the clock tree's leaves drive at most 40 registers; the top's power, clock arrivals, timing and
tables below are those of 1.1. The documents of commit ``16eb723`` give the figures of 1.0.


Outline and pins
----------------

The tile's ports lie on three edges, each within the arm that faces its neighbour. The
horizontal arm spans y = 152.280 to 261.360 um of the west edge and the vertical arm x = 189.000
to 299.376 um of the north and south edges. The positions below are the pin centres in the tile's
abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 14 30

   * - Edge
     - Ports
     - Layer
     - Position (um)
     - Neighbour
   * - west
     - ``bag_*`` (259 pins)
     - M4
     - y 158.03 to 251.72
     - MLP engine, adjacent
   * - west
     - ``req_*`` (130 pins)
     - M4
     - y 238.96 to 261.13
     - sequencer, adjacent
   * - west
     - ``clk``
     - M4
     - y 207.76
     - chip clock tree
   * - west
     - ``clk_reg``, ``rst_reg_n``
     - M4
     - y 261.32, 261.23
     - register initiator's clock and reset
   * - west
     - ``rst_n``
     - M4
     - y 168.78
     - chip reset
   * - south
     - ``mem_*`` (182 pins)
     - M5
     - x 193.64 to 288.49
     - HBM controller's port for the pseudo-channel, across the die
   * - north
     - ``reg_*`` (83 pins)
     - M5
     - x 192.59 to 202.19
     - register initiator
   * - north
     - ``scan_*`` (75 pins)
     - M5
     - x 189.04 to 299.34
     - scan access
   * - east
     - none
     -
     -
     -

Each signal pin is 0.024 um wide and reaches 0.084 um in from the outline. The ports, their widths and
their protocols are specified in *Kaleidoscope-EPT interface*, section Tile ports. The external
delay that the tile leaves to the chip on each interface, the drive and the load are given in
*Kaleidoscope-EPT specification*, section Targets. The budgets count from the mean clock arrival
at the tile's registers (`Clocks`_). Every output is driven from a flop, and ``req_ready``,
``bag_valid`` and ``reg_ack`` are gated by their reset (*Kaleidoscope-EPT interface*, section
Resets). ``bag_ready`` is the one input that is used unregistered inside the tile, so the MLP
engine's side of it must fit the same external delay as the other bag ports.


Layers and reserved M7 bands
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - Layer
     - Direction
     - Lane
     - Top
   * - M1, M2
     -
     - supply rails, signals on M2
     - supply rails, signals on M2
   * - M3
     - vertical
     - signals
     - signals
   * - M4
     - horizontal
     - signals, signal pins on the inner vertical edge
     - signals, west-edge pins
   * - M5
     - vertical
     - signals, supply straps every 2.7 um, signal pins on the inner horizontal edge
     - signals, supply straps every 5.4 um in the arms, north and south pins
   * - M6
     - horizontal
     - signals, supply straps every 5.4 um, which are the lane's supply pins
     - signals and supply straps in the arms
   * - M7
     - vertical
     - none
     - signals and supply straps outside the reserved bands, over the whole tile
   * - M8
     - horizontal
     - none
     - supply straps
   * - M9
     - vertical
     - none
     - supply straps, which are the tile's supply pins

Over the lanes the top has only M7, so east-west signals cross the tile in the horizontal arm.

One third of the M7 tracks over the whole tile belongs to the chip's network. The tile reserves
them as 40 bands, each 4.096 um (64 tracks) wide, on a pitch of 12.288 um (192 tracks), the first
starting at the tile's west edge and every band running over the full height. That is 2,560 of
the 7,631 M7 tracks (33.5%). The bands are measured from the tile's own west edge, so the chip
places each tile with that edge on its network's band pitch, and a mirrored placement moves the
bands with the edge. The layout keeps the bands clear, and ``make check-targets`` found no signal
wire or via of the 113,305 routed nets, and no supply strap or via, in any band.

The tile's abstract shows the bands. It closes M7, like every layer that the tile uses, over the
whole tile outside its 3 um edge band, and then opens the bands in that obstruction
(``scripts/abstract_shapes.py --open-bands``), so a router that reads only the abstract finds
every band free over the full height of the tile.


Clocks
------

``clk`` is the pseudo-channel's beat clock, which the HBM controller's port and the tile share
(667 ps). It enters at the middle of the west edge. ``clk_reg`` (4.0 ns) is asynchronous to it,
enters beside the horizontal arm's north end and serves only the register block. In the shift
mode both ports carry the 10 ns shift clock and ``scan_en`` is high. The top clocks each of its 20
SRAMs through a clock gate of its own (``ICGx8DC_ASAP7_75t_SL``, test enable tied low), which
passes an edge only in the cycles where the SRAM is enabled; the lane has no clock gates, and the
design has no generated clocks.

The port budgets of both levels count from the mean clock arrival at the registers, so each
level's tree is built to bring its port registers close to that mean. The lane's ``clk`` pin lies
on its inner horizontal edge, 37.98 um from the inner corner. The top's tree drives the four
lanes' clock pins so that the crossbar's stations are clocked at the mean latency of the lanes'
port registers, as the lane's timing view gives it, because the lane-to-station paths have the
smallest margins of the tile.

.. list-table:: Clock arrival at the registers
   :header-rows: 1
   :widths: 12 10 26 12 40

   * - Level
     - Clock
     - Mean arrival at SS, TT, FF
     - Port registers
     - Largest distance of a port register from the mean at SS, TT, FF
   * - lane
     - ``clk``
     - 192.0, 154.4, 135.3 ps
     - 396
     - 6.1, 6.8, 7.8 ps
   * - top
     - ``clk``
     - 330.2, 261.9, 226.7 ps
     - 776
     - 9.8, 7.4, 6.6 ps
   * - top
     - ``clk_reg``
     - 154.1, 123.6, 107.4 ps
     - 90
     - 4.0, 5.2, 6.0 ps

Each arrival is counted from the level's own clock pin. Sign-off bounds the distance from the mean
at 5% of the period, 33.4 ps for ``clk`` and 200 ps for ``clk_reg``. The timing views of each
corner carry the insertion delay in their port arcs, so the chip times the tile's ports against
its own clock at the ``clk`` pin.

The scan chains are assigned to ``scan_in`` and ``scan_out`` as *Kaleidoscope-EPT interface*,
table Scan chains, gives. No chain crosses between ``clk`` and ``clk_reg``, and every scan flop of
a chain inverts the bit that it shifts.


Resets and start-up
-------------------

``rst_n`` resets the tile's main domain, the lanes included. The sequencer, the MLP engine and the
HBM controller's port for the pseudo-channel are reset with the same signal, but each side leaves
reset at its own time. ``rst_reg_n`` resets the tile's register port and the register initiator
together. Both resets are asserted asynchronously and released through three-flop synchronizers
inside the tile. The main domain and the lanes take the main reset from the last flop of its
synchronizer, so they enter reset on an edge of ``clk``, two edges after ``rst_n`` falls. After
``rst_n`` rises, ``req_ready`` and ``mem_link_ready`` rise at exactly the fourth rising edge of
``clk``, counting the first edge that samples ``rst_n`` high.

The chip must hold each reset low for at least its minimum length, in ``clk`` and in ``clk_reg``
cycles, as the table in *Kaleidoscope-EPT interface*, section Minimum lengths, gives.

The memory link needs no order between the tile's reset and the controller's. It starts as
follows:

1. While ``rst_n`` is active the tile holds ``mem_link_ready`` low and ignores credit pulses and
   returned beats.
2. When the tile leaves reset it raises ``mem_link_ready`` with a credit count of zero.
3. The controller, once it has left reset and sees ``mem_link_ready`` high, grants its initial
   credits on ``mem_req_credit``, at most 63 in all.
4. The tile sends requests against its credits, and the controller returns one credit for each
   request that it accepts.

After ``rst_n`` falls, the controller may go on returning beats and owed credit pulses only for
less than the minimum length of the main reset in ``clk`` cycles, less the latency of the wires
between it and the tile, and must then be silent until it grants credits again
(*Kaleidoscope-EPT interface*, section Start-up). A pulse that arrives after the tile has left
reset is counted as a new credit.

After a main reset the tier maps are cleared to not valid, so software must write them again
before the tile produces useful bags. Hot rows and matrices are kept through a reset but are not
defined after power-up.


Supply and IR drop
------------------

The tile's supply pins are its vertical M9 straps, 1.6 um wide, with VDD and VSS 3.4 um apart and
one pair every 10 um. Horizontal M8 straps of the same size lie under them, and vertical M7 straps
between the reserved bands cross the lanes' M6 supply pins wherever they meet, so the supply
reaches a lane in every orientation. The drop in the bumps and above them belongs to the chip's budget.

The drop figures rest on a model of the chip's micro-bumps, which ``scripts/bumps.py`` writes
from the top's floorplan into ``signoff/ept_tile.bumps.toml``. It places a bump at the middle of
each cell of a 40 um grid centred on the tile, 12 columns by 10 rows with the first at (24.188,
26.820) um, VDD where the column and row numbers add up to an even number and VSS elsewhere. Each
bump feeds the M9 straps of its rail that lie within 10 um of its centre, at five points spread
over its 20 um pad footprint. That gives 600 source points on each rail, which the drop analysis
takes as ideal supplies.

The static drop limit of 3% per rail is shared between the levels, since their drops add
(*Kaleidoscope-EPT specification*, section IR drop). The top's share is counted from the bumps to
the lanes' M6 pins and to its own cells, and the lane's from its M6 pins, taken as ideal supplies,
to its cells.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Level
     - Share
     - VDD
     - VSS
     - Worst point
   * - top
     - 2.4%
     - 1.58%
     - 2.00%
     - 11.1 mV on VDD, 14.0 mV on VSS, both at a lane's supply pins
   * - lane
     - 0.6%
     - 0.32%
     - 0.40%
     - at clock buffers of the lane
   * - both, added
     - 3%
     - 1.90%
     - 2.40%
     -

The drops use the activity of the workload run. They are estimates, because each active SRAM is
taken at the 2.5 mW that the targets state rather than from a power view of the macro.


Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Power
     - Conditions
   * - lane
     - 75.1 mW
     - TT, functional mode, activity of the testbench's workload run at 667 ps
   * - tile
     - 431.0 mW
     - the same, with each lane counted at the 75.07 mW of its own run; the top's own 130.7 mW

The workload is a sustained stream of two-lookup bags at one bag every four cycles, as
*Kaleidoscope-EPT specification*, section Throughput, describes, followed by its two sections of
narrow rows. Its activity comes from a run
without cell delays, so glitch power is left out. The SRAMs count only what their Liberty view and
the 2.5 mW per active macro state, so both figures are estimates.


Constraints and exceptions
--------------------------

The constraints of each level and mode are ``constraints/ept_tile.func.sdc``,
``constraints/ept_tile.shift.sdc``, ``constraints/ept_lane.func.sdc`` and
``constraints/ept_lane.shift.sdc``. They set 20 ps of setup and 8 ps of hold uncertainty, 5% OCV
early and late, and 10% on the SRAMs, whose model has a typical view only. Every exception and
its reason follows.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Exception
     - Level
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - tile, lane
     - func
     - Scan enable is held low, because the chains shift only in the shift mode. In the shift
       mode ``scan_en`` is timed like the other ports that the tester holds, with no case
       analysis, because it is also the test enable of the lane's clock gates, and a gate whose
       enable is held at 1 passes no clock in the timer.
   * - ``set_max_delay 667 -ignore_clock_latency`` from ``rst_n`` and from ``rst_reg_n``
     - tile
     - func, shift
     - Each reset is asserted at once and released through its own synchronizer, so only a bound
       on the wire from the port is kept.
   * - ``set_false_path -hold`` from ``rst_n`` and from ``rst_reg_n``
     - tile
     - func, shift
     - As above.
   * - ``set_max_delay 10000 -ignore_clock_latency`` from ``scan_en`` to ``clk_reg``
     - tile
     - shift
     - ``scan_en`` is timed against ``clk`` and also reaches the 93 scan flops of ``clk_reg``. The
       tester holds it for whole shift cycles, so it is bounded there by the shift period rather
       than by the 667 ps of the crossings below.
   * - ``set_max_delay 667 -ignore_clock_latency`` from ``clk`` to ``clk_reg`` and back
     - tile
     - func, shift
     - The two clocks are asynchronous. Each crossing goes through a two-flop synchronizer or a
       capture register that holds still while its request or acknowledge crosses, and the bound
       of one ``clk`` period keeps the captured value settled before the synchronized request
       samples it.
   * - ``set_false_path -hold`` from ``clk`` to ``clk_reg`` and back
     - tile
     - func, shift
     - As above.

The bounds between the clocks and from the resets stay at the functional period of 667 ps in the
shift mode. The constraints hold 1 exception at the lane and 18 at the top, counted once in each
mode in which they stand. Sign-off's check of the exceptions passed at both levels in the record
run of ``f91d17f``: each has its reason, each matches paths in its mode, and none is blanket.


Hand-off views
--------------

``make handoff`` builds whatever is missing of both levels, runs the project's view and table
targets and collects the views in ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 16 28 12

   * - View
     - File in ``build/handoff``
     - Level
     - Written by
     - Use
     - Estimate
   * - GDS
     - ``ept_tile.gds``, ``ept_lane.gds``
     - tile, lane
     - ``make tile-final``, ``make lane-route``
     - The routed layout streamed with the kit's cells, the tile's with its four lanes merged.
       The SRAMs are cells without layout, since the kit has none for them.
     - no
   * - LEF
     - ``ept_lane.lef``
     - lane
     - ``make lane-route``
     - The lane abstract that the top is built and checked with (`Lane abstract`_).
     - no
   * - LEF
     - ``ept_tile.lef``
     - tile
     - ``make handoff``
     - The tile's abstract for the chip's floorplan and router, cut like the lane's. Its M7
       obstruction leaves the reserved bands open (`Layers and reserved M7 bands`_).
     - no
   * - Liberty
     - ``ept_lane_SS.lib``, ``ept_lane_TT.lib``, ``ept_lane_FF.lib``, and the same for
       ``ept_tile``
     - tile, lane
     - ``make lane-route`` for the lane, ``make handoff`` for the tile
     - Timing views of the ports, one corner to a file, each written in a session of its own
       from the functional constraints without the port drivers.
     - no, since no arc passes an SRAM
   * - synthesized netlist
     - ``ept_tile.synth.v``, ``ept_lane.synth.v``
     - tile, lane
     - ``make tile-synth``, ``make lane-synth``
     - The netlist from synthesis, before scan insertion, placement and repair. The tile's
       instantiates ``ept_lane`` as a module of the lane's netlist.
     - no
   * - final netlist
     - ``ept_tile.v``, ``ept_lane.v``
     - tile, lane
     - ``make check-views``
     - The routed netlist with its scan chains, without taps, fillers and decaps, as flat timing,
       equivalence and the scan check read it.
     - no
   * - SPEF
     - ``ept_tile_SS.spef``, ``ept_tile_TT.spef``, ``ept_tile_FF.spef``, and the same for
       ``ept_lane``
     - tile, lane
     - ``make check-views``
     - Parasitics of the final netlist, one file for each corner.
     - no
   * - SDC
     - ``ept_tile.func.sdc``, ``ept_tile.shift.sdc``, and the same for ``ept_lane``
     - tile, lane
     - committed in ``constraints/``
     - Constraints for the ``func`` and ``shift`` modes (`Constraints and exceptions`_).
     - no
   * - bank table
     - ``bank_table.csv``
     - tile
     - ``make bank-table``
     - For every lane and bank, the seven stages of a row-store read and their slack from flat
       timing (`Row-store latency and slack`_).
     - yes, for the SRAM stages
   * - budgets table
     - ``budget_table.csv``
     - lane, in the tile
     - ``make budget-table``
     - For every lane port group, its budget and the slack of each lane in flat timing
       (`Lane port budgets`_).
     - no

The kit has one set of extraction rules, so the three SPEF files of a level hold the same
extraction. It is the router's, which flat timing also reads. Sign-off's own extraction sets the
via resistance as well. The top's ECO and final stages time on OpenROAD's extraction run with
sign-off's commands, which reads the top's worst setup at +37.5 ps against +37.8 ps at sign-off.

``make handoff`` ran in the clean clone of ``054aa5a`` after ``make signoff``, in 2 minutes 33
seconds, and collected the 26 files above.


Lane abstract
-------------

The lane abstract is written from the routed lane in the slow corner's timing session. The
layout tool cuts it with an edge detail of 3 um. Within 3 um of the outline the lane's real shapes
stay, at their drawn size, on every layer that the lane uses, so that the top's router can reach
the pins between them. Elsewhere each used layer (M1 to M6 and the threshold-voltage layers) is
closed as obstruction. Shapes grown to the obstruction's spacing merged with the pins and left ten
shorts at the top's pins in an earlier run, so the shapes keep their drawn size. M7 and above are
free over the lane.

The lane's 402 signal pins lie on its two inner edges within 60 um of the inner corner, with the
row store's ports nearest the corner. In the frame of lane 0, whose inner corner is its
south-east corner, they lie as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Edge
     - Layer
     - Ports
     - Distance from the inner corner
   * - east
     - M4
     - ``st_*`` (144 pins)
     - 0.54 to 23.87 um
   * - east
     - M4
     - ``res_*`` (140 pins)
     - 24.01 to 59.87 um
   * - south
     - M5
     - ``stg_*`` (20 pins)
     - 3.28 to 23.44 um
   * - south
     - M5
     - ``scan_*`` (17 pins), ``clk``, ``wgt_*`` (45 pins)
     - 35.96 to 52.67 um
   * - south
     - M5
     - ``rst_n``, ``lkp_*`` (34 pins)
     - 52.81 to 59.87 um

Each pin is 0.024 um wide and reaches 0.084 um in from the outline. Pins stand at least three routing
tracks apart (0.144 um on M4 and M5, whose pitch is 0.048 um), so that the top's router can lead
every wire away from the edge. The M5 pins keep 0.2 um clear of each pair of the lane's M5 supply
straps, which run down to the south edge. The lane's supply pins are its horizontal M6 straps,
0.288 um wide on a 5.4 um pitch, 87 for each rail.

The lane is 564 rows of 0.27 um and 3,500 sites of 0.054 um, so that its copies placed R0 (lane
0, north-west), MY (lane 1, north-east), MX (lane 2, south-west) and R180 (lane 3, south-east)
keep their rails and tracks, and their M4 and M5 pins land on the top's tracks.

At the lane pins the top's router must keep to these rules:

* It reaches each pin on the pin's own layer, from outside the outline or from the 3 um edge band
  where the lane's real shapes leave room.
* It uses no M1 to M6 over the lane beyond the edge band, which the abstract closes, and M7 only
  outside the reserved bands.
* It keeps the kit's spacing and end-of-line rules on M4 and M5 against the lane's shapes in the
  edge band.

The abstract as the layout tool writes it draws each pin as a short stub at the outline and the
lane's own wire behind it, on the same net, as obstruction. A rule checker that knows no net for
an obstruction reads the stub's inner end as a line end with foreign metal in its keep-out: on the
top routed against that abstract, sign-off's rule check reported 2,450 end-of-line keep-out
violations (1,612 on M4 and 838 on M5, 596 to 628 at each lane), all where a top wire ends on a
lane pin, while the router's own check and the kit's DRC deck on the merged GDS reported none. The
abstract step of both levels therefore passes the written abstract through
``scripts/abstract_shapes.py``. Each obstruction rectangle on a pin's layer that overlaps or abuts
the pin, directly or through another such rectangle, and lies wholly within the edge band, moves
from the obstruction into the pin, so that the top's router and rule checker see one pin. In the
lane's abstract 399 of the 402 signal pins take one rectangle each.


Lane port budgets
-----------------

One set of lane port budgets serves all four placements. It is derived in
*Kaleidoscope-EPT specification*, section Lane port budgets, and stands in the lane's sign-off
configuration. In the functional mode the top's logic takes 45% of the period (300 ps) ahead of a
lane input and 25% (167 ps) behind a lane output. In the shift mode it takes 3.0 ns of the 10 ns
period either way. The minimum delay is 0 ps at every pin, so each level closes hold with no
external delay.

Flat timing checks the budgets across both levels. ``scripts/flat_timing.tcl`` links the four
lanes ``u_lane0`` to ``u_lane3`` under the top, with both levels' extracted parasitics, and for
each lane and each port group reports the worst setup and hold slack of the paths through the
group's lane pins. For an input these are the paths that end inside the lane, and for an output
those that start inside it. ``make budget-table`` writes ``build/checks/budget_table.csv`` with
one row for each port group and direction, giving its budget and the slack of each lane at SS and
FF in both modes. It fails when a port group has no timed path, and when a slack is negative.
The table is committed as ``runs/ept_lane_budgets.csv``. Its first line names the run, which is
flat timing of the routed levels in the record run of commit ``f91d17f``.

.. list-table:: Worst slack of each port group over the four lanes, functional mode
   :header-rows: 1
   :widths: 18 10 8 12 26 26

   * - Ports
     - Direction
     - Pins
     - Budget
     - Setup at SS
     - Hold at FF
   * - ``lkp_*``
     - input
     - 33
     - 300 ps
     - 54.1 ps (R180)
     - 85.1 ps (R0)
   * - ``lkp_credit``
     - output
     - 1
     - 167 ps
     - 145.8 ps (MY)
     - 78.6 ps (MX)
   * - ``stg_*``
     - input
     - 20
     - 300 ps
     - 118.1 ps (R180)
     - 82.0 ps (R0)
   * - ``st_phase``, ``st_rsp_*``
     - input
     - 132
     - 300 ps
     - 71.2 ps (R0)
     - 67.6 ps (MY)
   * - ``st_req_*``
     - output
     - 12
     - 167 ps
     - 109.8 ps (MY)
     - 44.1 ps (R0)
   * - ``res_credit``
     - input
     - 1
     - 300 ps
     - 153.3 ps (MY)
     - 98.5 ps (R180)
   * - ``res_valid``, ``res_data``, ``res_bag``, ``res_word``
     - output
     - 139
     - 167 ps
     - 18.9 ps (MY)
     - 43.2 ps (MX)
   * - ``wgt_*``
     - input
     - 45
     - 300 ps
     - 58.8 ps (R180)
     - 145.8 ps (MY)
   * - ``scan_en``, ``scan_in``
     - input
     - 9
     - 300 ps
     - 123.9 ps (R180)
     - 129.3 ps (MY)
   * - ``scan_out``
     - output
     - 8
     - 167 ps
     - 71.4 ps (R180)
     - 105.1 ps (R0)
   * - ``rst_n``
     - input
     - 1
     - 300 ps
     - 75.6 ps (R0)
     - 162.3 ps (MX)

The slack is that of the whole path across the boundary, with both levels' clock trees
propagated. Hold is closer at FF than at SS for every group. In the shift mode every group has at
least 9.35 ns of setup slack, but for ``scan_en`` and ``scan_in`` with 4.29 ns against the
tester's 3.0 ns budget, and the same hold slack as in the functional mode. No path of a port
group passes an SRAM, so the table rests on neither the SRAMs' model nor the lane abstract.


Row-store latency and slack
---------------------------

Every lane reaches every bank of the row store in exactly seven cycles, from the lane's request
register to its data register, through the stages that *Kaleidoscope-EPT specification*, section
Row store and crossbar, lists. Flat timing shows each stage for each lane and bank, and the
testbench shows the latency.

``make bank-table`` writes ``build/checks/bank_table.csv`` from the functional sessions at SS and
FF, and it is committed as ``runs/ept_tile_bank_table.csv``, whose first line names the run (flat
timing of the routed levels in the record run of commit ``f91d17f``). A row gives, for one lane, one
bank and one stage (edges 0-1 to 6-7), the worst setup and hold slack at SS and at FF of every
path of that stage, with the start and end of the worst setup path at SS and of the worst hold
path at FF. A stage that does not depend on the bank, such as the lane's request register to its
request station, repeats in every row of its lane. The table has 448 rows (4 lanes, 16 banks,
7 stages), and every stage meets setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Worst slack
     - Stage
   * - setup at SS
     - 48.7 ps (estimate)
     - bank port register to SRAM, lane 0, bank 4 (address)
   * - hold at FF
     - 14.9 ps (estimate)
     - bank port register to SRAM, lane 0, bank 5 (write data)

The stages into and out of the SRAM (edges 2-3 and 3-4) rest on the SRAM's typical-only view,
derated by 10%, so their figures are estimates.

In simulation, assertions in the row store check that every read request that a lane drives in
cycle ``n`` is answered on ``st_rsp_*`` in cycle ``n + 6``, and taken by the lane's data register
at edge ``n + 7``, for every lane, group and bank pair, and that every answer has a request six
cycles before it. A read that a staging write displaces is answered in the same slot with
``st_rsp_retry`` and sent again, so every read that is not retried returns its data in seven
cycles. The lane asserts in turn that each answer arrives when its own pipeline expects it, and
the testbench compares every bag with the reference model. The assertions ran in the twelve
testbench runs of ``make bench`` on the sources of commit ``c9f3da8``, which all ended
``BENCH PASS`` with no failed assertion. Sign-off's own testbench runs stop on a failed assertion
too: a working build of release 1.2 failed all twelve on one.


Release 1.2 candidate
---------------------

The release 1.2 candidate changes the lane for power and keeps its outline, pins, ports and
latencies. The record run of commit ``f91d17f`` (a clean checkout with ``make signoff
SIGNOFF_FLAGS=--record``) built the same lane as those of ``66af824`` and ``38da4f7`` and is the
source of the figures below. The candidate also changes the top's reset: the main domain and the lanes enter a
main reset two edges of ``clk`` after ``rst_n`` falls (`Resets and start-up`_). Release 1.2 is not
yet declared.

The lane clocks its four weight SRAMs through gates like the top's and 91 groups of its
registers through the kit's ``ICGx4_ASAP7_75t_SL`` gates, each opened by exactly the group's load
condition (*Kaleidoscope-EPT specification*, section Clock gating in the lane). The port registers
stay on the free clock. The register gates take ``scan_en`` as their test enable, so the chip's
scan controller must hold ``scan_en`` high for every shift edge, as before, and the shift mode's
constraints time ``scan_en`` like the other held ports instead of holding it by case analysis. A
lane's ``res_data``, ``res_bag`` and ``res_word`` may now hold an old word while ``res_valid`` is
low.

.. list-table:: The lane of the release 1.2 candidate against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Commit ``f91d17f``
   * - mean clock arrival at the registers, SS, TT, FF
     - 192.0, 154.4, 135.3 ps
     - 236.3, 188.6, 164.2 ps
   * - largest distance of a port register from the mean, SS, TT, FF
     - 6.1, 6.8, 7.8 ps
     - 9.8, 8.1, 8.3 ps
   * - power in the workload (estimate)
     - 75.07 mW
     - 23.20 mW
   * - static IR drop from the M6 pins, VDD and VSS
     - 0.32%, 0.40%
     - 0.22%, 0.23%

The lane's abstract keeps its pins; its timing views carry the later insertion delay in their
port arcs, and the top's tree brings the crossbar's stations to the lanes' new mean.
