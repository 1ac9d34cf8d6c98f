Kaleidoscope-EPT design review
==============================

The architecture was reviewed against the requirements before design work began. Each finding below
was shown with a concrete failing case, and the architecture was fixed. Rows R1 to R19 come from
that review and rows S1 to S3 from a second review of the revised interface. Bench runs are named by
their plusargs and belong to the top-level testbench. A layout check that has not yet run is marked
so.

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
     - ``test=stalls`` with ``+ready=random``, and an RTL assertion that the queue never
       overflows
   * - R2
     - A hot row read in every bag keeps one bank of each group busy. Once the free staging words
       lie only in those banks, a returned beat has no bank to go to and is lost, and its lane
       waits forever.
     - serious
     - The write takes a read bank, and that read is answered with a retry that the lane sends again.
     - ``test=retry``, which must show retries
   * - R3
     - With 127 bags in flight the tile still accepts beats, and two beats of single-lookup bags
       start eight bags against one free reorder slot, overwriting live slots.
     - serious
     - A beat is accepted only while at least eight slots are free.
     - ``test=fill`` with ``+ready=late``, and an RTL assertion that no live slot is reallocated
   * - R4
     - A matrix word arriving during projection has no write slot in a single-port SRAM without a
       write mask. Bags dispatched before a tier-map or staging-split change run with the new
       values, and a split change invalidates staged words.
     - serious
     - These writes and hot-row loads quiesce the lanes and the store, apply, and resume. Tier
       maps live in the ``clk`` domain.
     - ``test=config``
   * - R5
     - The tile left reset with preset credits, so a narrow lookup right after reset could send a
       request before the controller had left reset. The row never returns and the reorder
       buffer's head blocks the tile.
     - serious
     - The tile leaves reset with no credits and the controller grants them.
     - ``test=memory`` with ``+mem=late``
   * - R6
     - Bumps fed as single points on a 40 um grid, at the lanes' power density, give about 3.5% of
       drop at the top alone, over the top's share.
     - serious
     - Checkerboard bumps, each feeding its rail over a 20 um pad footprint, a split of 2.4% for
       the top and 0.6% for the lane, and M7 straps that reach the lanes' M6 pins in every
       orientation.
     - sign-off drop check at both levels, not yet run
   * - R7
     - About 1,050 east-west nets had to cross over bank group W on M6, 80% of its raw tracks
       before supply straps.
     - serious
     - A 2:1 select in each pair channel so that 256 return wires leave a group, arms of 110 um
       with routing strips, the centre free of macros, the reorder buffer in the east arm.
     - global route of the first top floorplan, not yet run
   * - R8
     - The outer part of the east arm was an empty gap between lanes 1 and 3, far wider than the
       12 um allowed for a plain channel.
     - serious
     - The reorder buffer and its write scheduler fill it. Its fit at the first outline is open
       (*Kaleidoscope-EPT specification*, section Floorplan sizes).
     - floorplan check, not yet run
   * - R9
     - At C = 16 a 16-element row takes 64 cycles, and the lanes need well over the limit of 4.2
       cycles per bag on the workload.
     - serious
     - C of at least 32, with projection overlapped with pooling. A cell count that points below
       32 goes back to a design review before C changes.
     - first synthesis record, not yet run, and ``test=workload``
   * - R10
     - The kit's SRAM model ORs each write into the old word and drives X when not enabled, so a
       reused reorder slot or staging word reads back the OR of old and new data.
     - minor
     - The project's overwrite model behind the SRAM wrapper, named as the macro's model.
     - ``test=workload`` and ``test=fill``, which reuse slots and staging words, and a unit test
       of the model, not yet run
   * - R11
     - The beats of one memory request could not be told apart.
     - minor
     - A request's beats return contiguously and in order, and requests may return in any order.
     - ``test=memory`` with ``+mem=late``, whose memory model reorders requests, and an RTL
       assertion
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
     - ``test=reset_main``, ``test=reset_reg`` and ``test=reset_both``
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
     - ``test=config``, with a load while ``bag_ready`` is low
   * - R16
     - The reserved M7 share depended on where the bands started. At a width of 440 um a pattern
       that starts late gives 35 bands, 32.6% of the tracks.
     - minor
     - The first band starts at the west edge, and the check counts reserved tracks.
     - M7 check, not yet run
   * - R17
     - The lane outline was off the row and site grid, so mirrored copies would not keep their
       rails and tracks.
     - minor
     - An even number of 0.27 um rows and a whole number of sites.
     - floorplan check, not yet run
   * - R18
     - The top's cell estimate left out the hold buffers on the SRAM inputs, about five for each
       input or up to 14,000 cells.
     - minor
     - The top's estimate counts them, and the pair channels leave room for them.
     - cell count of the first placement, not yet run
   * - R19
     - The longest store hop is about 280 um, not 250 um, and the lanes need about 3.2 cycles per
       bag at C = 64, not 2.75.
     - minor
     - The figures are corrected.
     - per-bank latency and slack table from flat timing, not yet run, and ``test=workload``
   * - S1
     - If the HBM controller leaves reset before the tile, it grants its initial credits while the
       tile is still in reset. The tile then holds no credits, sends no request, and the first
       narrow lookup hangs the tile.
     - serious
     - The tile drives ``mem_link_ready``. The controller grants its initial credits only after it
       sees ``mem_link_ready`` high, and the tile ignores credits while it is low.
     - ``test=memory`` with ``+mem=early``
   * - S2
     - A configuration write that stops dispatch in the middle of a bag waits for the lanes to
       drain, but the lane holding that bag cannot finish it without its last lookup, so the tile
       hangs.
     - serious
     - The front end stops at a bag boundary. It keeps taking lookups until the current bag's
       last one has gone, and only then holds back the following bags.
     - ``test=config``, with a write between the two beats of a six-lookup bag
   * - S3
     - With ``bag_ready`` registered before use, the tile advances one cycle late, so a beat is
       lost when the consumer drops ready and repeated when it raises it. A registered ready on
       the lanes' result path fails the same way.
     - serious
     - A two-entry output buffer driven by the unregistered ``bag_ready``, with a registered ready
       back to the queue. Credits in place of a ready on ``res_*`` and ``lkp_*``.
     - ``test=stalls``
