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

The third run, on the lane with M5 straps at 2.7 um and its clock buffers on the straps (commit
``aa41470`` and later), passed ir at 0.32% on VDD and 0.40% on VSS, gatesim (the bench's resets now
fall at power-up and its assertions start after reset) and structure (the three unread inputs are
listed with their reason), but failed electrical: twelve pins of the scan enable tree had 332 ps of
slew against 320, behind one INVx1 that the repairs had passed by as a constant net. The ECO stage
now repairs that tree with scan_en free. The fourth run signed the lane off::

    SIGNOFF PASS ept_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.03262 hold_slack_ns=0.014619 power_mw=76.622 synth_cells=70536 die_area_um2=28781

Its figures stand in ``runs/signoff.csv`` (written with ``--record``). The mutants check passed
with 30 of 30 drawn mutants caught and 17 of 20 in control logic (the bars are 26 and 14); the
three control survivors were each applied by hand and every port logged over all twelve runs.
``beat_valid`` with ``tag_read`` stuck at 1 (reader, line 309) changes nothing at the ports after
reset: the case needs a stage marked narrow with no read, which only the first reset cycles hold.
The inverted ``grants == 3'd4`` (projection, line 241) delays the result register's early release,
and ``releasing`` stuck at 0 (reader, line 119) delays a hot read by a cycle when its bank is being
released; both change only timing that the interface leaves free (bags of two 16-element narrow
rows take 10.0 cycles instead of 8.0 under the first, the workload 4.000 under both).

============ ========== ========== ======== ========= ========== ==========
Run          Setup      Hold       DRC      LVS       IR (VSS)   Electrical
============ ========== ========== ======== ========= ========== ==========
first        +30.6 ps   +14.7 ps   stale    stale     1.61%      fail
second       +31.8 ps   +15.6 ps   0        pass      1.39%      pass
third        +32.6 ps   +14.6 ps   0        pass      0.40%      fail
fourth       +32.6 ps   +14.6 ps   0        pass      0.40%      pass
fifth        +32.6 ps   +14.6 ps   0        pass      0.40%      pass
============ ========== ========== ======== ========= ========== ==========

The fifth run signed off the lane as a clean checkout builds it (commit ``f472432``; its layout and
views are byte for byte those of the clean build of commit ``085f163``), with the RTL whose bag
output stations each have their own ready::

    SIGNOFF PASS ept_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.032622 hold_slack_ns=0.014619 ir_drop_pct=0.404 power_mw=76.622 synth_cells=70536

The lock check was not applicable in that run only because the checkout stood outside the project
folder; ``signoff lock`` in the project passes. The fourth run's layout, built on an ECO that had
read sign-off's extraction of an earlier run, gave the same figures.


Sixth run: the outline goal and the narrow-row rate
---------------------------------------------------

The locked limits now hold the lane's outline at freeze as a goal (die area 28,780 to 28,781 um2).
The sixth run (commit ``bf14936`` on the layout of the clean build, with the testbench of the
narrow-row check below not yet committed) passed 28 checks, the goal among them (28,781 um2), and
failed only ``record``, since the two new bench figures were not yet in ``runs/signoff.csv``::

    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_narrow_row_cycles_16, bench_narrow_row_cycles_32
    figures: bench_cycles_per_bag=4 bench_narrow_row_cycles_16=16 bench_narrow_row_cycles_32=32 ... setup_slack_ns=0.032622 hold_slack_ns=0.014619

Three control mutants of the lane had survived the earlier runs. The testbench's workload run now
ends with 64 bags of eight 16-element rows and 64 bags of eight 32-element rows, each after a
drain, and measures a lane's cycles for a row at the ports (``narrow_row_cycles_16`` 16.000 and
``narrow_row_cycles_32`` 32.000 against 64·d/C = 16 and 32). The mutants check then catches 18 of
20 control mutants (was 17) and 30 of 30 over all modules; the top's stays at 30 of 30 and 20 of
20.

============================================================== ================ =====================================
Mutant                                                         Result           Reason
============================================================== ================ =====================================
101: ``grants == 3'd4`` inverted in the projection's           caught           a 16-element row takes 20 cycles
``result_leaving``                                                              (``narrow_row_cycles_16`` 20.000)
93: ``tag_read[STAGES-1]`` stuck at 1 in the reader's          survives,        differs only during a reset or after
``beat_valid``                                                 proven           one shorter than 8 cycles, where it
                                                               equivalent       writes row-buffer data that is
                                                                                rewritten before any use
