=====================================
kadina_cap memory test layout record
=====================================

1. Design
=========

Release 1.1 adds the memory test controller ``cap_mbist`` and, in each
lane, 16 column registers for the BIST command, the compare pipeline, a
sticky fail flop and two capture flops of the unused word bits, 25 flops a
lane and 20 in the controller (specification, section 4.1). The outline frozen at
961bc0b (1890 x 945 um), the pins, the SRAM placement and every flow
setting are those of release 1.0.1. The layout was built from scratch by
``make layout`` on eight threads, at commit caea1eb for the RTL. Figures
are from ``build/kadina_cap`` of that build unless a run is named.

Synthesis gives 28,368 cells against 28,109 for 1.0.1, and 5,411
registers. The placed design has 32,782 cells without spares against
32,491, so the test adds 291 placed cells, 0.9% of the block.

2. Placement
============

Detailed placement reported a setup slack of -3.681 ns, all of it on
recovery paths of the core reset into the transmit shaper. The failing
path runs through buffers of the reset tree that repair had put inside
lane band 3, about 400 um north of their loads at y = 250 um, and that
the band step then held in the band, since a cell in a band with no
grouped neighbour joins it. Three of them (``fanout6501``,
``rebuffer4873`` and ``rebuffer3977``, all ``sg13g2_buf_1`` with 0.22 pF
of wire each) give slews of 1.4 ns. The reset now reaches 55 more
registers in the lanes, which moved the tree's branch points.

The repair after the clock tree rebuilt the tree. The recovery group has
+2.373 ns after the tree, +2.560 ns at global route and +2.607 ns routed,
against +1.194 ns routed in 1.0.1, so the flow was left unchanged. The
placed figure stands in the run table as measured.

The lane bands are listed in the next table with their density after
detailed placement (``reports/dplace.rpt``).

.. table::

   ====== ============ ============
   band   1.0.1        1.1
   ====== ============ ============
   lane 0 47.2 %       48.5 %
   lane 1 49.4 %       50.9 %
   lane 2 49.2 %       50.6 %
   lane 3 49.0 %       50.8 %
   lane 4 49.2 %       50.8 %
   ====== ============ ============

The controller's 20 registers and its clock gate lie between x = 741 and 787 um and
y = 525 and 601 um, at the west side of the centre channel next to the
configuration. Each lane's column registers lie 12 to 122 um below its
SRAM's pin edge, inside the lane band.

3. Congestion at the SRAM pin edges
===================================

The global route that detailed placement runs for its estimate
(``reports/congestion.rpt``) has one gcell over its derated capacity, at
x = 958 um, y = 806 um, in the centre channel among the transmit
coefficient registers. The global route after the clock tree reports five
gcell edges over the derated capacity by one track each, all with free
tracks (``logs/groute.log``, GRT-9010), at x = 713 um, y = 677 um (the
east end of lane band 2, 123 um below its SRAM) and x = 958 um,
y = 770 to 828 um (the centre channel). No edge along an SRAM pin edge is
over capacity. 1.0.1 had two such edges, also in the centre channel.

4. Routed timing
================

The flow's final timing (``reports/final.rpt``) and sign-off's slack
check on the same layout are given in the next table, with the 1.0.1
figures beside them. The sign-off figures are from
``make signoff-layout`` (``signoff_layout/report.json``).

.. table::

   ============================= ========== ==========
   figure                        1.0.1      1.1
   ============================= ========== ==========
   flow setup, slow (ns)         +0.316     +0.303
   flow hold, fast (ns)          +0.089     +0.075
   sign-off setup (ns)           +0.439     +0.450
   sign-off hold (ns)            +0.109     +0.105
   ECO setup before, after (ns)  +0.093,    +0.168,
                                 +0.316     +0.303
   router violations             0          0
   ============================= ========== ==========

The worst path of each group is in paths.rst. The SRAM read keeps
0.854 ns against 0.853 ns in 1.0.1, because the capture flops and the
wire from ``A_DOUT`` are unchanged and nothing was added in between. The
BIST command reaches the macro pins with 4.239 ns of setup, and the
controller's broadcast reaches the column registers with 2.958 ns.

5. Hold cells on the BIST pins
==============================

The live BIST inputs carry the macro's hold requirement as the
functional ones do. ``make bist-pins`` walks from every live BIST pin back
to its column register and counts the cells on the way, and checks the
tie cells of the unused pins and the clock net of ``*_BIST_CLK``. Its
counts on the routed layout are given in the next table. Hold cells are
those that hold repair inserted (``hold*``).

.. table::

   ====== ========== ========= ============ ====================
   lane   live pins  buffers   hold cells   hold cells, func.
   ====== ========== ========= ============ ====================
   0      54         46        33           94
   1      54         58        37           126
   2      54         44        29           135
   3      54         41        27           93
   4      54         48        30           93
   total  270        237       156          541
   ====== ========== ========= ============ ====================

The 156 hold cells on the BIST pins compare with the plan's estimate of
about 100. The whole block has 1,000 hold cells against 908 in 1.0.1, so
the functional pins and the rest of the design needed 64 fewer. The worst
hold slack at a BIST pin is +0.092 ns at the fast corner
(``A_BIST_REN`` of lane 4), against +0.075 ns for the whole design.
