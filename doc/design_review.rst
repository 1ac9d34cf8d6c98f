Kaleidoscope-EPT design review
==============================

The architecture was reviewed against the requirements before design work began. Each finding below
was shown with a concrete failing case, and the architecture was fixed. Rows R1 to R19 come from
that review, rows S1 to S3 from a second review of the revised interface, row M1 from the protocol
model check (*Kaleidoscope-EPT specification*, section Protocol model check), row L1 from the
routed top's timing, and rows T1 to T12 from a review of the changes for release 1.1 of the top
(the reorder buffer's place, clock gates on the top's SRAMs, the reorder buffer's late clock, a
station on the lanes' result buses, the ECO stage's extraction). That review read documents,
RTL, scripts and the kit's tables and ran nothing; its figures are estimates. Rows G1 to G7 come
from a review of the clock gating planned for the lane of release 1.2, held before its RTL was
written; it read the plan, the lane's RTL, constraints and clock scripts and ran the timer on a
three-cell netlist of a gate and two flops. Rows D1 to D3 are faults of the top's RTL found after
the release 1.2 candidate had been laid out. Bench runs are named by their plusargs and belong to
the top-level testbench.
``make model`` runs the protocol models. A cover that does not exist yet is marked not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle ``bag_ready`` stall lands the next quad of the reorder buffer on an output
       register that still holds the previous one, and the SRAM cannot hold its output. Turning
       read cycles into write cycles while ready is low leaves a consumer that waits for
       ``bag_valid`` waiting forever.
     - serious
     - An output queue of four beats, with reads started by room in the queue, counting reads in
       flight, whatever ``bag_ready`` is.
     - ``test=stalls`` with ``+ready=random +req=random``, an RTL assertion that the queue never
       overflows, and the reorder buffer model of ``make model``
   * - R2
     - A hot row read in every bag keeps one bank of each group busy. Once the free staging words
       lie only in those banks, a returned beat has no bank to go to and is lost, and its lane
       waits forever.
     - serious
     - The write takes a read bank, and that read is answered with a retry that the lane sends again.
     - ``test=retry`` with ``+mem=reorder +latency=10``, in which two lanes keep the staging pool
       full while the others read hot rows in the bank 0s, with the coverage of the lane's retry
       branch (103 retried reads in that run, 11 of them of staged words), the store's unit bench,
       and the memory link model of ``make model``
   * - R3
     - With 127 bags in flight the tile still accepts beats, and two beats of single-lookup bags
       start eight bags against one free reorder slot, overwriting live slots.
     - serious
     - A beat is accepted only while at least eight slots are free, or nine while a beat waits in
       the parse queue, since eight are one too few then.
     - ``test=fill`` with ``+ready=late``, which fills the buffer four times, each time meeting the
       limit with a different count of free slots, an RTL assertion that no live slot is
       reallocated, and the reorder buffer model of ``make model``
   * - R4
     - A matrix word arriving during projection has no write slot in a single-port SRAM without a
       write mask. Bags dispatched before a tier-map or staging-split change run with the new
       values, and a split change invalidates staged words.
     - serious
     - These writes and hot-row loads quiesce the lanes and the store, apply, and resume. Tier
       maps live in the ``clk`` domain.
     - ``test=config`` with ``+ready=hold``
   * - R5
     - The tile left reset with preset credits, so a narrow lookup right after reset could send a
       request before the controller had left reset. The row never returns and the reorder
       buffer's head blocks the tile.
     - serious
     - The tile leaves reset with no credits and the controller grants them.
     - ``test=memory`` with ``+mem=late``, and the memory link model of ``make model``
   * - R6
     - Bumps fed as single points on a 40 um grid, at the lanes' power density, give about 3.5% of
       drop at the top alone, over the top's share.
     - serious
     - Checkerboard bumps, each feeding its rail over a 20 um pad footprint, a split of 2.4% for
       the top and 0.6% for the lane, and M7 straps that reach the lanes' M6 pins in every
       orientation.
     - sign-off ir check at both levels: lane 0.32% and 0.40%, top 1.64% and 2.05% with the bumps
       as sources (run records *Lane sign-off* and *Top sign-off*)
   * - R7
     - About 1,050 east-west nets had to cross over bank group 3 (west) on M6, 80% of its raw
       tracks before supply straps.
     - serious
     - A 2:1 select in each pair channel so that 256 return wires leave a group, arms of 110 um
       with routing strips, the centre free of macros, the reorder buffer in the east arm.
     - global route of the first top floorplan, with its congestion picture
       ``runs/ept_tile_congestion.png``
   * - R8
     - The outer part of the east arm was an empty gap between lanes 1 and 3, far wider than the
       12 um allowed for a plain channel.
     - serious
     - The reorder buffer and its write scheduler fill it. The lane is 189 um wide, so that the
       east arm holds group 1 and the reorder buffer as four standing pairs.
     - ``make check-floorplan``
   * - R9
     - At C = 16 a 16-element row takes 64 cycles, and the lanes need well over the limit of 4.2
       cycles per bag on the workload.
     - serious
     - C of at least 32, with projection overlapped with pooling. A cell count that points below
       32 goes back to a design review before C changes.
     - the first lane synthesis, about 70,500 cells at C = 64 (*Kaleidoscope-EPT specification*,
       section Sizing parameter), and ``test=workload``
   * - R10
     - The kit's SRAM model ORs each write into the old word and drives X when not enabled, so a
       reused reorder slot or staging word reads back the OR of old and new data.
     - minor
     - The project's overwrite model behind the SRAM wrapper, named as the macro's model.
     - ``test=workload`` and ``test=fill``, which reuse slots and staging words, and the store's
       unit bench. A unit test of the model alone is not yet run.
   * - R11
     - The beats of one memory request could not be told apart.
     - minor
     - A request's beats return in order, with no beat of another request between them, and
       requests may return in any order.
     - ``test=memory`` with ``+mem=late`` and ``test=retry`` with ``+mem=reorder +latency=10``,
       whose memory model reorders requests, an RTL assertion in the memory interface, and the
       memory link model of ``make model``
   * - R12
     - The bag output had no frame marker.
     - minor
     - ``bag_last`` on the fourth beat.
     - the output checker of every bench run
   * - R13
     - A main reset in the middle of a register handshake could repeat the access.
     - minor
     - Every access completes its handshake once and its effect is all or nothing, and ``clk``
       registers read zero while ``clk`` is in reset.
     - ``test=reset_main`` with ``+mem=late``, ``test=reset_reg``, ``test=reset_both``, and
       ``test=crossing`` with ``+clk_ns=2.5``, in which the main side takes a request after a
       register reset has cut it and the initiator has moved its address
   * - R14
     - Malformed lookups and overlong bags had no defined outcome.
     - minor
     - The lookup contributes zero and a sticky ``STATUS`` bit is set. The staging split is
       clamped.
     - ``test=malformed``
   * - R15
     - A hot-row load that waited for the reorder buffer to drain could deadlock with a consumer
       that withholds ``bag_ready``.
     - minor
     - The quiesce waits for the lanes and the store only.
     - ``test=config`` with ``+ready=hold``, which holds ``bag_ready`` low through every register
       write, loads included
   * - R16
     - The reserved M7 share depended on where the bands started. At a width of 440 um a pattern
       that starts late gives 35 bands, 32.6% of the tracks.
     - minor
     - The first band starts at the west edge, and the check counts reserved tracks.
     - ``make check-floorplan``, which counts the reserved tracks and holds the top's wires clear
       of the bands
   * - R17
     - The lane outline was off the row and site grid, so mirrored copies would not keep their
       rails and tracks.
     - minor
     - An even number of 0.27 um rows and a whole number of sites.
     - ``make check-floorplan``
   * - R18
     - The top's cell estimate left out the hold buffers on the SRAM inputs, about five for each
       input or up to 14,000 cells.
     - minor
     - The top's estimate counts them, and the pair channels leave room for them.
     - the top's cell count: 71,756 synthesized, 2.6 times the estimate, within the ceiling;
       6,461 hold buffers after the ECO stage (*Top: first routes*)
   * - R19
     - The longest store hop is about 280 um, not 250 um, and the lanes need about 3.2 cycles per
       bag at C = 64, not 2.75.
     - minor
     - The figures are corrected.
     - per-bank latency and slack table from flat timing (``make bank-table``, all 448 stages
       meet), and ``test=workload``
   * - S1
     - If the HBM controller leaves reset before the tile, it grants its initial credits while the
       tile is still in reset. The tile then holds no credits, sends no request, and the first
       narrow lookup hangs the tile.
     - serious
     - The tile drives ``mem_link_ready``. The controller grants its initial credits only after it
       sees ``mem_link_ready`` high, and the tile ignores credits while it is low.
     - ``test=memory`` with ``+mem=early``, whose controller also pulses ``mem_req_credit`` while
       ``mem_link_ready`` is still low after the release, and the memory link model of
       ``make model``
   * - S2
     - A configuration write that stops dispatch in the middle of a bag waits for the lanes to
       drain, but the lane holding that bag cannot finish it without its last lookup, so the tile
       hangs.
     - serious
     - The front end stops at a bag boundary. It keeps taking lookups until the current bag's
       last one has gone, and only then holds back the following bags.
     - ``test=config`` with ``+ready=hold``, with a write between the two beats of a six-lookup
       bag, and the memory link model of ``make model``
   * - S3
     - With ``bag_ready`` registered before use, the tile advances one cycle late, so a beat is
       lost when the consumer drops ready and repeated when it raises it. A registered ready on
       the lanes' result path fails the same way.
     - serious
     - A two-entry output buffer driven by the unregistered ``bag_ready``, with a registered ready
       back to the stage before it (row L1). Credits in place of a ready on ``res_*`` and
       ``lkp_*``.
     - ``test=stalls`` with ``+ready=random +req=random``, and the reorder buffer model of
       ``make model``
   * - M1
     - A controller that goes on returning owed credit pulses after a main reset until the tile
       has left reset has them counted as new credits, and then drops the request that the tile
       sends against them as it enters its own reset.
     - serious
     - A rule for the environment: the controller falls silent within the tile's minimum main
       reset less the wire latency (*Kaleidoscope-EPT interface*, section Start-up).
     - ``test=memory`` with ``+mem=late`` and with ``+mem=early`` and ``test=reset_main`` with
       ``+mem=late``, whose controller runs on for 40 cycles of each mid-traffic main reset with
       credits owed, the memory model's check that it falls silent within 96 cycles, and the
       memory link model of ``make model``
   * - L1
     - The output queue, both stations and the port buffer moved on one registered ready from the
       port buffer at the west edge, which had to reach the queue at the east end in the same
       cycle. The placer kept all four stages together near the centre, 230 um from the reorder
       SRAMs, and a top built from a clean checkout missed setup by 62.8 ps.
     - serious
     - Each station is a two-entry stage like the port buffer, whose registered ready goes back
       one stage only, and the output queue stands in a region beside the reorder SRAMs.
     - ``test=stalls`` with ``+ready=random +req=random``, the reorder buffer model of
       ``make model`` (a station that moves without the next one's ready fails it), and the
       routed top's runs in the run record *Top: first routes*
   * - T1
     - With the SRAMs' clock gates as sinks of the main tree, each SRAM is clocked one gate delay
       (about 30 ps at SS, 17 ps at FF) after the registers around it. Stage 2 to 3 of the store
       (bank port register to SRAM) had 16.8 to 18.6 ps of hold at FF in release 1.0, so most of
       the 2,208 bank SRAM inputs would need more hold buffers. Release 1.0's clock stage also
       disconnected every SRAM clock pin and hung it on the tree, which would take the gates out
       of the SRAMs' clock paths while every bench run still passed.
     - serious
     - Each gate joins the branch above the leaf buffer of its nearest register in that leaf
       buffer's place and drives its SRAM's clock pin alone, so the SRAM keeps 1.0's arrival. The
       clock stage stops when an SRAM's clock pin is not driven by a gate.
     - The routed runs of release 1.1 in the run record *Top: first routes*, the bank table's
       stage 2 to 3 hold at FF (``make bank-table``), sign-off's slack check in both modes, and
       ``make equiv``, which fails on a netlist with a gate bypassed. No bench run covers this
       case.
   * - T2
     - The gate's enable decides whether the SRAM's edge of a read or a staging write happens, but
       the bank table's stage 2 to 3 ended only at the macro's pins. The enable carries the
       stager's write select, which starts the store's tightest stage (13.4 ps at SS in 1.0), and
       it must settle one gate delay earlier than the macro's own pins.
     - serious
     - Stage 2 to 3 of flat timing and of the bank table also ends at each bank's gate enable.
     - ``make bank-table`` and ``make flat-timing``. ``make check-flat-gate-bad`` gives only the
       bank gates' enables 300 ps: flat timing and all 64 bank stages 2 to 3 then fail, each on a
       gate's ``ENA`` pin (seen on the top of commit ``8bccd69``).
   * - T3
     - A small gate driving the SRAM's 25 fF clock pin gives 67 to 153 ps edges at SS, over the
       60 ps limit, and the flow's clock-pin slew report reads only pins named ``CLK``.
     - serious
     - The gate is ``ICGx8DC_ASAP7_75t_SL``, 39 to 44 ps at SS on one SRAM pin by the kit's
       tables.
     - Sign-off's clock check, and the flow's report of the SRAMs' ``clk`` pins after the clock
       and final stages (``report_sram_clock_pin_slew``): 28.9 to 38.3 ps at SS on the top's
       final layout with leaves of at most 40 registers.
   * - T4
     - Taking off the three buffers that clocked the reorder SRAMs late reopens the miss of their
       write data (up to 43.3 ps in 1.0's runs), which leave one register through 226 ps of
       select and buffers and then cross 150 to 220 um. Placement regions cannot make it up: the
       result buffers need about 4,300 um2, against about 2,300 um2 of strips beside the SRAMs.
     - serious
     - The scheduler registers the written quad at the write decision and the SRAMs take their
       write data from that register (RTL change after freeze, latencies unchanged).
     - All twelve bench runs, the assertion that the register holds the written lane's quad in
       every write (seen to fail when the register takes the quad a cycle late), ``make equiv``,
       and the routed runs of release 1.1.
   * - T5
     - The ECO stage's trial of smaller SRAM clock buffers cannot act on a gated SRAM and skipped
       it without a message; it timed only the functional mode and measured no slew.
     - minor
     - The trial is gone; no SRAM clock is changed after the tree.
     - The ECO stage's log.
   * - T6
     - A gate's test enable held at 1 in the shift mode passes no edge in the timer, so the SRAMs
       would be unclocked in the flow's and flat timing's shift sessions while sign-off times them.
     - minor
     - The test enable is tied low. The SRAMs make random accesses while the chains shift, as
       before.
     - Sign-off's slack check in the shift mode and the shift sessions of ``make flat-timing``.
   * - T7
     - A gate inside ``ept_sram`` would change the lane, whose weight store uses the same wrapper,
       and a gate written as a latch and an AND is not the kit's cell.
     - minor
     - The top's own wrapper ``ept_sram_gated`` holds the kit's gate cell and ``ept_sram``; the
       macro keeps its own enable. The lane's RTL files are unchanged.
     - The lane's synthesized netlist, byte for byte that of release 1.0; ``make equiv``,
       ``make check-scan`` and ``make check-xprop``; sign-off's bench, gatesim and rtl checks.
   * - T8
     - With the gates, an idle SRAM gets no edge and keeps its last read word where the model
       drove X, so read data taken a cycle late would look correct in the bench.
     - minor
     - RTL assertions tie each use of read data to a read edge of its SRAM: the bank pair's
       output register, the group's return, the reorder buffer's read and its output queue's
       capture at the top, and in the lane the weight store's merged write-back and the columns'
       capture of a weight row.
     - ``make check-t8-bad``: eight copies of the RTL that take read data late or drop a read's
       enable, each failing its named assertion in a unit bench. One of them, a bank that skips
       its enable on a repeated address, passes all twelve bench runs without the assertions.
       All twelve bench runs pass with them, in both simulators.
   * - T9
     - At one bag every four cycles the reorder SRAMs are enabled in every cycle, so their gates
       save nothing at the rated rate, and the power target behind the RTL change stood in no
       document.
     - minor
     - The reorder SRAMs keep their gates: the workload enables them in about 4.4% of its
       cycles. The top's power target (200 mW) is in the specification's Targets and Status.
     - Sign-off's power check on the routed top and its per-instance table.
   * - T10
     - A station on a lane's credited result bus must be a plain register stage with a reset
       valid, with a station on the credit too where the hop exceeds 280 um, and the reorder
       buffer model must gain it.
     - minor
     - No station was added: the write register removed the need.
     - Not applicable.
   * - T11
     - The reason first given for keeping the reorder buffer east, that group W could not move
       outward within the store latency, is wrong: the bank table leaves 90 ps or more on group
       W's stages. Macros at the west arm's outer end would stand in front of the west edge's M4
       pins and port registers, and the east arm's outer end would become a plain channel far
       wider than 12 um. The one shorter place, the reorder buffer at the east arm's inner end and
       group E outside it, misses group E's stage 2 to 3 by about 20 ps.
     - minor
     - The reorder buffer stays at the east arm's outer end, for the pin and channel reasons.
     - ``make check-floorplan`` and ``make bank-table``.
   * - T12
     - The release's own targets (cells, area, setup) were set without a trial build.
     - minor
     - Each target is reported against the runs that measure it, and a target that three
       attempts miss is listed with its best figure.
     - Sign-off's figures and ``make check-targets``, with the run named in the record.
   * - G1
     - With most of the lane's registers behind gates, the clock stage would hang each weight
       SRAM's gate beside its nearest register, often a gated one such as the weight store's
       output register. The SRAM would then get an edge only when that register's gate opened,
       so a matrix word's read and write and the first read of every pass would be lost, and
       timing would not show it.
     - serious
     - The SRAMs' gates join the branch above the leaf of the nearest register whose clock
       reaches the port through buffers alone, and the clock stage stops if an SRAM's gate is
       clocked through another gate.
     - The lane's clock stage log (989 registers on free branches, each SRAM gate on a root
       branch) and sign-off's gate-level bench on the routed lane.
   * - G2
     - Both levels' shift-mode constraints held ``scan_en`` at 1 by case analysis. The timer
       passes no clock through a gate whose test enable is a constant 1 (seen on the three-cell
       netlist: the flop behind the gate has no timed path), so about 15,700 registers of each
       lane would drop out of shift timing, at the lane and in flat timing.
     - serious
     - ``scan_en`` is timed in the shift mode of both levels instead, like the ports that the
       tester holds, and its port gets a buffer and a tree. Both the shift and the functional
       paths into each scan flop are then timed at the shift clock, and the ECO stage repairs
       the hold from ``scan_en`` with the shift mode's budget. Flat timing fails on any endpoint
       without a check and any register clock pin that no clock reaches, in every session.
     - Sign-off's slack check in the shift mode at both levels, and the shift sessions of
       ``make flat-timing``; ``make check-flat-unchecked-bad`` shows the flat check failing on
       constraints that leave the register port's registers without a clock.
   * - G3
     - The floorplan check traced a flop's clock through buffers only, so every chain of the
       gated lane would fail its one-clock test.
     - minor
     - The check follows a clock through gates, and requires ``scan_en`` as the test enable of
       every gate before registers.
     - ``make check-floorplan`` and ``make check-floorplan-bad``.
   * - G4
     - The stitcher ends each chain on the scan flop nearest the pin, which could be a gated
       register, while the chain ends are port registers whose skew sign-off bounds.
     - minor
     - Chains start and end on flops of the free clock.
     - Sign-off's port-register skew check in both modes.
   * - G5
     - The proposed assertions tied the columns' capture to the weight store's read edge but not
       to what the output register loaded, so gating it with the SRAM's enable, one edge early,
       would pass them.
     - minor
     - Assertions on the output register's own value were written and removed: the simulator
       that sign-off runs samples a register on a gated clock after its update at the same edge,
       so they failed on the correct design. Such a fault is caught by the lockstep comparison
       (G6) and by the bench's data checks, which a copy gated one edge early fails.
     - ``make lane-lockstep`` and the lane's unit bench.
   * - G6
     - The equivalence check proves the netlist equal to the gated RTL only, so a wrong gate
       enable would be on both sides, and the four-state reset check opens no gate.
     - minor
     - Each lane of the bench runs in lockstep with release 1.1's lane, on the same inputs, and
       the first difference at the outputs stops the run.
     - ``make lane-lockstep`` (all twelve runs) and ``make check-lockstep-bad`` (three faults in
       gate enables, each seen to differ).
   * - G7
     - Moving the gated SRAM wrapper breaks four file lists, two sentences of the specification
       become false (the only clock gates being the top's, the chains not depending on gates),
       and the project's SRAM model drives X on every edge without an enable, holding its word
       only because the gate removes those edges.
     - minor
     - The file lists and the specification are corrected.
     - The benches, ``make check-t8-bad`` and the specification.
   * - D1
     - With finished bags in all but a few reorder slots and ``bag_ready`` held low, a write that
       quiesces while the last old bag is open never completes: the beat that closes the bag
       needs eight free slots to be admitted, and the consumer waits for the write's
       acknowledge.
     - serious
     - While a quiesce waits for an open bag, the front end admits a beat whenever it holds none,
       and a lookup that starts a bag is parsed only while a slot is free.
     - ``make check-quiesce`` (127 and 128 bags started, the last open) and ``make
       check-faults-bad``; the assertion ``no_live_slot_reused``
   * - D2
     - The main reset's fall reached the register port's state machine asynchronously to
       ``clk_reg``, so its flops could take it on different edges, leaving the port hung or a cut
       write applied after the reset.
     - serious
     - Two more flops of ``clk_reg`` bring the assertion into the domain before the port reads it.
     - Sign-off's crossing check, whose entry for the main reset requires five stages, and its
       fault that restores the old structure
   * - D3
     - The four lanes each registered the asynchronously falling main reset, so they could enter
       reset on different edges and a cut ``MATRIX`` write could land in some lanes only.
     - serious
     - The main domain and the lanes take their reset from the last flop of the main reset's
       synchronizer, whose first flop alone is cleared at once, so they enter reset on an edge of
       ``clk``.
     - ``make check-lane-reset`` (lane 1's reset delayed by 0.25 and 0.45 ns, 120 cuts each), ``make
       check-faults-bad``
