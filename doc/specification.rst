Kaleidoscope-EPT specification
==============================

Kaleidoscope-EPT is the embedding projection tile of the recommendation inference accelerator.
It takes bags of embedding lookups from the sequencer, reads each row from a resident row store or
from HBM, projects narrow rows to 64 elements, pools each bag into 64 sums and returns the bags to
the MLP engine in request order as BF16 values. The tile is built in ASAP7 for a main clock of
1.5 GHz. It has two levels, the top ``ept_tile`` and four copies of one hardened lane
``ept_lane``, and it holds 36 SRAM macros.

Rows come in three widths by access frequency, all as INT8 with one power-of-two scale for each
table and tier. Hot rows of 64 elements stay resident in a row store of sixteen banks at the top.
Rows of 32 and 16 elements are read from HBM and staged in the same banks. The front end assigns
each bag whole to one of four lanes. A lane reads its rows through a time-multiplexed crossbar,
pools hot rows directly and projects narrow rows to 64 elements through an INT8 matrix of their
table before it pools them. Narrow rows take longer, so bags finish out of order, and a reorder
buffer at the top returns them in request order. Tier maps and matrices are loaded over a
register port on its own clock.

The ports, the register map and the outcome of each case in which requests meet are specified in
*Kaleidoscope-EPT interface*. This document describes the design and derives its sizes and
margins. Apart from the first synthesis cell counts in `Sizing parameter`_, no result of
synthesis, layout or sign-off appears here. Those figures are kept in the run records, each with
the run that made it.


Place in the chip
-----------------

The chip carries 32 tiles, one for each pseudo-channel of its HBM3 stack. A pseudo-channel has
32 data pins at 6.0 Gb/s, which is 192 Gb/s or one 128-bit beat every 667 ps. The main clock runs
at that beat rate, so the tile's memory link carries at most one beat per cycle and the tile needs
no rate adaptation between the link and its row store.

The sequencer and the MLP engine sit beside the tile's west edge. The HBM controller's port for
the tile's pseudo-channel lies across the die, to the south. The register port comes in at the
north edge, and the chip's network crosses the whole tile on the M7 tracks that the tile leaves
free.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Value
   * - main clock ``clk``
     - 667 ps (1.5 GHz)
   * - register clock ``clk_reg``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
   * - scan shift clock
     - 10 ns (100 MHz), on ``clk`` and on ``clk_reg``
   * - modes
     - functional (``func``) and scan shift (``shift``)
   * - corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF
   * - clock uncertainty
     - 20 ps for setup, 8 ps for hold
   * - on-chip variation
     - 5% early and late, and 10% on the SRAMs, whose model has a typical view only
   * - external delay of ``req_*`` and ``bag_*``
     - 270 ps of ``clk`` (sequencer and MLP engine adjacent, west edge)
   * - external delay of ``mem_*``
     - 365 ps of ``clk`` (HBM controller across the die, south edge)
   * - external delay of ``reg_*``
     - 1.6 ns of ``clk_reg`` (north edge)
   * - external delay of other ports in the functional mode
     - 41% of the period of their clock
   * - external delay of every port in the shift mode
     - 3.0 ns
   * - port drive and load
     - inputs driven by ``BUFx4_ASAP7_75t_L``, outputs loaded with at least 5 fF
   * - threshold voltage mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - outline
     - rectangular, aspect ratio at most 1.2
   * - lane utilization
     - 64%, fixed at RTL freeze
   * - plain channels between lanes
     - at most 12 um wide
   * - routing layers
     - lanes M1 to M6, top M1 to M7 with one third of the M7 tracks left free over the whole tile,
       M8 and M9 for supply
   * - static IR drop
     - 3% per rail, with 2.5 mW for each active SRAM macro
   * - row-store access
     - at most 7 cycles from a lane's request register to its data register, for every bank
   * - throughput
     - at most one bag every four cycles at the bag output, and on average at most 4.2 cycles
       per bag on the workload run
   * - power of the top's own logic
     - at most 200 mW on the workload run, the lanes not counted (from release 1.1)
   * - power of a lane and of the tile
     - at most 45 mW a lane and 315 mW the tile on the workload run, each lane counted at its own
       run's figure (from release 1.2)


Units
-----

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - register block
     - ``ept_reg_block``
     - Holds the ``clk_reg`` port and its four-phase handshake, answers ``ID`` and passes the
       other accesses to the ``clk`` domain through request and acknowledge synchronizers.
   * - front end
     - ``ept_front_end``
     - Parses request beats one lookup slot per cycle, looks up the tier map, allocates a reorder
       slot at the start of each bag, assigns each bag to a lane and dispatches its lookups. It
       asks the store for each narrow row as it is dispatched, holds the tier maps and the other
       ``clk`` registers, quiesces the tile for configuration writes and drives the matrix words
       to the lanes.
   * - store
     - ``ept_store``
     - Contains the memory interface (credits, staging reservation, requests), the stager, the
       sixteen row-store banks with their crossbar and stations, the staging free lists and the
       hot-row loader.
   * - reorder buffer
     - ``ept_rob``
     - Takes each lane's result words into a result buffer, writes them into four SRAMs on a
       fixed frame, reads bags in request order into an output queue and drives the bag output.
   * - lanes
     - ``u_lane0`` to ``u_lane3``
     - Four copies of ``ept_lane``, hardened once and placed mirrored.

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - lookup queue
     - Holds up to 64 dispatched lookups in order and returns a credit for each entry it frees,
       in entry order.
   * - row reader
     - Sends at most one store read per cycle, to the group that the lane owns in that cycle. It
       reads each word of a hot row at a turn of its group (`Row store and crossbar`_), reads a
       narrow row's staged words once each, possibly ahead of queue order, and sends a read that
       was answered with a retry again eight cycles later.
   * - pooling accumulator
     - Adds one 128-bit beat (16 elements) per cycle into one of two banks of 64 accumulators, so
       that a finished bag drains from one bank while the next bag accumulates in the other.
   * - projection engine
     - Holds a narrow row in a row buffer and projects it to 64 elements on C MAC columns, with
       one 512-bit weight row read per cycle from four weight SRAMs. A d-element row takes
       64·d/C cycles, while the reader goes on feeding hot rows to pooling. The 64 results are
       pooled as four beats of 16.
   * - result formatter
     - Rounds the 64 sums to BF16 and sends the eight 128-bit words of a bag to the top in order,
       on eight consecutive cycles, against credits for the top's result buffer. Bags leave in
       dispatch order.

The weight row read fans out to all MAC columns in each cycle, which makes the weight SRAM
outputs the lane's main internal timing risk.


Pipeline
--------

A request beat carries four lookup slots. The front end takes one slot per cycle, reads the tier
map entry of its table and tier, and decodes the lookup into a hot row slot, a narrow row address
or a malformed lookup. At a bag's first lookup it allocates the next reorder slot and picks the
lane with the fewest outstanding lookups, ties going to the lowest lane number. The lane choice
affects timing only, never results. The bag's lookups then go in order to that lane's queue, each
against a queue credit. A malformed lookup also goes to the lane, as a lookup of kind none that
contributes zero, so that the lane sees the end of the bag.

For a narrow lookup the front end also passes the row's HBM address to the store's memory
interface, which keeps the requests in a FIFO in dispatch order. The interface sends a request
when it holds a credit and enough unreserved staging words for all the row's beats, and it
reserves those words as it sends. Each returned beat is written into a reserved word and the
owning lane is told where it lies on ``stg_*``.

