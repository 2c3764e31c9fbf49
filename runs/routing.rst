============================
kadina_cap first routed runs
============================

1. Design
=========

These runs took the placed design of ``flow/`` through the clock trees,
post-tree repair at the slow and fast corners, global routing with repair
and antennas, filler cells, detailed routing, extraction and the GDS. The
netlist is that of the RTL before the fixes of the second plan review
(29,855 placed cells), except in the last row of the table in section 4.

2. Lane bands kept to the end
=============================

The first pass kept the lane bands of placement as exclusive regions to
the end. The clock tree came out at 2,571 buffers, 14 levels and 474 mm of
clock-net wire (half-perimeter), against about 65 mm for a Steiner tree
over 4,749 sinks on this die. The longest leaf nets ran 700 um for two
sinks, all behind clock gates whose registers the bands had split. After
global routing the hold and slew buffers of the SRAM write data sat far
from their pins:

.. code-block:: text

   load_slew9480/X (sg13g2_buf_16) (79, 74)
   g_lane[2].u_lane.u_sram.u_macro/B_DIN[8] (163, 801)   slew 1.63 ns, limit 0.38

The legalizer keeps every cell outside a band's group out of the band, so
each new buffer went to the nearest free row, often hundreds of microns
away. Making the bands inclusive changed only global placement. Releasing
them at the start of the clock-tree stage cured both faults, and the
bands still place the lane logic under its SRAM.

3. Clock-tree cells
===================

The routed design drew 5.25 mW in the idle window, of which about 3.8 mW
was the clock tree. Leaving ``sg13g2_buf_16`` out of the tree cut the
idle power to 4.51 mW with setup still met. Trees of ``sg13g2_buf_1`` to
``_4`` gave 4.88 mW and a cluster span of 100 um 4.78 mW, so both were
dropped.

4. Results
==========

The runs are compared in the next table. Overflow is that of the final
global route, slack is on the estimate of that route for the first three
rows and on extracted wires for the others.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 12 12 10

   * - run
     - clock wire
     - overflow
     - setup (ns)
     - hold (ns)
     - SRAM slew
     - router DRC
   * - exclusive bands to the end
     - 474 mm
     - 2,911 edges
     - +0.52
     - -0.38
     - 1.63 ns
     - not routed
   * - inclusive bands to the end
     - 316 mm
     - 89 edges
     - +0.53
     - +0.03
     - 0.61 ns
     - not routed
   * - bands released after placement
     - 147 mm
     - 1 edge
     - +0.28
     - +0.06
     - met
     - 0
   * - the same, RTL of 6b50846
     - 180 mm
     - 0
     - +0.51
     - +0.09
     - met
     - 0

The third row was judged by sign-off with the layout and timing checks and
the decks: routing, antenna, DRC, LVS, slack, clocks and electrical all
passed (``signoff run ... --only`` on a copy of the views, 18 minutes, most
of it DRC).
