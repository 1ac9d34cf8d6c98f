Lane detailed route: pins beside the M5 straps
==============================================

The first detailed route of the lane ended with 16 violations, all at its south edge::

    Violations left: 3 Lef58SpacingEndOfLine on M4, 3 Metal Spacing on M5, 3 Short on M5, ...
      8 at ( 129.82 -0.01 ) - ( 129.98 0.08 ): pins or wires hemmed in by obstructions or supply wires
      6 at ( 135.19 0.00 ) - ( 135.35 0.08 ): more nets than tracks

The M5 supply straps (VDD and VSS, 0.12 um with 0.072 um between, from x = 0.3 um on a 5.4 um
pitch) run down to the south edge, and the floorplan placed the M5 pins of lkp_*, wgt_* and the
scan ports before the grid, on tracks beside and under the strap pairs. The pin placement now
leaves out each strap pair and a clearance on both sides. A clearance of 0.1 um left one spacing
violation (wgt_word[1] 0.06 um from a VSS strap); 0.2 um leaves none. The top's floorplan keeps its
M5 pins on the north and south edges clear of its own straps in the same way.

================= ==================== ===========
Clearance         Router violations    Overflow
================= ==================== ===========
none              16                   0
0.1 um            1                    0
0.2 um            0                    0
================= ==================== ===========

The fill stage also failed once (DPL-0050, no filler for SLVT rows): fillers are now taken in all
three threshold flavours.