The lane retires its lookups in queue order. Its row reader reads hot rows from a window of the two
oldest lookups, one word at each turn of the word's group. A separate scanner reads a narrow row as
soon as the notices of its beats have been registered and the projection engine's single row buffer
is free, each word in a cycle in which the lane owns the word's group, and each read releases its
word. Narrow reads of later lookups can therefore come before hot reads of earlier ones. A narrow
lookup retires when its projection is handed to its bag's accumulator bank, so one whose beats have
not yet arrived holds back every hot row after the next lookup. Read data returns seven cycles after
the request. Hot beats go to the pooling accumulator, and narrow rows go to the projection engine
and from there, as four beats, into the accumulator bank of their bag.

When a bag's last lookup has been pooled, the result formatter converts its 64 sums to BF16 and
sends eight words to the top. A lane starts a bag's words only while it holds at least eight of
its result credits, so the words of a bag follow each other in consecutive cycles and the top's
result buffer needs no back-pressure. The reorder buffer writes them into the bag's slot and reads
each quad of the head bag to the bag output once it is written, four 256-bit beats per bag.


Row store and crossbar
----------------------

The row store has sixteen banks of 256 words of 128 bits, arranged as four groups of four banks.
Groups 0, 1, 2 and 3 lie at the inner ends of the north, east, south and west arms. It holds
1,024 row slots of 64 INT8 elements (four words), and the address map in `Memories`_ puts the
four words of a slot in four different groups.

The register ``HOT_SLOTS`` gives the number of resident hot slots H. Slots 0 to H − 1 hold hot
rows, and the rest of the store forms the staging pool for narrow rows, 512 words at the reset
value of H.

The crossbar is time-multiplexed. In each cycle each lane owns one group and each group serves
one lane, and ownership rotates by one group per cycle, so lanes never contend for a bank. The
top announces the group on each lane's ``st_phase`` input, as *Kaleidoscope-EPT interface*,
section Lane timing, specifies. The stations and the return path follow delayed copies of the
same count. A lane reads each word of a hot row at a turn of the word's group, starting with
whichever word's group it owns first. A resent read, a staged word's read and the four pooling
beats of a projected row, in the four cycles after its lookup's ``lkp_credit``, take the turn
first, and a word that they displace is read at its group's next turn. A narrow row's staged word
is read when the lane owns the word's group, which is at most three cycles away.

A read takes exactly seven cycles from the lane's request register to its data register:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Place
   * - 0
     - lane request register
     - lane, beside its inner corner
   * - 1
     - request station
     - top, at the lane's corner of the centre
   * - 2
     - bank port register (address, read enable), beside the write port register
     - top, in the bank pair's channel
   * - 3
     - SRAM clock edge (read)
     - macro
   * - 4
     - bank output register
     - top, in the bank pair's channel
   * - 5
     - group return register (bank select)
     - top, at the group's inner end
   * - 6
     - return station (group-to-lane rotation)
     - top, at the lane's corner of the centre
   * - 7
     - lane data register
     - lane, beside its inner corner

The latency leaves room for one station on each bus, and both stations sit at the lane's corner so
that the paths across the lane boundary are short. Each pair's channel selects between its two
banks before the group's inner end, so 256 rather than 512 return wires leave a group, and the
group return register completes the 4:1 bank select. Between edges 2 and 3 a 2:1 select in front
of each SRAM's pins takes the address, enable and data from the read port register or from the
write port register of a staging write, as `Staging and retry`_ describes. RTL assertions check
the seven-cycle latency of each read that is not retried, for all lane and bank pairs. Flat timing
reports each stage of each pair in the per-bank latency and slack table.


Staging and retry
-----------------

A returned memory beat is registered at the memory port and again at the centre. In the next
cycle the stager chooses its bank from the registered request stations, a bank that no lane reads
in that cycle and that holds a free staging word. At the following edge, which is edge 2 of the
reads that the bank serves in that cycle, the pair's write port register takes the address and
data, and the choice goes into one register at the centre. In the next cycle that register steers
the 2:1 select in front of the chosen SRAM's pins across the tile, and the SRAM writes at the
following edge. Every beat is written within a fixed number of cycles, so the return channel needs
neither back-pressure nor a buffer. Registering the choice at the centre keeps the sixteen-way
choice off the long hop from the request stations to the bank port registers, and the select hop
has a whole cycle.

The stager counts a staging word as free by these rules:

* A word that a read releases can be chosen from the third cycle after the read's request
  station cycle.
* A bank that is written in one cycle can be written in the next cycle only from a second free
  word.
* Free words are taken from banks 1, 2 and 3 of groups 0 to 3 before bank 0 of groups 0 to 3, so
  the bank 0s fill last.

Only when every bank that holds a free word under these rules is read in that cycle does the write
take a read bank. That read does not happen and is answered in its data slot with a retry, and the
lane sends it again eight cycles after the original request, its first turn on the same group after
the answer. A heavy hot row that is read in each bag keeps one bank of each group busy, which is the
case that needs the retry. Hot rows at slots that are multiples of four lie in the bank 0s, which
fill last, so such rows meet retries once the staging pool is nearly full.

In the cycle after the SRAM write, the stager sends a notice on the owning lane's ``stg_*`` ports
with the lookup's queue entry, the beat number, the bank and the address. A lane reads each staged
word once, with release set, and the word returns to the free list after that read. A retried read
frees nothing, and the free lists learn of a release only from a read that happened.

Staging cannot deadlock. Requests leave strictly in dispatch order, each reserves words for all its
beats when it is sent, and each lane retires its lookups in dispatch order, a narrow one only after
both of its beats have been read. A lane that holds staged or reserved words has therefore already
had the request of its oldest narrow lookup sent, and that row will arrive because its words are
reserved. A lane whose oldest narrow request has not been sent holds no staging word at all. The
smallest staging pool (128 words at H = 992) is larger than a request's two beats, so the head of
the FIFO is always sent once the lanes ahead of it have read their words.


Configuration changes
---------------------

Hot-row loads, matrix writes, tier-map writes and changes of ``HOT_SLOTS`` write state that the
lanes and the store read, so they run only while the lanes are idle. Such a write quiesces the
tile. The front end finishes the bag in progress, holds back the following bags, waits until every
lane has returned all its results and credits and the store pipeline is empty, applies the write
and resumes. Bags waiting in the reorder buffer do not count, so a consumer that holds
``bag_ready`` low cannot stop a quiesce. The exact boundary is defined in
*Kaleidoscope-EPT interface*, section Register writes that quiesce.

The write is applied once the front end's parse stage holds at the bag boundary, no lookup is in
its decode pipeline or dispatch queue, every lane has all 64 queue credits back and has returned
the result words of every bag dispatched to it, and the store reports itself idle. Dispatch
resumes, and the access is acknowledged, 8 cycles after the write is applied, or when the last row
of a hot-row load has been written.

A hot-row load reads four beats for each row from HBM and writes them straight into the words of
the row's slot. It sends its rows in blocks of 256 and starts a block only when every row of the
previous one has returned, so the 8-bit tag of a request names its row. Rows whose slot is staging
at the current split are skipped, and no narrow request is sent while a load runs. Matrix words
reach the lanes on ``wgt_*`` and are read, merged and written back in the weight SRAMs, because the
SRAMs have no write mask.


Reorder buffer
--------------

