=========================
kadina_cap lane count
=========================

1. Design
=========

The lane count sets the area, and the requirement is about 31,000 placed
cells with 4 to 8 lanes accepted after trial synthesis. The complete RTL
was synthesized at LANES = 4 to 7 with the project's synthesis script, and
each netlist was taken through the floorplan, grid, scan swap, global
placement, stitching and detailed placement of ``flow/``. The floorplan for
an odd lane count puts the extra tier in the west column (three tiers west
and two east at five lanes), and the outline follows from 53% start
utilization in every case.

2. Results
==========

The counts and the placed timing at the slow corner (func, 5% derate,
225 ps uncertainty, ideal clocks) are given in the next table. Placed
cells are counted after port buffers, design repair and setup repair.

.. table::

   ===== ================ =============== ============= ========== ==========
   LANES synthesis cells  placed cells    die (um)      WNS (ns)   pass (W)
   ===== ================ =============== ============= ========== ==========
   4     22,574           26,664          1746 x 873    +0.59      36
   5     25,600           31,137          1890 x 945    +0.48      32
   6     28,881           33,874          2034 x 1017   +0.46      26
   7     31,799           38,261          2162 x 1081   +0.55      24
   ===== ================ =============== ============= ========== ==========

One lane adds about 3,000 synthesized and 2,700 to 4,400 placed cells.
The periphery came out larger than planned (about 7,500 synthesized cells
for the shaper, configuration, ring and top registers against 4,100), so
six lanes place 33,874 cells, 9% over the requirement, and five lanes
place 31,137, within 0.5% of it.

3. Decision
===========

LANES is set to 5. A pass then takes 32 slots, against the bound of
144 / 5 + 8 = 36.8 cycles a line-symbol, and six lines use 192 of the 256
words of each SRAM. The three west tiers and two east tiers fit the
outline with the south-east corner left to the combiner, the decision
FIFO and the transmit shaper, next to lane 4, which ends the partial-sum
chain.

4. Not checked
==============

The trial runs used the synthesis of the same RTL at each count, with the
floorplan script changed only in its lane count and tier rule. Their hold
timing, clock trees and routing were not run.
