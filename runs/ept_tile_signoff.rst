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



Third run: the clock leaves, the lane pins and their vias
---------------------------------------------------------

The top was rebuilt with the output queue in the strips beside the reorder SRAMs, leaves of at
most 20 um, the reorder SRAMs clocked three buffers late, the lane abstract with each pin's own
wire joined to it and the lane's cuts in its edge band, and the ECO stage's hold trim
(``runs/ept_tile_route.rst``, runs C to E). A clean clone of commit ``7be3664`` builds the same
layouts: its DEF files are byte for byte those of this run and its GDS files have the same
geometry (KLayout's layout diff). The sign-off command ran on that layout with ``--record``, in a
checkout of ``7be3664`` outside the project folder (so the lock check was not applicable)::

    SIGNOFF FAIL ept_tile (not signed off): 25 passed; failed: routing, clocks, levels
    figures: ... cell_area_um2=15970 wire_length_um=1.264e+06 power_mw=207.88 period_ns=0.667
             setup_slack_ns=0.005831 hold_slack_ns=0.012264 timed_endpoints=87884 ...
    FAIL  clocks   16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row ept_tile:clocks:slew/*: remove the row
    FAIL  routing  6 of 7 items passed
            fail pending/rules/*: nothing fails under the pending row ept_tile:routing:rules/*: remove the row
    FAIL  levels   0 of 1 items passed
            fail ept_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  drc      3 of 3 items passed
            note: the deck ran on 412 of the die's 2058 windows; --seed draws others

Clock-pin slew and the routing rules at the lane pins now pass: both checks failed only on their
``signoff/pending`` rows, under which nothing failed any more, and the rows are removed. DRC
passed; run C's sign-off had found 20 V4 spacing errors at the lane pins, which the abstract's
cuts removed. Setup is +5.8 ps at SS, on the output queue's capture into the centre station
(``u_rob.u_queue.read_pointer[0]`` to ``u_rob.u_station_centre.out_data[190]``), where the
router's extraction reads +12.3 ps (an earlier version of this record gave +21.1 ps, which is the
50th worst end of the router's list, not this path); the reorder SRAMs' write data follow at
+11.5 ps (router +10.5 ps). Hold is +12.3 ps at FF.

The levels check failed because the lane's GDS had been merged again after the lane's sign-off
(same geometry, a new time stamp in the file), so no lane run had judged that file. The power
(207.9 mW) and the static drop (1.16% on VDD, 1.38% on VSS) of this run leave out the lanes'
power: the lane's own run stood in another folder, and the four lanes were counted at 0 mW.

Three runs followed on the same layouts. The lane's sign-off on the merged GDS gave ``SIGNOFF PASS
ept_lane: 28 passed``. The top's ``power``, ``ir`` and ``levels`` checks alone, beside that lane
run, then passed with each lane at its run's 76.94 mW::

    PASS  power        4 of 4 items passed      note: each ept_lane counts with the 76.94 mW of its own run
    PASS  ir           2 of 2 items passed      (1.64% on VDD, 2.06% on VSS; with the lane's, 1.96% and 2.46%)
    PASS  levels       1 of 1 items passed
    figures: power_mw=515.65

The top's ``clocks`` and ``routing`` checks alone, with both rows taken out of ``signoff/pending``,
gave::

    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

The worst clock-pin slew of the full run is 28.7 ps at TT (``clock_slew_ps``), and sign-off's rule
check finds no marker at the lane pins, where the run of ``c9f3da8`` found 2,450. Every check of
the top has thus passed on these layouts with ``signoff/pending`` empty, though in four runs and
not one.

The project's checks ran on the same layouts: equivalence, the scan shift, the four-state reset
run, flat timing (setup +10.52 ps at SS, hold +12.99 ps at FF), the bank table (448 of 448
stages), the lane budgets table (worst setup +14.9 ps on the ``wgt_`` inputs of the R180 lane) and
the targets check all passed. No single clean-checkout run of ``make signoff`` has yet given
``SIGNOFF PASS`` at both levels, which sign-off asks for.

Release run
-----------

With ``signoff/pending`` empty and the top's power in ``runs/signoff.csv`` renewed with the lanes
counted (commit ``16eb723``), a clean clone of ``16eb723`` ran ``make signoff
SIGNOFF_FLAGS=--release``. The release bars allow no open item and hold the main figures to within
2% of ``runs/signoff.csv`` (a slack to within 2% of the period). The clone first stood outside the
project folder, where it built both levels from RTL to GDS in 11 minutes. It was then moved next to
the project's locked limits, so that the lock check could compare them, and the same make command
found every layout up to date and ran the two sign-off runs and the project's checks. Its DEF files
are byte for byte those of the clean clone of ``7be3664``. The lane gave ``SIGNOFF PASS ept_lane:
29 passed`` (``runs/ept_lane_signoff.rst``) and the top, in 2 hours 14 minutes::

    SIGNOFF PASS ept_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: synth_cells=71756 die_area_um2=2.0201e+05 cell_area_um2=15970 wire_length_um=1.264e+06
             power_mw=515.65 period_ns=0.667 setup_slack_ns=0.005831 hold_slack_ns=0.012264
             timed_endpoints=87884 exceptions=18 excepted_endpoints=372 max_delays_ns=0.667
    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
            setup/func/SS  0.005831 ns, u_rob.u_queue.read_pointer[0] to u_rob.u_station_centre.out_data[190]
            hold/func/FF   0.012264 ns
    PASS  clocks       16 of 16 items passed
            slew/func/TT   28.69 ps (at most 60); 0 of 19968 pins over
            port_skew/func/SS/clk  0.028694 ns (at most 0.03335); 0 of 776 port registers over
    PASS  ir           2 of 2 items passed      (1.64% on VDD, 2.06% on VSS, at most 2.4)
    PASS  routing      6 of 6 items passed      (0 rule violations, 0 opens of 113268 nets)
    PASS  drc          3 of 3 items passed      (the deck ran on 412 of the die's 2058 windows)
    PASS  mutants      2 of 2 items passed      (30 of 30, control 20 of 20)
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed

The project's checks then ran in the same make command and all passed::

    pass  equiv           both levels' last netlists equivalent to the RTL
    pass  check-scan      shift through every chain of both levels
    pass  check-xprop     no control output unknown after reset (four-state simulation)
    pass  flat-timing     func SS setup +10.52 ps, func FF hold +12.99 ps, shift SS setup +247.51 ps
    pass  bank-table      448 of 448 stages meet setup and hold
    pass  budget-table    every port group of the four lanes timed and met
    pass  check-targets   SLVT 10.3% (lane), 22.9% (top), 13.7% (tile); M7 2560 of 7631 tracks
                          reserved (33.5%), unused; drop 1.96% VDD and 2.46% VSS over both levels

The bank table and the lane budgets table of this run equal the committed ones row for row, and
are committed again with the release run named in their first lines. ``make handoff`` then
collected the hand-off views in the same clone.

What the margins rest on. Setup at SS is +5.8 ps on the output queue's capture into the centre
station, which the router's extraction reads at +12.3 ps. Both timers use the same constraints, 5%
derates on every cell and net delay, 20 ps of uncertainty, propagated clocks and the same lane
views, and the layout tool's timer reads sign-off's parasitics file of this run to within 0.3 ps
of sign-off's slack on each of the 50 worst ends. The gap is therefore in the extraction. With
nearly the same total resistance and capacitance on a net, sign-off's extraction keeps long wire
pieces whole (29% of the resistance is in pieces over 100 ohm) and puts a piece's coupling
capacitance on one node, while the router's cuts wires into pieces of at most 50 ohm. A long net
then shows 15 to 40% more wire delay at sign-off. On the worst path this costs 3.7 ps in the data
path (four buffered nets) and 2.6 ps in the launch clock (one clock net from ``clkbuf_7_5_0``).

=========================================================== ================================
Ends within 50 ps at the router's extraction (678)          Sign-off's slack minus router's
=========================================================== ================================
median                                                      +6.9 ps (sign-off reads better)
99th percentile of the loss                                 -5.7 ps
largest loss, all on ``u_rob.u_station_centre.out_data``    -9.5 ps
=========================================================== ================================

Sign-off reads 7% less total capacitance than the router (211 against 228 pF), so most ends gain,
but the long buffered hops into the centre station lose up to 9.5 ps. The flow's worst slack of
+10.5 ps at the router's extraction thus covered the largest loss by about 1 ps. The flow must
keep at least 10 ps of setup at its own extraction for sign-off to pass, and sign-off's slack is
the figure of record. The port-register skew at SS is 28.7 ps against a bound of 33.4 ps. Both
margins rest on the reorder SRAMs' clock taken three buffers late, the repair price of 20 and the
ECO stage's trials, and the top's timing has moved by tens of ps with small changes of the lane's
views (``runs/ept_tile_route.rst``). The DRC check ran its deck on a fifth of the die's windows,
and paths and power that involve an SRAM rest on its typical-only model and are estimates. The
comparison ran the layout tool's timer on the flow's final database with each set of parasitics;
sign-off's timer was not run on the router's parasitics.

A probe on the release database looked for a way to time the flow on sign-off's extraction. The
layout tool's own extraction gives the same resistor network with any of its options, and
``-max_res 2500`` merges pieces along the whole net rather than only in series (worst +8.40 ps,
still up to 11.7 ps off sign-off on the 50 worst ends). OpenROAD's extractor run with sign-off's
commands on the flow's ``final.def`` (the kit's via resistances set on V1 to V9,
``define_process_corner -ext_model_index 0``, ``extract_parasitics`` with the kit's rules) writes
a parasitics file equal to sign-off's but for its header, in 57 s on one thread, and the layout
tool's timer reads it at +6.00 ps worst, within 0.3 ps of sign-off on the 50 worst ends. Timing
the final and ECO stages on that extraction would let the ECO stage repair against what sign-off
reads. It is not yet part of the flow; nets that a repair adds would need a second extraction.

A trial of that ECO stage ran on a copy of the release build (not committed): the stage read
OpenROAD's extraction of ``12_filled`` before its repair and of ``13_eco`` for its closing report,
and its SRAM clock trials followed the setup repair. Timed on OpenROAD's extraction of the new
``final.def``, setup at SS rose from +6.0 to +10.7 ps (the queue's capture into the centre station
+11.6 ps), hold at FF stayed +12.3 ps and the router left no violation, with 213 hold buffers
removed and 19 cells resized. The stage took 3 minutes 52 seconds instead of 2 minutes 8 seconds.
The layout tool's own extraction then reads +0.5 ps on a reorder SRAM's write data that
sign-off's reads at +13.0 ps, so the final stage would have to time on the same extraction. The
sign-off command was not run on that trial.


Release 1.1 record run
----------------------

A clean clone of commit ``f375148``, standing next to the project's locked limits, ran ``make
signoff SIGNOFF_FLAGS=--record``. Both levels built with layouts byte for byte those of the working
build (the top's ECO DEF has sha256 ``d7e7d208...``). The lane gave ``SIGNOFF PASS ept_lane: 28
passed``. Its power reads 75.07 mW against 76.96 mW before, because the lane's workload runs inside
the top's testbench, whose activity the top's changes moved; the lane's RTL, layout and views are
those of release 1.0. The top's first run was killed by the machine's memory limit while two
further DRC runs and flat timing ran beside it. The top's sign-off alone then ran again in the same
clone, in 1 hour 42 minutes::

    SIGNOFF PASS ept_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=72315 cell_area_um2=16519 wire_length_um=1.2305e+06 power_mw=428.04
             setup_slack_ns=0.021043 hold_slack_ns=0.011179 timed_endpoints=89972
    PASS  slack     setup/func/SS  0.021043 ns, mem_rsp_data[36] to u_store.u_mem_if.response_data[36]
                    hold/func/FF   0.011179 ns, u_rob.u_output_buffer.out_data[104] to out_data[194]/SI
    PASS  clocks    port_skew/func/SS/clk  0.017596 ns (at most 0.03335); 0 of 776 port registers over
                    slew/func/TT  31.649 ps (at most 60), u_rob.u_queue.row_data[483]; 0 of 20480 pins over
    PASS  power     each ept_lane counts with the 75.07 mW of its own run
    PASS  ir        1.5843% on VDD, 2.00% on VSS (at most 2.4)
    PASS  drc       0 violations of the deck's 258 rules on the sampled windows
    PASS  mutants   30 of 30, control 20 of 20

The record check was not applicable, since the run wrote its figures to ``runs/signoff.csv``. The
top's own power is 428.04 mW less the four lanes at 75.07 mW, 127.8 mW, against 207.9 mW in
release 1.0. The clock-pin slew at TT is 31.6 ps against 28.7 ps in 1.0, on an output queue
register beside the reorder SRAMs. The project's checks of the first make command passed, save
``check-targets``, which read the top's report that the killed run had not written; run again in
the same clone after the top's sign-off, it passed (drop 1.58% and 2.00% at the top with 0.32% and
0.40% in the lane, at most 3%). The release run with the release bars has not been made.

Release 1.1: slack record of the bounded leaves
-----------------------------------------------

Commit ``8bccd69`` bounds the clock tree's leaves to 40 registers (``runs/ept_tile_route.rst``,
section Release 1.1: clock-pin slew). It moved the top's setup slack by 16.8 ps, more than the
record check's 2% of the period, so a clean clone of commit ``173c6d5`` built both levels with
``make lane-route tile-final`` (10 minutes 47 seconds; the top's final DEF has sha256
``ec0d4802...``, that of the working build, and the lane's that of release 1.0) and ran
``signoff run signoff/ept_tile.toml --only slack --record`` (22 minutes 46 seconds)::

    PASS  slack        42 of 42 items passed, 1365 s
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.667 setup_slack_ns=0.03782 hold_slack_ns=0.010952
    SIGNOFF PARTIAL ept_tile (not signed off)

The other figures of ``runs/signoff.csv`` stay those of the record run of ``f375148``. On the
working build the router's wire length of the top moved by +1.2% and its design area by +0.02%;
power was not measured before the release run. Sign-off's clock check on the working build read a
clock-pin slew of 26.064 ps at TT (``u_rob.u_queue.row_data[812]``, at most 60) and a port-register
skew of 0.0097541 ns at SS (at most 0.03335).

Release 1.1 release run
-----------------------

With ``signoff/pending`` empty and ``runs/signoff.csv`` renewed for the bounded clock leaves, a
clean clone of commit ``054aa5a``, standing next to the project's locked limits, ran ``make signoff
SIGNOFF_FLAGS=--release`` with an empty home folder. The one make command built both levels from
RTL to GDS, ran the two sign-off runs with the release bars and then the project's checks, in 151
minutes 37 seconds. The top's final DEF has sha256 ``ec0d4802...``, that of the slack record's clone
of ``173c6d5`` and of the working build, and the lane's is that of release 1.0. The lane gave
``SIGNOFF PASS ept_lane: 29 passed`` (``runs/ept_lane_signoff.rst``) and the top, whose last check
ended 7,050 s after it began::

    SIGNOFF PASS ept_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: synth_cells=72315 die_area_um2=2.0201e+05 cell_area_um2=16554 wire_length_um=1.2449e+06
             power_mw=430.98 period_ns=0.667 setup_slack_ns=0.03782 hold_slack_ns=0.010952
             timed_endpoints=89972 exceptions=18 excepted_endpoints=372 max_delays_ns=0.667
    PASS  slack        42 of 42 items passed
            setup/func/SS  0.03782 ns, mem_rsp_data[71] to u_store.u_mem_if.response_data[71]
            hold/func/FF   0.010952 ns
    PASS  clocks       16 of 16 items passed
            slew/func/TT   26.064 ps (at most 60), u_rob.u_queue.row_data[812]; 0 of 20480 pins over
            port_skew/func/SS/clk  0.0097541 ns (at most 0.03335); 0 of 776 port registers over
    PASS  power        4 of 4 items passed      (431 mW, each ept_lane counted at 75.07 mW)
    PASS  ir           2 of 2 items passed      (1.5847% on VDD, 2.0006% on VSS, at most 2.4)
    PASS  routing      6 of 6 items passed      (0 rule violations, 0 opens of 111674 nets)
    PASS  drc          3 of 3 items passed      (the deck ran on 412 of the die's 2058 windows)
    PASS  mutants      2 of 2 items passed      (30 of 30, control 20 of 20)
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed

The record check compared each main figure with ``runs/signoff.csv``: the cell area read 16,554
um2 against the 16,519 um2 of the record run of ``f375148`` (within 330), the wire length and the
power within their 2% too, and the slack figures equalled those that the clone of ``173c6d5``
recorded. The top's own power is 430.98 mW less the four lanes at 75.07 mW, 130.7 mW, against
207.9 mW in release 1.0. The project's checks then ran in the same make command and all passed::

    pass  equiv           both levels' last netlists equivalent to the RTL
    pass  check-scan      every chain shifts
    pass  check-xprop     every control output known after reset, both levels
    pass  flat-timing     func SS setup +25.74 ps, func FF hold +11.27 ps, shift SS setup +307.33 ps
    pass  bank-table      448 of 448 stages meet setup and hold
    pass  budget-table    every port group of the four lanes timed and met
    pass  check-targets   SLVT 10.3% (lane), 18.0% (top), 12.3% (tile); M7 2560 of 7631 tracks
                          reserved (33.5%), unused; drop 1.90% VDD and 2.40% VSS over both levels

The bank table and the lane budgets table of this run are committed with the release commit named
in their first lines. ``make handoff`` then collected the hand-off views in the same clone.

DRC beyond one draw
-------------------

Sign-off's DRC check runs the kit's deck on a draw of 412 of the top's 2,058 windows of about 10
um. Beyond the release run's own draw, the check ran alone on the same layout with four further
seeds, each as ``signoff run signoff/ept_tile.toml --only drc --seed N -j J --out FOLDER`` in the
working build, whose top DEF is byte for byte the release run's (sha256 ``ec0d4802...``) and whose
GDS the same merge script streamed from it. Each run checks the GDS against the database (wires,
vias, pins and cells) and then runs the deck's 258 rules on its windows.

============================ ========= ============ ======================= ==========
Run                          Windows   Violations   Markers of stock rules  Time
============================ ========= ============ ======================= ==========
release run (its own draw)   412       0            317,817                 in the run
seed 1 (``-j 4``)            412       0            319,417                 3,210 s
seed 2 (``-j 4``)            412       0            321,788                 3,207 s
seed 3 (``-j 3``)            412       0            317,935                 4,457 s
seed 4 (``-j 5``)            412       0            320,207                 3,057 s
============================ ========= ============ ======================= ==========

The markers of stock rules lie in the 18 rules that the kit's own blocks break as well, which
sign-off counts and does not judge. The draws may overlap one another; the number of distinct
windows that the runs cover together was not counted. Seeds 1 and 2 ran beside the slack record
and the release run's first hour, seed 3 beside the release run's top checks and seed 4 beside its
project checks, its hand-off and a run of the CI command on a clean clone of ``054aa5a``, which
passed in 27 minutes 28 seconds.

Release 1.2 record run
----------------------

A clean clone of ``66af824`` ran ``make signoff SIGNOFF_FLAGS=--record`` in 170 minutes, beside a
CI run of the same commit. The lane passed (``runs/ept_lane_signoff.rst``, section Release 1.2: the gated lane);
the top failed two checks, both on the shift mode's newly timed scan enable::

    SIGNOFF PASS ept_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ept_tile (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, antenna, rebuilt, faults, record
    pass  equiv  check-scan  check-xprop  bank-table  budget-table  check-targets
    FAIL  flat-timing

- crossings: ``unlisted/shift: 9 crossings with no [[crossing]] entry: rst_n (asynchronous) to
  u_reset_main.stage[2] (clk), ...``. The reset crossings were listed for the functional mode
  alone; with ``scan_en`` no longer constant in the shift mode they appear there too. Both reset
  entries now hold in both modes.
- slack: ``setup/shift/SS: -3.4734 ns, scan_en to u_reg_block.u_port.cross_wdata[12]$_DFFE_PP_/SE;
  93 of 65011 endpoints miss``. ``scan_en`` was timed against ``clk`` alone, so its 3.0 ns reached
  the 93 scan flops of ``clk_reg`` as a crossing under the 667 ps bound between the clocks. Its
  paths to ``clk_reg`` are now bounded by the 10 ns shift period instead. Timing it against each
  clock with false paths between the copies, the first mend, passed the slack check but failed the
  early check's crossing bound and exception match in a CI run, and was replaced. The same 93 ends
  failed flat timing's two shift sessions.

On a working build with both changes and the ECO stage's trim at 15 ps (``runs/ept_tile_route.rst``,
section Release 1.2: the top on the gated lane), sign-off's ``slack`` and ``crossings`` checks
passed (42 of 42 and 9 of 9) and flat timing passed in all four sessions. No clean clone has built
that commit yet.

The record run's other figures, against release 1.1's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``054aa5a``)
     - 1.2 record (``66af824``)
   * - setup at SS, functional
     - +37.8 ps
     - +13.96 ps
   * - hold at FF
     - +10.95 ps
     - +10.94 ps
   * - clock-pin slew at TT
     - 26.06 ps
     - 26.86 ps
   * - port-register skew at SS
     - 9.75 ps
     - 12.73 ps
   * - mean clock arrival at SS
     - 330.2 ps
     - 382.7 ps
   * - tile power in the workload
     - 430.98 mW
     - 223.76 mW
   * - top's own power (tile less lanes)
     - 130.7 mW
     - 130.9 mW
   * - static IR drop VDD, VSS
     - 1.58, 2.00%
     - 1.26, 1.26%
   * - top's cells (logic), placed
     - 72,128, 108,062
     - 72,128, 106,958
   * - top's cell area
     - 16,554 um2
     - 16,521 um2
   * - routed wire
     - 1,244,885 um
     - 1,262,481 um
   * - flat timing setup, hold
     - +25.74, +11.27 ps
     - +11.22, +11.47 ps
   * - bank stages met
     - 448 of 448
     - 448 of 448

The tile draws 223.76 mW with each lane at its own run's 23.20 mW, against the 1.2 target of at
most 315 mW. The DRC deck ran on 412 of the top's windows with no violation. ``runs/signoff.csv``
now holds this run's figures.

Record run of the mended top
----------------------------

Three faults of the top's RTL were mended after the record run of ``66af824`` (review rows D1 to
D3), and the top was laid out again with the registers that drive several lanes kept in the
centre (``runs/ept_tile_route.rst``, section The top on the mended RTL). A clean clone of
``38da4f7``, beside the locked limits and with an empty home folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` in 3 hours 34 minutes, the first 45 minutes beside a run of the CI command
on another clone of the same commit, which passed in 45 minutes 29 seconds::

    SIGNOFF PASS ept_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ept_tile: 30 passed; not applicable: frozen, antenna, rebuilt, record
    pass  equiv  check-scan  check-xprop  flat-timing  bank-table  budget-table  check-targets
    pass  check-quiesce  check-lane-reset

The lane's final DEF is the same as the record run of ``66af824`` (sha256 ``d15246ef...``), and
its figures are unchanged. The top's lines::

    PASS  crossings    9 of 9 items passed
    PASS  slack        42 of 42 items passed
          setup/func/SS 0.014762 ns, u_lane0/res_data[44] to u_rob.g_lane[0].u_result.row_data[172]
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk 0.013311 ns (at most 0.03335); slew/func/TT 24.52 ps
    PASS  ir           drop/VDD 1.0741 %, drop/VSS 1.1397 % (at most 2.4)
    PASS  drc          the deck ran on 412 of the die's 2058 windows, 0 violations
    PASS  faults       1 of 1: main_ready_unsynchronized caught by crossings:reset/u_reset_main_edge.stage*
    PASS  exceptions   3 of 3 (18 exceptions)

The fault that returns the register port's unsynchronized reading of the main reset was caught by
the crossing check, as intended. Flat timing read +6.92 ps of setup at SS and +9.78 ps of hold at
FF in the functional mode, and 448 of 448 bank stages met.

.. list-table:: The top against release 1.1 and the earlier record run
   :header-rows: 1

   * - Figure
     - 1.1 (``054aa5a``)
     - record (``66af824``)
     - record (``38da4f7``)
   * - setup at SS, functional
     - +37.8 ps
     - +13.96 ps
     - +14.76 ps
   * - hold at FF
     - +10.95 ps
     - +10.94 ps
     - +11.04 ps
   * - clock-pin slew at TT
     - 26.06 ps
     - 26.86 ps
     - 24.52 ps
   * - port-register skew at SS
     - 9.75 ps
     - 12.73 ps
     - 13.31 ps
   * - mean clock arrival at SS
     - 330.2 ps
     - 382.7 ps
     - 372.1 ps
   * - tile power in the workload
     - 430.98 mW
     - 223.76 mW
     - 223.68 mW
   * - top's own power (tile less lanes)
     - 130.7 mW
     - 130.9 mW
     - 130.9 mW
   * - static IR drop VDD, VSS
     - 1.58, 2.00%
     - 1.26, 1.26%
     - 1.07, 1.14%
   * - top's cells (logic), placed
     - 72,128, 108,062
     - 72,128, 106,958
     - 71,786, 112,151
   * - top's cell area
     - 16,554 um2
     - 16,521 um2
     - 16,603 um2
   * - routed wire
     - 1,244,885 um
     - 1,262,481 um
     - 1,440,697 um
   * - flat timing setup, hold
     - +25.74, +11.27 ps
     - +11.22, +11.47 ps
     - +6.92, +9.78 ps
   * - bank stages met
     - 448 of 448
     - 448 of 448
     - 448 of 448

Setup at sign-off, +14.76 ps, and flat setup, +6.92 ps, miss the +20 ps and +15 ps targets of
releases 1.1 and 1.2; every sign-off check passes. ``runs/signoff.csv`` now holds this run's
figures.

Record run of the sized centre region
-------------------------------------

The floorplan of ``94fec0d`` sizes the region of the registers that drive several lanes to those
registers, so that the centre holds the crossbar again (``runs/ept_tile_route.rst``, section The
centre region sized to its registers). A clean clone of ``f91d17f``, beside the locked limits and
with an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--record`` in 3 hours 22 minutes, with
the lane's sign-off beside the top's layout and the project's checks beside the top's sign-off, and
beside it a CI run of the same commit (passed in 43 minutes 18 seconds) and two DRC runs::

    SIGNOFF PASS ept_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ept_tile: 30 passed; not applicable: frozen, antenna, rebuilt, record
    pass  equiv  check-scan  check-xprop  flat-timing  bank-table  budget-table  check-targets
    pass  check-quiesce  check-lane-reset

The top's final DEF is byte for byte that of the working build (sha256 ``33375194...``). A later
run of the CI command alone, on a clean clone of ``a617042`` with an empty home folder, passed in 26
minutes 0 seconds; the top's layout took 10 minutes of it, against 26 before the sized region,
whose ECO stage tried and undid 253 hold-buffer removals. The record's lines::

    PASS  slack        42 of 42 items passed
          setup/func/SS 0.020089 ns, hold/func/FF 0.010513 ns
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk 0.019024 ns (at most 0.03335); slew/func/TT 27.073 ps
    PASS  ir           drop/VDD 0.96814 %, drop/VSS 1.0629 % (at most 2.4)
    PASS  drc          the deck ran on 412 of the die's 2058 windows; 320461 markers in 17 stock rules
    PASS  faults       1 of 1 items passed

Flat timing read +18.91 ps of setup at SS and +8.09 ps of hold at FF in the functional mode, and
448 of 448 bank stages met (``runs/ept_tile_bank_table.csv``).

.. list-table:: The top before and after the sized centre region, both clean clones' record runs
   :header-rows: 1

   * - Figure
     - ``38da4f7``
     - ``f91d17f``
   * - setup at SS, hold at FF, sign-off
     - +14.76, +11.04 ps
     - +20.09, +10.51 ps
   * - flat timing, setup SS and hold FF
     - +6.92, +9.78 ps
     - +18.91, +8.09 ps
   * - flat timing's worst setup end
     - the memory response's inputs
     - lane 1's result words into the result buffer
   * - port-register skew at SS, clock-pin slew at TT
     - 13.31 ps, 24.52 ps
     - 19.02 ps, 27.07 ps
   * - mean clock arrival at SS
     - 372.1 ps
     - 402.3 ps
   * - static IR drop VDD, VSS
     - 1.07, 1.14%
     - 0.97, 1.06%
   * - tile power in the workload (top's own)
     - 223.68 mW (130.9)
     - 222.52 mW (129.7)
   * - top's cells (logic), placed, and cell area
     - 71,786, 112,151, 16,603 um2
     - 71,786, 107,798, 16,078 um2
   * - routed wire
     - 1,440,697 um
     - 1,278,345 um

DRC beyond one draw on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC check ran alone with two further seeds on the working build, whose top DEF is the
record run's and whose GDS ``strmcmp`` found equal to the record run's (the files differ only in
their time stamps), each as ``signoff run signoff/ept_tile.toml --only drc --seed N -j 3 --out
FOLDER``:

============================ ========= ============ ======================= ==========
Run                          Windows   Violations   Markers of stock rules  Time
============================ ========= ============ ======================= ==========
record run (its own draw)    412       0            320,461 (17 rules)      in the run
seed 1                       412       0            323,870 (17 rules)      6,015 s
seed 2                       412       0            320,798 (16 rules)      5,941 s
============================ ========= ============ ======================= ==========

Seeds 3 and 4 were started and stopped after 110 windows each, so that the record could land; they
are not counted. ``scripts/drc_windows.py``, run with ``$PYTHON_EXE`` on the three folders, gave::

    1236 window checks cover 666 distinct windows

so the top's DRC on this layout rests on 666 of its 2,058 windows, 32% of the die. The draws share
more windows than independent draws of a fifth would (about 260 of 412 for each pair), so further
seeds add fewer new windows each.