The reorder buffer has 128 bag slots of eight words in four SRAMs. Slots are allocated in request
order at the start of each bag, so a lane's result always has a place to go and the buffer cannot
deadlock. Each lane sends its result words into a result buffer of 16 words at the top, which
returns a credit for each word that it frees. The result buffer keeps a lane's words as four
aligned quads in arrival order, so a lane must send the eight words of a bag in order and finish
one bag before it starts the next, and an RTL assertion checks this. A quad's four credits return
one a cycle once the quad has been written to the SRAMs.

At one bag every four cycles the four single-port SRAMs are exactly saturated, so access follows a
fixed two-cycle frame. In a read cycle all four SRAMs read one aligned quad (words 0 to 3 or 4 to
7) of the head bag into an output queue of four 256-bit beats. In a write cycle all four SRAMs
write one aligned quad from one lane's result buffer. The write decision takes the picked lane's
head quad into a 512-bit write register, which drives the SRAMs' write data in the write cycle.
The quad stays in the result buffer until the SRAMs have taken it, so the register gives them the
data that a mux on the written lane would give in that cycle, and an RTL assertion checks this in
every write. A read is started whenever the queue will
have room for the quad when it lands, counting reads in flight, whatever ``bag_ready`` is, so a
consumer that waits for ``bag_valid`` is served and a one-cycle stall loses nothing. A read cycle
becomes a write cycle when the queue cannot take a quad or the head bag's next quad has not been
written. Quads are read as soon as they are written, not when the whole bag is, so a bag's second
quad can follow its first after a gap and ``bag_valid`` can fall between its beats 1 and 2. A slot
is released to the front end when the read of its second quad is started, and the free count
sees the release one cycle later. RTL assertions check that the queue never overflows and that no
live slot is reallocated.

The output queue feeds a two-entry output buffer at the port through two stations on the way west.
Each station is a two-entry stage of the same kind as the buffer. Its output is a register, its
spare entry catches the beat that arrives in the cycle in which its registered ready is still
high, and that ready goes back to the stage before it only. No handshake signal therefore spans
more than one stage, so the stages can stand apart along the horizontal arm. The buffer drives
``bag_valid``, ``bag_data`` and ``bag_last`` from flops and takes ``bag_ready`` unregistered from
the port. A registered ``bag_ready`` in front of the handshake would take beats that the consumer
never accepted. A beat moves one stage a cycle while nothing stalls, as with a single registered
ready, and the stations hold up to six beats besides the queue's four.

The front end accepts a request beat only while enough slots are free for every bag that the
beats it may still take can start, as derived in `Reorder buffer and admission`_.


Memories
--------

All 36 macros are ``fakeram_256x128``, a single-port SRAM of 256 words of 128 bits without a write
mask. The macro is 16.72 by 84 um, with all pins on one long edge on M4 and M1 to M4 obstructed.
Each macro is instantiated through the wrapper ``ept_sram``. The kit's Verilog model ORs each write
into the old word and drives X when not enabled, so the project supplies an overwrite model under
the macro's name for simulation. The design never uses read data after the cycle that follows the
read.

Each of the top's 20 macros (the 16 row-store banks and the 4 reorder buffer SRAMs) is clocked
through a clock gate of its own (the wrapper ``ept_sram_gated``). The gate is enabled by exactly
the macro's enable, so the macro sees a clock edge only in a cycle in which it is read or written.
The macro's timing view charges 1.345 pJ to its clock pin on every edge, whether it is enabled or
not, which is about 4.0 mW a macro at 1.5 GHz and 81 mW for the 20, against the top's power target
of 200 mW. A row-store bank is enabled in a small share of the cycles, so the gates save most of
that. The gates change no latency. The macro keeps its own enable, so a gate that is held open
changes nothing but power. The project's model drives X on every edge without an enable, so a
macro's read data hold their last value only because the gate removes those edges; nothing uses
them, and assertions tie each use of read data to a read edge of its SRAM. From release 1.2 the
lane's four weight SRAMs are clocked through the same wrapper, each enabled by exactly its
enable; the workload enables them in about 11% of its cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 10 30 42

   * - Use
     - Macros
     - Place
     - Organisation
   * - row store
     - 16
     - top, one group of two mirrored pairs at the inner end of each arm
     - 1,024 row slots of four words, split into H hot slots and a staging pool
   * - reorder buffer
     - 4
     - top, two mirrored pairs in the east arm
     - 128 bag slots of eight words
   * - weight store
     - 4 per lane
     - lane
     - 240 weight rows of 512 bits, one row read across the four SRAMs per cycle

.. list-table:: Address maps
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Location
   * - element ``k`` of a row
     - byte ``k mod 16`` of word ``k / 16``, where byte ``j`` of a word is bits ``[8j+7:8j]``
   * - row-store slot ``r``, word ``w``
     - group ``(r + w) mod 4``, bank ``r mod 4``, address ``r / 4``
   * - staging pool
     - addresses ``H/4`` to 255 of all sixteen banks
   * - reorder slot ``s``, word ``w``
     - SRAM ``w mod 4``, address ``2s + w / 4``
   * - weight row ``r``, output column ``c``
     - SRAM ``c / 16`` of the lane, address ``r``, byte ``c mod 16``
   * - matrix slot ``m``
     - 32-row matrix in weight rows ``48m`` to ``48m + 31``, 16-row matrix in rows ``48m + 32``
       to ``48m + 47``, for m = 0 to 4

Weight rows 240 to 255 are unused. The weight SRAMs and the hot slots have no reset value, and
software loads what it uses.


Arithmetic
----------

The result of a bag is exact up to one rounding, and the Python reference model gives it bit
for bit.

A row holds INT8 elements in two's complement. Each table and tier has a scale exponent ``e``,
a 4-bit two's-complement number from −8 to 7.

A hot lookup (tier 0) contributes ``x[k] · 2^e`` to element ``k``, for k = 0 to 63.

A narrow lookup of d elements (tier 1 with d = 32, tier 2 with d = 16) uses the matrix
``W[i][c]`` of its table's matrix slot, with i = 0 to d − 1 and c = 0 to 63, stored from weight
row ``R0`` as the address map in `Memories`_ gives it. The projection
``p[c] = sum over i of x[i] · W[i][c]`` is an exact integer that fits in 21 bits signed. The
lookup contributes ``p[c] · 2^(e − 7)`` to element ``c``, because the weights are read as Q0.7
fractions.

The accumulator of each element is a 42-bit two's-complement number whose least significant bit
weighs 2^−15. A hot lookup adds ``x[k]`` shifted left by ``e + 15`` and a narrow lookup adds
``p[c]`` shifted left by ``e + 8``, which is never negative. The sum over a bag covers every
lookup that is not malformed and is exact.

Each sum is converted once to BF16 (one sign bit, eight exponent bits with bias 127, seven fraction
bits) by rounding the exact value ``acc · 2^−15`` to nearest, ties to even. A zero sum gives
0x0000, never negative zero. A nonzero sum lies between 2^−15 and 2^24 in magnitude, so neither
overflow nor a subnormal result can occur.

The accumulator width follows from the largest sum. A narrow lookup can contribute at most
32 · 128 · 128 = 2^19 at e = 7, and a hot lookup at most 2^14. A bag of 32 lookups therefore sums
to at most 2^24, which is 2^39 units of 2^−15 and needs 41 bits with the sign. The 42nd bit is a
spare.


Sizing parameter
----------------