110: ``releasing[slot_bank[s]]`` stuck at 0 in the reader's    survives,        a hot lookup waiting for a bank that
``slot_free``                                                  shown different  a drain releases launches its read one
                                                                                cycle later; results and order are
                                                                                unchanged
============================================================== ================ =====================================

``scripts/prove_mutant.py`` applies a patch from ``tests/cases/mutants/`` to a copy of the lane and
compares the copy with the lane in a miter, both from a start of zeros, the lane held in reset for
its first 16 cycles and every later reset at least 16 cycles long (the specification's minimum is
96). For mutant 93 the proof closed in about 6 minutes (latch correspondence, then property-directed
reachability); with resets of only 2 cycles the same flow finds a difference at step 4, so the miter
sees the mutation. Two parts of that proof rest on reading the RTL rather than on the tool:
``res_data`` is left out of the comparison, since only the datapath drives it and equal
``row_landed`` and ``x_read`` registers make it equal, and the returned data word is one free bit
copied to all 128, since each data bit takes its own path through the row buffer. With the full
word the proof had not finished after 30 minutes and was stopped (undecided). For mutant 110 the
proof was stopped undecided after 29 minutes; a bounded run with hot lookups only found a 31-step
trace (16 steps in reset) in which the lane drives ``st_req_valid`` one cycle later. Catching it
would take a check of the hot-row rate at bag switches or of the lane's port timing, which the
bench does not have; it stays a listed survivor.

With the bench's narrow-row check committed, the seventh run (commit ``657578e``, with
``--record``) gave ``SIGNOFF PASS ept_lane: 27 passed`` and wrote the two new figures and the
workload's power (76.94 mW) to ``runs/signoff.csv``. The lane's GDS was then merged again from the
same DEF (same geometry, a new time stamp), and the eighth run, on that file, gave ``SIGNOFF PASS
ept_lane: 28 passed`` with the record compared. Both ran in a checkout outside the project
folder, so the lock check was not applicable; the lane's layout is that of every clean build
since ``c9f3da8``.

Release run
-----------