C, the number of MAC columns per lane, sets the lane's size. It is the parameter ``COLUMNS`` of
``ept_lane``, with 64 planned and 16, 32 and 64 accepted. The top instantiates the lanes without a
parameter override, so C is the parameter's default.

C is set at the first synthesis to the accepted value whose lane cell count comes nearest the
lane's estimate of 72,000 cells. The workload needs C of at least 32, as derived in
`Throughput`_. A count that points below 32 goes back to a design review before C is changed,
since the lanes rather than the bag output would then bind throughput.

The first synthesis runs, recorded in the run records, give the counts below at the slow corner.
They come before placement, scan insertion and hold repair and are not final.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Synthesized
     - Estimate
     - Ratio
   * - lane at C = 64
     - about 70,500 cells
     - 72,000 cells
     - 0.98
   * - the top's own logic
     - about 69,900 cells
     - 28,000 cells
     - 2.5

C = 64 gives the count nearest the lane's estimate, so C is 64. The top's own logic is two and a
half times its estimate. Most of the excess lies in the reorder buffer's result buffers, whose
16 words a lane are held in flops, and in the store's sixteen staging free lists, each a 64-bit
map with its own lowest-word encoder.


Clocks, resets and modes
------------------------

The main clock ``clk`` clocks everything but the register port. The register clock ``clk_reg``
clocks the register port and its side of the crossing, and is asynchronous to ``clk``. Their
periods are given in `Targets`_. The SDC clock names equal the port names in both modes.

The clock gates are those of the 36 SRAMs (see `Memories`_) and, from release 1.2, those of the
lane's register groups (see `Clock gating in the lane`_). Each SRAM's gate is the kit's
integrated gate ``ICGx8DC_ASAP7_75t_SL`` behind the wrapper ``ept_clock_gate``: a latch that is
open while ``clk`` is low and holds the enable through the high phase, followed by an AND, so the
gated clock cannot glitch. The cell is instantiated, not described as a latch, so that every
simulator, synthesis and the layout see the same cell. It has the threshold of the clock tree's
buffers, and the x8 drive keeps one SRAM clock pin (25 fF) and a short wire within the 60 ps
clock slew at SS, which the x5 and smaller cells exceed. The gate's test enable is tied low. In
the shift mode the enables come from scan flops like every other signal, so the SRAMs make random
accesses while the chains shift, as they did before the gates, and their clocks stay timed in that
mode: with the test enable held high, the timer would pass no edge through the gate there. The
SRAMs are on no chain, so the chains do not depend on their gates.

Each register access crosses from ``clk_reg`` to ``clk`` as a request and comes back as an
acknowledge, each through a two-flop synchronizer (``ept_sync``). The address, write data and read
data sit in capture registers that hold still while the request or acknowledge that qualifies them
crosses, so they need no synchronizer. The constraints bound each crossing path to one ``clk``
period, so the captured value has settled before the synchronized request can sample it. The
capture registers have no reset, so a reset of one side cannot change a value under a request
that the other side is about to take.

Each reset is active low and asynchronous at its port. The register reset clears a three-stage
synchronizer (``ept_reset_sync``) at once, is released through it and is then applied
synchronously. The main reset clears a one-stage synchronizer at once and reaches the main domain
through two more flops (``ept_sync``), so the main domain enters reset at the second edge of ``clk`` after ``rst_n`` falls and leaves it at the third
after ``rst_n`` rises, both on edges. The lanes take ``rst_n`` as a synchronous input from the
same flop, and a matrix word is therefore written in all four lanes or in none. The reset
synchronizers are the only flops with an asynchronous clear. Every other flop is a plain D flop
with a synchronous reset or none, so that it can be replaced by a mux-D scan flop. The register
block sees the main reset through a third reset synchronizer in the ``clk_reg`` domain, whose
clear is the main domain's reset, and two more flops that bring its assertion into ``clk_reg``. What each reset alone does, and its minimum length, are specified in
*Kaleidoscope-EPT interface*, section Resets.

The store's phase counters, which drive ``st_phase`` and the rotation registers, are held at each
lane's number while the main reset is active and advance from the first edge after it. They have a
reset because a free-running counter without one stays unknown in a four-state simulation. The
lane's own check that ``st_phase`` advances by one group a cycle starts two cycles after the
lane's reset ends, since the lane's reset is registered and releases after the counters start.

In the shift mode ``scan_en`` is high and both clock ports carry the 10 ns shift clock. The tile has
37 scan chains. Each lane has eight, the top's ``clk`` domain four and its ``clk_reg`` domain one,
so that each level is shifted through its own pins and no chain crosses a clock domain. The reset
synchronizers' cleared flops are not on a chain, and no chain starts or ends on the first stage of a synchronizer.
A lane's chains cross the tile between the lane's inner corner and the north edge, up to 300 um,
which the functional mode's port budget of 41% leaves no room for, so each passes a plain register
on ``clk`` in the top at either end. The kit's scan flop has only an inverting output, so every flop
of a chain inverts the bit that it shifts. In the functional mode ``scan_en`` is held low.

The lane's register gates take ``scan_en`` as their test enable, so in the shift mode every gated
register takes every shift edge, and a lane's chains run through gated and free registers alike.
Each chain starts and ends on a register of the free clock, since the chain's ends are port
registers whose clock skew is bounded. The timer passes no clock through a gate whose test enable
is held at a constant 1, so the shift mode's constraints do not hold ``scan_en`` by case analysis:
they time it like the ports that the tester holds, between no delay and 3.0 ns after the mean
clock arrival. Both the shift and the functional paths into each scan flop are then timed at the
shift clock. The functional constraints still hold ``scan_en`` at 0, so the layout's ECO stage
repairs its hold to the scan flops with the constant lifted and the shift mode's budget.


Clock gating in the lane
------------------------