A clean clone of commit ``16eb723`` ran ``make signoff SIGNOFF_FLAGS=--release``
(``runs/ept_tile_signoff.rst``, section Release run), beside the project's locked limits. The lane
gave::

    SIGNOFF PASS ept_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=70536 die_area_um2=28781 cell_area_um2=12742 wire_length_um=5.1358e+05
             power_mw=76.942 period_ns=0.667 setup_slack_ns=0.032622 hold_slack_ns=0.014619
    PASS  lock         2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  drc          3 of 3 items passed      (the deck ran on 61 of the die's 304 windows)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 183 of 50841 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            note: survivor 93 (control): ... 'tag_read[STAGES-1]' stuck at 1
            note: survivor 110 (control): ... 'releasing[slot_bank[s]]' stuck at 0
    PASS  record       17 of 17 items passed

The lock check compared the locked limits for the first time in a full run of the lane; the outline
goal passed at 28,781 um2. Sign-off's comparison of the RTL with the netlist rests partly on random
simulation, since 183 compare points in the MAC columns' products were not proven there. The
project's equivalence check in the same run (``make equiv``) proved the whole routed lane netlist
equal to the RTL with the scan enable low. Mutant 110 is caught
by the later testbench below.

Hot-row rate and mutant 110
---------------------------

The workload run now ends with a third section after the 32-element one: 64 pairs of a bag of two
hot rows and a bag of ten, then a drain. A lane's bag of two ends as the bag before it starts to
drain, so the next bag needs that accumulator bank in the drain's first cycle. The testbench
measures a lane's cycles for a hot row as for narrow rows, over whole rounds of two bags a lane,
prints ``hot_row_cycles`` and fails the run above 4 (one 128-bit beat a cycle, from the
specification's section Throughput).

========================== ============ ============================= =========================
Run                        ``hot_row_   Workload run                  Mutants check
                           cycles``
========================== ============ ============================= =========================
RTL                        4.000        passes (66,669 cycles,        lane: 30 of 30, control
                                        was 65,825)                   19 of 20 (was 18)
mutant 110 applied         4.083        fails: "a lane takes 4.083    caught by
                                        cycles for a 64-element row,  ``test=workload``
                                        more than 4"
========================== ============ ============================= =========================

The sign-off command ran its bench and mutants checks on a checkout of ``16eb723`` with the new
testbench: the lane caught 110 and keeps one control survivor, 93, which is proven equivalent under
the specified reset length (above). The top stays at 30 of 30 and 20 of 20. The bench check runs
the twelve runs in 17.8 s (limit 40 s). Runs of the ``bench`` and ``power`` checks alone with
``--record`` then wrote ``bench_hot_row_cycles`` at both levels and the power of the longer workload
(76.96 mW a lane, 515.91 mW the tile with each lane at its full run's 76.94 mW) to
``runs/signoff.csv``. The check relies on the lane reaching exactly 4.000 over whole rounds; the
mutant reads 2% above that. A front end that lost a cycle would exceed it as well, since with hot
rows only the request stream and the four lanes each carry one row a cycle.


Release 1.1 record run
----------------------

The lane of release 1.1 is that of release 1.0. A clean clone of commit ``f375148`` ran ``make
signoff SIGNOFF_FLAGS=--record`` and gave ``SIGNOFF PASS ept_lane: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, with setup +32.6 ps and hold +14.6 ps as before.
The lane's power now reads 75.07 mW (76.96 mW before): the lane's workload runs inside the top's
testbench, and the top's clock gates and write register changed that run's activity. The lane's
bench file list gained the top's two new RTL files, without which its bench could not build the
top (commit ``f375148``).

Release 1.1 release run
-----------------------

A clean clone of commit ``054aa5a`` ran ``make signoff SIGNOFF_FLAGS=--release``
(``runs/ept_tile_signoff.rst``, section Release 1.1 release run). The lane, whose final DEF is
byte for byte that of release 1.0, gave::

    SIGNOFF PASS ept_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=70536 cell_area_um2=12742 wire_length_um=5.1358e+05 power_mw=75.071
             setup_slack_ns=0.032622 hold_slack_ns=0.014619 timed_endpoints=68260
    PASS  clocks       slew/func/TT 29.097 ps (at most 60); port_skew/func/FF/clk 0.0077521 ns
    PASS  ir           0.32014% on VDD, 0.40043% on VSS (at most 0.6)
    PASS  drc          the deck ran on 61 of the die's 304 windows, 0 violations
    PASS  mutants      30 of 30, control 19 of 20 (survivor 93, proven equivalent under the
                       specified reset length)
    PASS  record       18 of 18 items passed

Release 1.1: where the lane's power goes
----------------------------------------

Release 1.1's lane draws 75.07 mW in the workload run by sign-off's power check (routed lane of
the release run of ``054aa5a``, its own activity of lane 0, typical corner). Its own cells split as
below, and the split adds up to sign-off's five figures (power, clock, sequential, combinational,
macro) to the microwatt:

========================================== ========== =========
Kind                                       Power (mW) Share (%)
========================================== ========== =========
weight SRAMs, clock pin in enabled cycles        1.74       2.3
weight SRAMs, clock pin in idle cycles          14.39      19.2
weight SRAMs, other Liberty power                0.55       0.7
weight SRAMs, assumed 2.5 mW a macro            10.00      13.3
clock tree                                      13.26      17.7
registers                                       30.49      40.6
combinational logic                              3.30       4.4
added cells (path buffers, hold, remapped)       1.34       1.8
total                                           75.07     100.0
========================================== ========== =========

========== ========= ===== =========== ========== ===== =====
Unit (mW)  registers logic added cells clock tree SRAMs total
========== ========= ===== =========== ========== ===== =====
ports           0.57  0.01        0.64                   1.22
queue           5.41  0.01        0.02                   5.44
scanner         0.08  0.01        0.00                   0.09
reader          0.48  0.03        0.02                   0.53
tracker         0.05  0.00                               0.05
projection      9.08  1.29        0.29                  10.67
weights         1.03  0.09        0.05            26.68 27.84
pool           11.09  1.80        0.25                  13.14
formatter       2.70  0.06        0.02                   2.78
scan                              0.04                   0.04
clock tree                                  13.26       13.26
total          30.49  3.30        1.34      13.26 26.68 75.07
========== ========= ===== =========== ========== ===== =====

The weight SRAMs are enabled in 10.78% of the cycles, and the macro's Liberty charges 2.69 pJ a
cycle at its clock pin whether it is enabled or not, so 14.39 mW, a fifth of the lane, is clock
edges of idle SRAMs. The registers take 30.49 mW although the workload loads most of them
rarely. ``make lane-loads`` runs the workload with a counter bound into every lane and gives, for
each register group, the share of cycles in which its load condition holds (for a group without a
load enable, the share in which any of its bits changes), as the mean of the four lanes over
66,568 cycles each. The power column is the group's own flops on lane 0:

.. list-table::
   :header-rows: 1
   :widths: 40 10 22 16 12

   * - Registers
     - Flops
     - Load condition
     - Loads
     - Power (mW)
   * - pool accumulators (8 slices of 672)
     - 5,376
     - write select of the slice
     - 0.56% a slice
     - 9.32
   * - queue entries, lookup fields
     - 1,664
     - a lookup written
     - 1.12%
     - 2.89
   * - queue entries, staging notice fields and flags
     - 1,408
     - a notice or a lookup
     - 0.63 to 1.73%
     - 2.50
   * - MAC columns, weight, product and sum
     - 2,880
     - none (changes)
     - 9.8 to 11.9%
     - 5.45
   * - projection result register
     - 1,344
     - copy
     - 0.44%
     - 2.32
   * - projection row buffer and ring
     - 512
     - beat; start or launch
     - 0.63%; 10.1%
     - 0.93
   * - weight store's output register
     - 512
     - none (changes)
     - 11.91%
     - 1.00
   * - pool addends and read selects
     - 720
     - none (changes)
     - 69.7%; 10.4%
     - 1.70
   * - formatter stages before the port registers
     - 1,312
     - none (changes)
     - 3.25%
     - 2.41
   * - port registers, reset, reader, scanner, tracker, control
     - 983
     - various
     -
     - 1.97
   * - total
     - 16,711
     -
     - 7.31%
     - 30.49

The four lanes agree within 0.25 points but for the pool's two banks, which alternate between
lanes (0.46 to 0.66% a slice). The addends change in 70% of cycles because they take the store's
return bus whether or not a beat is for this lane. These loads decide the gates of release 1.2
(*Kaleidoscope-EPT specification*, section Clock gating in the lane). The power rests on the SRAM's
typical-only model and on the 2.5 mW a macro, and the activity comes from a run without cell
delays, so glitch power is left out; the clock tree is not split by unit. The tables are printed by
these commands, in a clone of ``054aa5a`` with its release build and sign-off's power check run
again into ``so-lane-power`` (``signoff run signoff/ept_lane.toml --only power --out so-lane-power``,
which gave the release run's figures byte for byte)::

   lef=$FLOW_HOME/platforms/asap7/lef
   python3 scripts/repair_classes.py --synth build/ept_lane/synth.v --def build/ept_lane/final.def \
     --lef $lef/asap7_tech_1x_201209.lef --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef $lef/fakeram_256x128.lef --stage placement=build/ept_lane/6_placed.def \
     --stage "clock tree=build/ept_lane/7_clock.def" --stage "repair after the tree=build/ept_lane/8_repair.def" \
     --stage "repair at global route=build/ept_lane/9_global.def" --stage "detailed route=build/ept_lane/10_routed.def" \
     --stage "repair on extracted wires=build/ept_lane/11_route_repair.def" --stage ECO=build/ept_lane/13_eco.def \
     --cells-out build/ept_lane/cells.tsv
   python3 scripts/power_split.py --instances so-lane-power/power/instances.tsv --report so-lane-power/report.json \
     --limits signoff/ept_lane.limits.toml --cells build/ept_lane/cells.tsv \
     --activity so-lane-power/activity/activity.tcl --sram-liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib
   make lane-loads LOADS_POWER=so-lane-power/power/instances.tsv

Release 1.2: the gated lane
---------------------------

The lane of release 1.2 clocks its weight SRAMs and 91 register groups through clock gates
(*Kaleidoscope-EPT specification*, section Clock gating in the lane). Three whole runs of sign-off
on working builds led to the record run.

The first failed the bench in every run on an assertion of the weight store's output register,
``!read_edge[k] |=> row_word === $past(row_word)``, at 537 ns: the simulator that sign-off runs
samples a register on a gated clock after its update at the same edge, so the property misfired
on a correct design, which the other simulator passed. The two assertions on that register's own
value were removed (review row G5). The same run failed electrical, since ``scan_en`` now switches
in the shift mode and met logic without a port buffer, and slack in the shift mode, where three to
nineteen scan flops missed hold from ``scan_en`` by up to 39 ps. The second run, with the port
buffer, passed all but the record (the power had fallen from 75.07 to 23.18 mW) and the
constraint check, which held every shift-mode port to a minimum external delay of zero against
the 1 ns given to ``scan_en``. The ECO stage now repairs the hold from ``scan_en`` with the shift
mode's budget instead (commit ``66af824``).

The record run, a clean clone of ``66af824`` with ``make signoff SIGNOFF_FLAGS=--record``, gave
``SIGNOFF PASS ept_lane: 28 passed`` (record not applicable) on a final DEF with sha256
``d15246ef...``. Release 1.1 against 1.2, both by sign-off (1.1: release run of ``054aa5a``):

=================================== ============== ==============
Figure                              1.1            1.2
=================================== ============== ==============
power in the workload               75.07 mW       23.20 mW
setup at SS (both modes)            +32.6 ps       +29.9 ps
hold at FF (both modes)             +14.6 ps       +15.06 ps
clock-pin slew at TT                29.10 ps       23.15 ps
port-register skew at SS, TT, FF    6.1, 6.8, 7.8  9.8, 8.1, 8.3 ps
                                    ps
clock arrival at SS (mean)          192.0 ps       236.3 ps
synthesized cells                   70,536         61,774
cells (logic), placed               69,753, 77,077 61,030, 76,602
utilization                         64.3%          63.9%
static IR drop VDD, VSS             0.32, 0.40%    0.22, 0.23%
routed wire                         513,576 um     496,741 um
mutants all, control                30/30, 19/20   29/30, 18/20
=================================== ============== ==============

The port-register skew stays 23.5 ps inside sign-off's bound of 33.35 ps. The mean clock arrival
rose by 44 ps: each register gate sits high in the tree, 157 ps before its last register at the
clock stage, with a tree of its own behind it, and the free registers are balanced to those trees.

By kind and unit, on the record run's lane and its own sign-off power check (same commands as for
1.1, with ``so-lane-power`` replaced by the record run's sign-off folder):

========================================== ======== ========
Kind (mW)                                  1.1      1.2
========================================== ======== ========
weight SRAMs, clock pin in enabled cycles      1.74     1.74
weight SRAMs, clock pin in idle cycles        14.39     0.00
weight SRAMs, other Liberty power              0.55     0.54
weight SRAMs, assumed 2.5 mW a macro          10.00    10.00
clock tree                                    13.26     3.55
clock gates                                             0.15
registers                                     30.49     3.75
combinational logic                            3.30     2.47
added cells (path buffers, hold, remapped)     1.34     1.01
total                                         75.07    23.20
========================================== ======== ========

========== ========= ===== =========== =========== ========== ===== ===== =========
Unit (mW)  registers logic added cells clock gates clock tree SRAMs total 1.1 total
========== ========= ===== =========== =========== ========== ===== ===== =========
ports           0.58  0.07        0.50                               1.16      1.22
queue           0.02  0.01        0.01        0.02                   0.06      5.44
scanner         0.08  0.00        0.00                               0.09      0.09
reader          0.48  0.04        0.03                               0.55      0.53
tracker         0.05  0.00                                           0.06      0.05
projection      1.53  1.40        0.22        0.05                   3.20     10.67
weights         0.21  0.03        0.09        0.04            12.28 12.64     27.84
pool            0.39  0.87        0.05        0.04                   1.35     13.14
formatter       0.38  0.05        0.02        0.01                   0.46      2.78
scan                              0.09                               0.09      0.04
clock tree                                               3.55        3.55     13.26
total           3.75  2.47        1.01        0.15       3.55 12.28 23.20     75.07
========== ========= ===== =========== =========== ========== ===== ===== =========

A gated SRAM's clock pin now gets 10.78% of the edges of ``clk``, exactly its enabled cycles, so
its idle cycles cost nothing. ``make lane-loads`` on the record run's netlist gives each gated
group the share of cycles in which its gates are open, which is the share in which its flops are
clocked:

====================================== ====== ===== ======= ========== ==========
Registers                              Flops  Gates Clocked Power (mW) 1.1 (mW)
====================================== ====== ===== ======= ========== ==========
pool accumulators (8 slices of 672)     5,376    32   0.56%      0.148       9.32
queue entries, lookup fields            1,664    16   0.11%      0.004       2.89
queue entries, notice fields and flags  1,408  same   0.11%      0.003       2.50
MAC columns, weight, product and sum    2,880    24  10.13%      0.937       5.45
projection result register              1,344     4   0.44%      0.053       2.32
projection row buffer; ring               512   2;1 0.32%;       0.151       0.93
                                                     10.14%
weight store's output register            512     4  10.42%      0.173       1.00
pool addends and read selects             720     4   4.49%      0.168       1.70
formatter stages                        1,312     4   2.57%      0.096       2.41
free clock (ports, reset, reader,         989     0    100%      2.016       1.97
scanner, tracker, control)
total                                  16,717    95   8.77%      3.749      30.49
====================================== ====== ===== ======= ========== ==========

The free registers now draw more than half of the registers' power, 0.39 mW of it in
``response_data_q`` and 0.32 mW in the reader's tags, which take the store's return bus every
cycle. The 1.2 figures rest, as 1.1's, on the SRAM's typical-only model, the 2.5 mW a macro and a
run without cell delays.

Release 1.2: DRC beyond one draw
--------------------------------

Sign-off's DRC check ran its deck on 61 of the lane's 304 windows in the record run (43,695
markers in 12 rules that stock blocks break too, not judged, and no violation). Its ``drc`` check
alone then ran four times on the same layout (final DEF ``d15246ef...``), each with its own seed
and output folder (``signoff run signoff/ept_lane.toml --only drc --seed N --out ...``):

==== ========= ========== ================================== ===========
Seed Windows   Violations Stock markers not judged (rules)   Result
==== ========= ========== ================================== ===========
1    61 of 304 0          42,156 (12)                        PASS
2    61 of 304 0          44,090 (10)                        PASS
3    61 of 304 0          42,739 (11)                        PASS
4    61 of 304 0          41,950 (11)                        PASS
==== ========= ========== ================================== ===========

Sign-off's report does not list the windows that a run drew, but each run leaves the windows' GDS
files in its folder. ``scripts/drc_windows.py`` names each window by the extent of its fin shapes,
rounded to 1 um, and fails on a folder without window files or on two files of one run that it
cannot tell apart (it failed on a folder of release 1.1 whose window files had been removed). Run
with ``$PYTHON_EXE`` on the five folders, it gave::

   305 window checks cover 175 distinct windows

so the lane's DRC of release 1.2 rests on 175 of its 304 windows, 58% of the die.

Record run of ``38da4f7``
-------------------------

The clean clone's record run of ``38da4f7``, with the top's three mended faults
(``runs/ept_tile_signoff.rst``, section Record run of the mended top), built the same lane: its
final DEF has the same sha256 (``d15246ef...``) as the record run of ``66af824``, and sign-off
read the same figures::

    SIGNOFF PASS ept_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
          setup/func/SS +29.9 ps, hold/func/FF +15.06 ps, power 23.20 mW, slew/func/TT 23.15 ps,
          port_skew/func/SS/clk 9.81 ps (at most 33.35), drop 0.23%, 61,030 cells, 63.9%

Record run of ``f91d17f``
-------------------------

The clean clone's record run of ``f91d17f``, whose top keeps the registers that drive several lanes
in a square sized to them (``runs/ept_tile_route.rst``, section The centre region sized to its
registers), built the same lane again (final DEF sha256 ``d15246ef...``). Its sign-off ran while
the top was laid out and read the same figures, so the lane's row of ``runs/signoff.csv`` is
unchanged::

    SIGNOFF PASS ept_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=61774 cell_area_um2=12624 wire_length_um=4.9674e+05 power_mw=23.204
             setup_slack_ns=0.029939 hold_slack_ns=0.01506 timed_endpoints=85282 exceptions=1