From release 1.2 the lane's register groups that idle are clocked only in the cycles in which
they load. The plan follows the loads that release 1.1's lane makes in the workload run
(``make lane-loads``; *Lane sign-off*, section Release 1.1: where the
lane's power goes). Each gate is the kit's ``ICGx4_ASAP7_75t_SL`` behind the wrapper
``ept_register_gate``, whose clock pin takes 2.2 fF against the SRAM gate's 5.9 fF, because it
drives the root of a clock tree rather than a macro pin. Its enable is exactly the load condition
of the registers behind it. Where that is the registers' whole load condition they have no enable
of their own, so the gate is part of the function; the queue's entries keep their own enables
behind a gate for four entries.

.. list-table:: Register gates of a lane at 64 MAC columns
   :header-rows: 1
   :widths: 26 12 14 30 18

   * - Registers
     - Flops
     - Gates
     - Enable
     - Loads in 1.1's workload
   * - pool accumulators, one gate for each bank, slice and quarter of the 16 elements
     - 5,376
     - 32 of 168
     - the write select's copy for that quarter
     - 0.56% a slice
   * - pool addends and read selects
     - 720
     - 4 of 180
     - a pooling beat's valid
     - about 6% (the addends changed in 70%)
   * - queue entries, four to a gate
     - 3,072
     - 16 of 192
     - a lookup or a staging notice into one of the four
     - about 1%
   * - projection row buffer
     - 256
     - 2 of 128
     - a beat of that half landing
     - 0.32% a half
   * - projection ring
     - 256
     - 1
     - a row's start or an element's launch
     - 10.1%
   * - MAC columns, weight, product and sum stages, for each eighth of the columns
     - 2,880
     - 24 of 64, 128 and 168
     - the launch, delayed three, four and five edges
     - about 10%
   * - projection result register
     - 1,344
     - 4 of 336
     - the copy of a finished row into that quarter
     - 0.44%
   * - weight store's output register, one gate for each SRAM
     - 512
     - 4 of 128
     - that SRAM's read edge at the previous edge
     - about 11%
   * - formatter stages (value, magnitude, leading one, normalize)
     - 1,312
     - 4 of 162 to 450
     - the stage's valid
     - 3.3%

About 15,700 of the lane's 16,717 registers are behind the 91 register gates. The port registers
(every lane input and output, with ``res_data``, ``res_bag`` and ``res_word``), the reset register,
the reader, scanner and tracker, the queue's pointers, the projection's control and operand pipeline
and the formatter's control stay on the free clock. Registers that now load only with their stage
hold their last value in the cycles in which they used to load a value that nothing read: a
column's product and sum in a bubble (where the sum used to add a zero), the pool's addend in a
cycle without a beat, a formatter stage without a word and the weight store's output register
while its SRAM is idle. The lane's outputs are unchanged wherever they are valid, and
``res_data``, ``res_bag`` and ``res_word`` may hold an old word while ``res_valid`` is low, which
the top never reads. ``make lane-lockstep`` runs each lane of the bench beside release 1.1's lane
and compares their outputs at every edge.

A gated register needs no enable multiplexer, so the lane synthesizes to about 61,800 cells
against 70,500 in release 1.1. Its outline stays the one frozen at release 1.0's RTL freeze, 189.0
by 152.28 um, in which the gated lane fills about 60%.


Floorplan
---------

The tile is a cross. The lanes sit at the four corners, mirrored so that each lane's inner corner
touches the centre. The arms between them hold the top's logic and SRAMs, and the centre holds the
crossbar's stations and the stager, free of macros.

::

               north edge: reg_*, scan_*
    +-------------+--------------+-------------+
    |  lane 0     | N: group 0,  |  lane 1     |
    |  (R0)       | register     |  (MY)       |
    |             | block        |             |
    +-------------+--------------+-------------+
    | W: front    |   centre:    | E: group 1, |
    | end, bag    |   stations,  | reorder     |
    | output,     |   crossbar,  | buffer      |
    | group 3     |   stager     |             |
    +-------------+--------------+-------------+
    |  lane 2     | S: group 2,  |  lane 3     |
    |  (MX)       | memory       |  (R180)     |
    |             | interface    |             |
    +-------------+--------------+-------------+
               south edge: mem_*
    west edge, horizontal arm: req_*, bag_*, clk, clk_reg, rst_n, rst_reg_n

Regions
~~~~~~~

The tile is 488.376 by 413.640 um (aspect ratio 1.18). The lanes are 189.000 by 152.280 um, the
vertical arm is 110.376 um wide and the horizontal arm 109.080 um high. Lane 0 (north-west) is
placed R0, lane 1 (north-east) MY, lane 2 (south-west) MX and lane 3 (south-east) R180.

The lane's width is set by the east arm, which must hold bank group 1 and the reorder buffer as
four standing pairs back to back. Its height then follows from 64% utilization of the lane's
cells and macros over the core, with each flop counted at the size of its scan flop and 5% added
for taps and placement repair. The lane is 564 rows of 0.27 um and 3,500 sites of 0.054 um, so
that mirrored copies keep their supply rails and tracks. The row and site counts are chosen so
that the mirrored lanes' M4 and M5 pins land on the top's tracks while every lane stays on the row
and site grid. The lane and the horizontal arm (404 rows) are each 4 rows over a multiple of 8,
and the vertical arm (2,044 sites) makes twice the lane's sites plus its own 4 over a multiple
of 8.

Each bank group is two mirrored pairs of standing macros. The two macros of a pair face their pin
edges across a 12 um channel that holds the bank port registers, the bank output registers and the
pair's 2:1 return select. A group measures about 91 by 84 um and is placed at the inner end of its
arm. The reorder buffer's four SRAMs, also two mirrored pairs of standing macros, fill the outer end
of the east arm, and its output queue stands in the strips north and south of them, so that the
channels hold the SRAMs' port registers and clock leaves stay short. With the lanes at their outline
at freeze the arm has no room left beside group 1 and these SRAMs, so in the routed top the placer
put the lanes' result buffers at the east side of the centre and among group 0's macros, and the
write scheduler in the channel of group 1's outer pair. The bag output runs west through the centre
to its port in two stations. The front end fills the outer part of the west arm, the memory
interface that of the south arm and the register block that of the north arm. The top's units are
placed without fences, because fencing them made setup slack worse at the first placement. Regions
hold only the registers whose places the floorplan decides: the bag output buffer at the west edge,
the memory link's registers at the south edge, the reorder buffer's output queue in the strips
beside its SRAMs, and the 78 registers that drive two or more lanes (the lookup fields, the matrix
word and the lanes' reset) in a square at the middle of the centre, as near to one lane's inner
corner as to another's. The global placer keeps every other cell out of a region, so the centre's
square is sized to its registers (8.7 um a side) and leaves the centre to the crossbar. The port and
queue regions keep whole strips, which also take the hold buffers that repair adds to their
registers. The bag output's two stations are left to the placer, because each has its own
registered ready and they may stand apart. None of the arms is a
plain channel, and the floorplan check fails on any gap between lanes wider than 12 um that holds no
top cells.

Pins
~~~~

The lanes' signal pins lie on their two inner edges, within 60 um of the inner corner, on M4 on
the vertical edge and on M5 on the horizontal edge. Mirroring puts the pins of each lane at the
same place relative to the centre. In the frame of lane 0, whose inner corner is its south-east
corner, they lie as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Edge
     - Distance from the inner corner
     - Ports
   * - east
     - 0 to 24 um
     - ``st_*``
   * - east
     - 24 to 60 um
     - ``res_*``
   * - south
     - 0 to 24 um
     - ``stg_*``
   * - south
     - 24 to 60 um
     - ``lkp_*``, ``wgt_*``, ``clk``, ``rst_n``, ``scan_*``

The top's ports lie on the edge named for each interface, within that edge's arm, on M4 on the
west edge and on M5 on the north and south edges. ``req_*``, ``bag_*``, ``clk_reg`` and the resets
lie on the west edge of the horizontal arm, with ``clk`` at the arm's middle. ``mem_*`` lie on the
south edge of the vertical arm, and ``reg_*`` and ``scan_*`` on its north edge.

Layers
~~~~~~

The lanes route on M1 to M6 and have their supply pins on M6, which is horizontal. The top routes
signals on M1 to M7. Over the lanes it has only M7, which is vertical, so east-west signals cross
the tile in the horizontal arm, on M6 over the macros and on M2 to M6 in the strips beside them.

The chip's network takes one third of the M7 tracks across the whole tile. The floorplan script
reserves them as M7 routing blockages 4.096 um wide (64 tracks) on a 12.288 um pitch (192 tracks),
the first starting at the tile's west edge. The floorplan check counts the reserved tracks and
holds all top wires, vias and straps clear of the bands.

Clock entry
~~~~~~~~~~~

The main clock enters at the middle of the west edge. Every path across a lane's boundary is
launched and captured on different clock trees, one inside the lane and one in the top, so the
skew between the two trees counts in full against it. The lane-to-station and station-to-lane
hops carry the store's fixed latency and are the tile's shortest-margin paths. The top's tree is
therefore built so that the stations are clocked at the mean latency of the lanes' port
registers, as the lane's timing view gives it. The register clock enters beside the main clock
and serves only the register block.

The tree's leaves span at most 20 um, so that no leaf runs along an SRAM channel from a buffer at
its mouth, where the queue's registers would leave its far pins with a slow edge. The clock-pin
slew limit is 60 ps, and the tree is built for it at SS.

Each SRAM is clocked through its own clock gate, which joins the branch above the leaf buffer of
its nearest register and takes that leaf buffer's place, so that the SRAM is clocked with the
registers around it: the gate (ICGx8DC, about 30 ps at SS) drives the one SRAM clock pin as a leaf
buffer (BUFx12f or BUFx16f, 29 to 33 ps) drives its registers. The clock stage fails when an SRAM's
clock pin is not driven by a gate. Release 1.0 clocked
the reorder buffer's four SRAMs through three more buffers (BUFx6f), because their write data came
from the lanes' result buffers 150 to 220 um west in one cycle (the runs are in the record *Top:
first routes*). The write register of the reorder buffer now ends that hop, and the SRAMs take no
fixed delay. Nor does the ECO stage change an SRAM's clock any more: release 1.0's stage gave an
SRAM whose inputs missed the setup margin a smaller clock buffer, a skew that it chose from one
run's report in the functional mode alone. Hold into the SRAMs is repaired like any other hold
path, and the sign-off's clock check covers their clock pins with the rest.


Power grid
----------

The top's supply grid uses M8 (horizontal) and M9 (vertical) over the whole tile, with vertical M7
straps outside the reserved bands. The M7 straps cross the lanes' horizontal M6 supply pins
wherever they meet, so the via stacks into a lane do not depend on its orientation. Inside a lane
the grid runs on M1 to M6: rails on M1 and M2, vertical M5 straps every 2.7 um and horizontal M6
straps every 5.4 um, which are the lane's supply pins. In the arms of the top the M5 straps stand
every 5.4 um.

Most of a lane's drop lies on the thin M1 and M2 rails between a clock buffer, the cell that
draws the most current, and the nearest M5 strap, worst where the rows stop at an SRAM's keep-out
and feed a buffer from one side only. After the clock tree is built, each clock buffer is
therefore moved onto the nearest pair of M5 straps that its row reaches, at both levels.

The chip's micro-bumps over the tile lie on a 40 um grid, with VDD and VSS alternating in a
checkerboard. Each bump feeds its rail over a 20 um pad footprint on the M9 straps, and the drop
analysis models that footprint rather than a single source point. The drop limit of 3% per rail is
split between the levels as derived in `IR drop`_.


Sizes and margins
-----------------

The figures below are derived from the floorplan's geometry, the kit's cell and SRAM views and the
targets. They are targets and estimates, and none is a measured result.

Stage budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Time
   * - period
     - 667 ps
   * - setup uncertainty
     - −20 ps
   * - flop clock-to-output and setup at SS
     - about −80 ps
   * - 5% OCV
     - about −30 ps
   * - left for logic and wire in one stage
     - about 530 ps

A register-to-register stage of the tile has about 530 ps for logic and wire at the slow corner.
The RTL keeps a stage to roughly 12 to 15 gate levels.

Store path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Stage
     - Contents
     - Longest wire
     - Wire delay
   * - 0 to 1
     - lane output, pin, request station
     - about 60 um
     - about 25 ps
   * - 1 to 2
     - lane select at the group, bank port register
     - about 280 um
     - 85 to 115 ps
   * - 2 to 3
     - read or write select, hold buffers, SRAM setup (50 ps typical), clock gate enable setup
     - a few um
     - small
   * - 3 to 4
     - SRAM clock-to-output (218 ps typical, 240 ps derated), bank output register
     - a few um
     - small
   * - 4 to 5
     - pair select in the channel, bank select, group return register
     - about 110 um
     - about 40 ps
   * - 5 to 6
     - group-to-lane rotation, return station
     - about 170 um
     - about 65 ps
   * - 6 to 7
     - pin, lane data register
     - about 60 um
     - about 25 ps

Wire delay is taken at 30 to 40 ps per 100 um, buffered on M4 to M6. The longest hop, from a
lane's request station to the farthest bank port register in a group across the centre, is about
280 um. It takes at most about 115 ps of the 530 ps, which leaves the rest for the group's lane
select. The staging write's bank choice ends at a register in the centre and steers the select
in front of the SRAM pins a cycle later, so it adds nothing to this hop.

Each bank's clock gate takes the bank's enable, the port register's read OR the staging write
select, so stage 2 to 3 also ends at the gate's enable pin, and the bank table times that end with
the macro's pins. At SS the gate's setup is about 70 to 77 ps and its delay about 30 ps (for 20 to
40 ps of clock slew and one SRAM clock pin). The gate stands in the tree where a leaf buffer would,
as `Clock entry`_ describes, so its clock pin lies one gate delay ahead of the macro's, and the
enable must settle about 100 to 110 ps before the macro's clock edge, where the macro's own pins
need 55 ps. The write select comes from the
stager's register in the centre and crosses the arm in this stage, so it is the bank enable's
longest path. The reorder buffer's enable comes from a register of its scheduler and has the same
extra setup.

The SRAM stage has the largest fixed delay. The macro's clock-to-output is 218 ps in its typical
view and 240 ps after the 10% derate, and its setup is 50 ps (55 ps derated). Both figures rest on
the typical-only model and are estimates. The read leaves about 290 ps of the stage budget for the
wire in the channel and the bank output register.

The pair channel holds, for its two banks, about 530 port and output registers, 128 return
selects and up to about 1,400 hold buffers (about five on each SRAM input at the fast corner).
At the kit's cell areas that is about 300 um² in a channel of about 1,000 um², an estimate.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port is registered inside the lane, and on the top's side each lane port starts or ends
at one register (a station or the unit's port register) with at most about 280 um of wire to the
lane's pin. One set of budgets serves all four lanes, because mirroring gives each lane the same
distances to the centre and each other path is budgeted for the farthest lane. The budgets count
from the mean clock arrival at the lane's port registers.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Ports
     - Direction
     - Budget at the lane pin
   * - the ``lkp_*`` inputs, ``stg_*``, ``st_phase``, ``st_rsp_*``, ``res_credit``, ``wgt_*``,
       ``rst_n``
     - input
     - arrives at most 45% of the period (300 ps) after the clock
   * - ``lkp_credit``, ``st_req_*``, ``res_valid``, ``res_data``, ``res_bag``, ``res_word``
     - output
     - leaves at most 25% of the period (167 ps) after the clock
   * - every port in the shift mode
     - both
     - 3.0 ns of the 10 ns period
   * - every port, minimum delay
     - both
     - 0 ps, so that each side closes hold with no external delay

.. list-table:: Lane port paths at the slow corner
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part of the path
     - Needed
     - Budget
     - Margin
   * - output, inside the lane: clock-to-output, up to 60 um to the pin
     - about 75 ps
     - 167 ps
     - about 90 ps
   * - output, in the top: up to 280 um, setup, uncertainty, OCV
     - about 195 ps
     - 500 ps
     - about 300 ps
   * - input, in the top: clock-to-output, up to 280 um, OCV
     - about 170 ps
     - 300 ps
     - about 130 ps
   * - input, inside the lane: up to 60 um, setup, uncertainty
     - about 75 ps
     - 367 ps
     - about 290 ps

Each side of each boundary keeps at least about 90 ps of margin. That margin absorbs the skew
between the lane's and the top's clock trees, which the two levels close separately. The store
ports meet their stations at the lane's corner, within about 45 um of the pins, so for them the
top's side is far inside its budget and hold at the fast corner is the closer check.

Floorplan sizes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Derivation
     - Size
   * - bank group
     - two pairs of 16.72 + 12 + 16.72 um, macros 84 um long
     - about 91 by 84 um
   * - arm width
     - a group's 84 or 91 um plus routing strips beside the macros, rounded to the row and site
       counts in `Regions`_
     - 110.376 um vertical, 109.080 um horizontal
   * - lane
     - width from the east arm, height from 64% utilization
     - 189.000 by 152.280 um
   * - outline
     - 2 · 189.000 + 110.376 by 2 · 152.280 + 109.080
     - 488.376 by 413.640 um, aspect 1.18
   * - lane pins
     - about 400 signal pins on two edges of 60 um
     - one pin per 0.3 um
   * - top pins on the west edge
     - 393 pins in the 109 um of the horizontal arm
     - one pin per 0.28 um
   * - reserved M7 tracks
     - bands of 64 tracks on a pitch of 192 tracks from the west edge
     - 40 bands, 2,560 of 7,631 tracks at 488.376 um (33.5%)

A pin every 0.3 um uses about one track in six of M4 or M5, so the inner edges of a lane have room
for its ports. The reserved share is at least one third for any width, because a width of
``192k + r`` tracks holds ``64k + min(64, r)`` reserved tracks, which is never less than a third.

The east arm is as long as a lane is wide. Group 1 and the reorder buffer's two pairs, all
standing, take 185.8 um of it with the 1 um halos around their pairs, and the lane's 189.000 um
leave 3.2 um. The lane's aspect ratio is then 1.24, and the tile's stays within the limit of 1.2.

IR drop
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Level
     - Share of 3%
     - Measured from and to
   * - top
     - 2.4%
     - from the bumps to the lanes' M6 supply pins and to the top's own cells
   * - lane
     - 0.6%
     - from the lane's M6 supply pins to its cells

The drops of the two levels add, so their shares add up to 3% per rail. The top carries the whole
tile's current from the bumps through M9, M8 and M7, while the lane's current only descends from
M6 straps that cover its area, so the top takes the larger share. Each active SRAM is taken at
2.5 mW, at most 90 mW for all 36. The lanes are expected to draw about 1.5 W/mm² or more, an
estimate, and at that density bumps fed as single points exceed the top's share, so the 20 um pad
footprints are modelled (see *Kaleidoscope-EPT design review*, row R6).

Throughput
~~~~~~~~~~

The workload is a sustained stream of two-lookup bags, three quarters with two hot rows and a
quarter with one hot row and one 16-element row.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Resource
     - Cycles per bag
   * - request stream (one lookup slot per cycle)
     - 2
   * - memory link (a quarter of a beat per bag)
     - 0.25
   * - lanes at C = 64
     - about 3.2
   * - reorder buffer SRAMs (16 accesses on four single-port SRAMs)
     - 4
   * - bag output (four beats of 256 bits)
     - 4
   * - limit on the workload run
     - 4.2

A lane spends 8 cycles on a bag of two hot rows. A bag with a narrow row takes 4 cycles for the hot
row, 1 for the narrow read, about 1.5 waiting for the staged word's group, 1024/C for the
projection and 4 for pooling its result. Over the mix and four lanes that is
``(0.75 · 8 + 0.25 · (10.5 + 1024/C)) / 4`` cycles per bag, about 3.2 at C = 64, 4.2 at C = 32 and
6.2 at C = 16. The count puts projection in series with the reads, so it is an upper estimate. The
bag output therefore binds at one bag every four cycles for C = 64, and C = 32 still meets the
limit. At one bag every four cycles the reorder buffer's SRAMs are exactly saturated, so a read
cycle that finds the head bag's next quad unwritten, and becomes a write cycle, costs the stream
two cycles for good. The testbench's workload run measures the figure as ``cycles_per_bag`` over
the steady state of its mixed part, between the 64th and the last 64 bags of that part.

The projection rate is bounded as well: a lane projects a d-element row in 64·d/C cycles, 16 cycles
for a 16-element row and 32 for a 32-element row at C = 64. The rate is each lane's own, from the
finishing times of its bags (a bag's lane is known from its requests' tags). After the mixed part
the workload run drains the tile and sends 64 bags of eight 16-element rows, drains again and sends
64 bags of eight 32-element rows. The run estimates a lane's time for a row as four times the time
between finished bags over the rows of those bags, taken at the ports over whole rounds of the
lanes and 16 bags in from either end of each part, prints it as ``narrow_row_cycles_16`` and
``narrow_row_cycles_32`` and fails when either exceeds 64·d/C. Because lanes are chosen by the
fewest outstanding lookups, the rotation can shift inside the window and the bag order adds
jitter, so the estimate lies within about 3% of the lanes' own rate: lanes that take exactly 32
cycles a row read between 31.2 and 32.06.

Hot rows are bounded by the pooling rate. A lane pools one beat per cycle, 4 cycles for a hot row,
and as a bag of two hot rows takes 8 cycles, a switch between bags of at least two hot rows costs no
cycle while each result credit returns in the cycle after its word. The top's result buffer returns
a quad's credits after writing it, so in the tile a lane takes more than 8 cycles for each of a run
of two-row bags, which the bag output's four cycles a bag hides. Bags of three hot rows or more keep
4 cycles a row. After the 32-element part the workload run drains again and sends 64 pairs of bags,
one of two hot rows and then one of ten. A lane's bag of two ends as the bag before it starts to
drain, and the bag after it accumulates in the bank of that drain, so it reads without a pause only
if the drain frees the bank at once. At six rows a bag the bag output stays below its rate, while
the request stream and the four lanes each carry one hot row per cycle. The run measures a lane's
time for a hot row as for narrow rows, over whole rounds of two bags a lane, prints it as
``hot_row_cycles`` and fails when it exceeds 4.

Reorder buffer and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - words per bag (64 BF16 values)
     - 8 of 128 bits
   * - SRAM accesses per bag
     - 8 writes and 8 reads
   * - single-port SRAMs for one bag every four cycles
     - 4
   * - capacity of four SRAMs
     - 1,024 words, 128 slots
   * - traffic held at the output rate
     - 512 cycles

Bandwidth sets the number of SRAMs, and their capacity sets the slot count. The 512 cycles of
traffic that 128 slots hold are far more than the memory latency range of the link, so the slot
count does not limit the workload.

``req_ready`` comes from a flop, so it is decided one cycle before the beat that it admits is
taken. A beat carries K = 4 lookup slots and each can start a bag. The front end holds beats in a
two-beat parse queue and raises ``req_ready`` only while the free slots cover every bag that the
beats it holds and the beat it admits can still start:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Beats held after the deciding cycle, counting one taken in it
     - Slots needed
     - Free slots required
   * - none
     - K + 1 = 5
     - 8
   * - one
     - 2K + 1 = 9
     - 9
   * - two
     -
     - ``req_ready`` low

The extra slot in each case belongs to the lookup parsed in the deciding cycle. Its bag is
allocated at the next edge, so the free count that decides ``req_ready`` does not yet include it,
although the beat that holds it may already have left the queue. With a beat held, eight free
slots, which the design review's fix for row R3 gave for every case, are one too few, and the
protocol model check (`Protocol model check`_) shows a live slot reallocated by a run of
single-lookup bags at full rate. With no beat held the front end keeps the threshold of eight,
three slots more than it needs, so the rule differs between the two cases by one slot only. Both
thresholds must stay below the slot count, because otherwise a bag that spans two beats and holds
the only live slot would block the beat that carries its own last lookup.

The thresholds alone would let a stalled consumer block a quiesce. With finished bags in all but a
few slots, a consumer that holds ``bag_ready`` low until a configuration write is acknowledged
would keep out the beat that carries the last old bag's last lookup, and the write would wait for
ever. While a write that quiesces waits for an open bag, the front end therefore admits a beat
whenever it holds none, whatever the free slots, and parses a lookup that starts a bag only while
a slot is free, so no live slot is reallocated. The protocol model check leaves out the quiesce,
and with it this case.


Protocol model check
--------------------

The memory link with its staging, and the reorder buffer with the front end's admission, carry
most of the tile's ordering and replay rules. They are checked as two Murphi models at the
smallest size at which requests collide. ``make model`` runs both with Rumur, about a minute each
on four threads, and fails on a failed property, a deadlock, an unreached cover or a run of more
than five minutes. It is not part of CI. The models, their properties, their run times and the
faults seeded to see them caught are described in *Protocol models*, which is kept with them.

.. list-table::
   :header-rows: 1
   :widths: 14 34 24 28

   * - Model
     - Covers
     - Size
     - Leaves out
   * - memory link, message by message
     - start-up in both reset orders and after a main reset with the controller still running,
       credits, narrow requests in dispatch order with their staging reservation, a controller
       that answers in any order, staging writes that retry a staged read, the lane's read order,
       release, retirement of queue entries and reuse of their tags, in-order retirement of bags,
       and the quiesce for a ``HOT_SLOTS`` change and for a hot-row load
     - 2 lanes of 2 queue entries, rows of one and two beats, 2 credits, a request queue of 2,
       3 reorder slots, one bank of 2 or 3 staging words, about 2.5 million states
     - hot lookups (any staged read in flight may be retried instead), the bank choice,
       malformed lookups, matrix and tier-map writes, the register port, the projection and all
       latencies, and a liveness property
   * - reorder buffer, cycle by cycle
     - the parse queue and registered ``req_ready``, the free count, the frame with its written
       table, the write pick, the SRAM registers, the output queue, the two stations, the port
       buffer and the lanes' result buffers with their credits, register by register as built
     - 4 slots, 1 lookup a beat, 2 lanes, quads of 2 words, 4 credits a lane, about 3.3 million
       states
     - beats of several lookups (admission is checked in its scaled form), the data, the
       quiesce, the lanes' inner timing and throughput

Together the models check one owner for every staging word and every reorder slot, that a lane
reads the word staged for its own beat, that bags and their beats leave in request order, that
memory and result credits are conserved, and progress. The link model relies on Rumur's deadlock
detection, because a lane that cannot finish holds back the oldest bag and with it all further
work. The reorder buffer's frame changes in every cycle, so a stuck pipeline is not a deadlock
there, and that model checks that a bag beat is always offered again unless the tile is empty.

Both models pass at their sizes. They rely on the following rules of the design, and a fault
seeded against each of the first four is caught:

* Credits are counted only in cycles in which ``mem_link_ready`` is high, and the count leaves
  reset at zero.
* A read answered with a retry frees nothing.
* Narrow requests are sent strictly in dispatch order, and each reserves staging words for all its
  beats when it is sent. A younger request sent first can leave an older lookup without words and
  deadlocks its lane.
* The front end admits a beat at nine free slots while it holds another, as derived in
  `Reorder buffer and admission`_.
* A lane retires a narrow lookup, and frees its queue entry and tag, only after both of its beats
  have been read.
* A lookup reaches its lane's queue before any notice for its entry, because writing the entry
  clears its staged state. The RTL gets this from path length, since the queue write comes 3 edges
  after dispatch and the earliest notice about 10 edges after it, even from a controller with no
  latency. A bypass on the request path must keep this order.
* A quad is read as soon as it is written, so the beats of a bag need not leave in consecutive
  cycles.

One counterexample concerns the environment. A controller that goes on returning owed credit
pulses after the tile has left reset gets a request that it then drops as it enters its own reset.
The bound that avoids it is stated in *Kaleidoscope-EPT interface*, section Start-up, and the
testbench's memory runs make a main reset in mid-traffic while the controller runs on within it.
The admission counterexample runs at full size as the fill run of the testbench, with
single-lookup bags at full rate until the buffer fills.

The link model does not catch a quiesce that ignores the store, because in a message model every
request belongs to a lane's queue entry and lanes with all their credits back already imply an
idle link. The store's idle signal covers the registers between the memory port and the lanes'
notices, which only the testbench exercises.


Status
------

Release 1.0 is signed off at both levels. A clean checkout of commit ``16eb723`` builds both levels
to GDS with the committed flow, and its run of the whole sign-off with the release bars passes at
the lane and at the top, with flat timing across both levels and the project's other checks
passing. The run records and the README give the figures. Paths that touch an SRAM rest on its
typical-only view and are estimates.

Release 1.1 is signed off at both levels at commit ``054aa5a``: a clean checkout of it passed the
whole sign-off with the release bars at the lane and at the top, and the project's checks. It has
the same function, lane and outline, with the reorder buffer's write register, a clock gate at
each of the top's SRAMs, clock-tree leaves of at most 40 registers and the ECO stage timed on
sign-off's extraction (review rows T1 to T12). Its own targets, beyond every target of 1.0, are: setup at sign-off of at
least +20 ps at SS and hold of at least +10 ps at FF in both modes; flat timing of at least +15 ps
setup and +8 ps hold; at most 95,000 cells and 14,800 um2 of the top's own cells after the ECO
stage; at most 200 mW of the top's own power on the workload, the lanes counted as in 1.0; the
clock skew at the top's port registers at least 5 ps inside sign-off's bound, and clock-pin slew
no worse than 1.0's; the lane unchanged. Every target of 1.0 and of 1.1 is met but the top's cell
count and cell area (108,062 cells and 16,554 um2, missed in three recorded attempts). The README
gives the figures and what limits those missed.

Release 1.2 is not yet declared. It keeps the function and both outlines, clocks the lane's weight
SRAMs and idle register groups through clock gates (`Clock gating in the lane`_; review rows G1 to
G7 and T8), and mends three faults of the top's RTL (review rows D1 to D3). Its own targets, beyond
every target of 1.0 and 1.1, are: at most 45 mW a lane and 315 mW the tile on the workload, each
lane at its own run's figure; lane setup at sign-off of at least +20 ps at SS and hold of at least
+10 ps at FF in both modes; lane clock-pin slew at TT no worse than 1.1's 29.1 ps; the lane's
port-register skew at least 5 ps inside sign-off's bound; the top's targets of 1.1 for setup, hold,
flat timing, bank stages and IR drop; and the lane's outline, outline goal and cell ceiling
unchanged. The record run of commit ``f91d17f`` passed the whole sign-off at both levels and the
project's checks, and met every target of 1.2 (23.20 mW a lane, 222.52 mW the tile; the top's
setup at sign-off +20.09 ps and hold +10.51 ps, flat timing +18.91 ps and +8.09 ps), but the top's
cell and area targets of 1.1, which 1.1 missed too. No release run has been made. The README gives
the figures.
