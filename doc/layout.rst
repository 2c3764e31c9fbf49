=================
kadina_cap layout
=================

.. contents::
   :local:
   :depth: 1

1. Design
=========

kadina_cap is placed and routed flat on IHP SG13G2 from the synthesized
netlist, with the five lane SRAMs in two columns along the north of the
block and the periphery in a band along the south edge. The layout stages
are run by ``make layout`` (``flow/stages.mk``). Each stage reads the
database of the stage before it and writes its own under
``build/kadina_cap/``, and a stage runs again only when the content of one
of its inputs changes.

The stages are listed in the next table.

.. table::

   ========= ========================= ===================================================
   stage     script                    result
   ========= ========================= ===================================================
   floorplan ``flow/floorplan.tcl``    outline, tracks, SRAMs, halos, lane bands, pins
   pdn       ``flow/pdn.tcl``          supply nets, core grid and SRAM grids
   scan      ``flow/scan_insert.tcl``  every flop swapped for its scan twin
   gplace    ``flow/global_place.tcl`` timing-driven global placement, stopping checks
   stitch    ``flow/scan_stitch.tcl``  eight scan chains stitched by location
   dplace    ``flow/detail_place.tcl`` port buffers, repair, legal placement, spare
                                       cells (``flow/spares.tcl``), timing,
                                       ``placed.def`` and ``placed.v``
   cts       ``flow/cts.tcl``          clock trees, post-tree setup and hold repair
   groute    ``flow/global_route.tcl`` input diodes, global route, repair at both
                                       corners, antennas, filler cells
   droute    ``flow/detail_route.tcl`` detailed routing on Metal1 to Metal5
   eco       ``flow/eco.tcl``          timing ECO on the routed database, with the fill's allowance
   finish    ``flow/finish.tcl``       ``final.def``, ``final.v``, ``final.sdc``,
                                       extraction to ``final.spef``, timing
   gds       ``flow/stream_gds.py``    ``final.gds``, the DEF merged with the kit's cells
   views     ``flow/views.tcl``        abstract LEF, Liberty at three corners
   picture   ``flow/picture.tcl``      ``runs/kadina_cap_layout.png`` from the DEF
   ========= ========================= ===================================================

The settings of every stage are in ``flow/settings.tcl``.

2. Outline
==========

The outline is frozen at 1890 x 945 um, with a core of 1863.84 x 929.88 um
at (12.96, 7.56) um. It was sized from the synthesis of the frozen RTL
(commit 961bc0b) and is kept for the RTL changed after the freeze
(ae532a8), so the floorplan takes die size and core sites from
``flow/settings.tcl`` instead of the netlist (ca0d9fd). The core is the
whole number of rows that fits the die less 7.56 um (two rows) north and
south, and what is left in x is split between west and east on the site
grid.

The frozen outline is derived in the next table, from the synthesis figure
of standard-cell plus SRAM area of 961bc0b (``synth.log``) at 53% and the
site of 0.48 x 3.78 um. The die is 2:1 with its long edge south.

.. table::

   ================================= ===================================== ==================
   figure                            derivation                            value
   ================================= ===================================== ==================
   cell and SRAM area                synthesis, five SRAMs included        918,343 um2
   core area at 53%                  918,343 / 0.53                        1,732,723 um2
   core height                       rows nearest sqrt(1,732,723 / 2)      246 rows, 929.88 um
   core width                        1,732,723 / 929.88, in whole sites    3882 sites, 1863.36 um
   die height                        929.88 + 2 x 7.56                     945.00 um
   die width                         2 x 945.00                            1890.00 um
   die area                          1890.00 x 945.00                      1,786,050 um2
   ================================= ===================================== ==================

The floorplan of 961bc0b counted 126 um2 more than synthesis and so took
one site more for the core (3883 sites, 1863.84 um), which is the width
kept. The die is the same either way, since its width is twice its height.

On the RTL of ae532a8 the floorplan counts 480,834 um2 of cells and
481,333 um2 of SRAM in the core of 1,733,147.5 um2 (``floorplan.rpt``).
The utilization is given in the next table.

.. table::

   ======================== ================== ============
   stage                    area (um2)         utilization
   ======================== ================== ============
   floorplan                962,167            55.52 %
   after the scan swap      1,038,604          59.93 %
   after detailed placement 1,079,087          62.26 %
   ======================== ================== ============

3. SRAMs
========

Each lane owns one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um).
Its signal pins all lie on the bottom edge of its LEF, so the SRAMs are
placed unturned (R0) and face south toward their lane's logic. The
instances are found by master, and the lane index is the first number
after ``lane`` in the hierarchical name.

The west column holds lanes 0 to 2 from the bottom tier up, and the east
column lanes 3 and 4 from the top tier down, so the chain ends next to the
combiner and the south-east corner below lane 4 is left to the periphery.
With an odd lane count the extra tier goes to the west column. The columns are flush with the
west and east core edges and the top tier with the north edge. The tier
pitch is the SRAM height, a south halo, a lane band of 130 um and a north
halo, 136.97 + 7.56 + 130 + 7.56 = 282.09 um.

The halo of every SRAM is 7.68 um in x and 7.56 um in y (16 sites, two
rows). Rows are cut inside it.

4. Lane bands
=============

The logic of each lane is fenced into a band 130 um tall directly under
its SRAM, reaching 150 um past the SRAM toward the centre, so that the
capture flops stay near the read-data pins and the lane-to-lane links
meet in the centre. A lane's cells are those whose names carry its
instance path, and the gates that feed only that lane's registers and
SRAM. The bands are inclusive, so the placer may put other logic into
them where it has room.

Buffers and gates that repair adds during placement join no band. Before
legalization, each one that lies in a band, or over an SRAM or its halo,
joins the band of most of the cells and SRAMs it is wired to, so it is
not pushed out to the nearest free row, away from its loads.

The bands are released at the start of the clock-tree stage. The
legalizer keeps every cell outside a band's group out of the band, so
with the bands in place the hold and slew buffers of the SRAM data pins
landed up to 700 um from their pins, and the clock tree spread 474 mm of
wire over gated branches. Without them the tree has 150 mm.

The bands and their densities after placement, three spare groups
(51 cells) included in each, are given in the next table.

.. table::

   ===== ============== ======= =============
   lane  band (um)      cells   density
   ===== ============== ======= =============
   0     852.8 x 130    3326    48.5 %
   1     852.8 x 130    3615    50.9 %
   2     852.8 x 130    3581    50.6 %
   3     852.8 x 130    3614    50.8 %
   4     852.8 x 130    3527    50.8 %
   ===== ============== ======= =============

The memory test's column registers and compare flops belong to their lane
by name, so they are placed in the band under their SRAM, 12 to 122 um
below its pin edge. The controller ``u_mbist`` is not fenced. It drives
all five bands and reads the configuration, and the placer puts it at the
west side of the centre channel (x = 741 to 787 um, y = 525 to 601 um).

5. Pins and tracks
==================

Pins follow the edge orders of the port description (section 1.2 of
``interface.rst``), bits from bit 0 upward. The south pins are spread
evenly over the edge, 20 um clear of the corners, on Metal2. The ring pins
on the west edge and the scan pins on the east edge start 20 um above the
core's south edge at a pitch of 6 um, on Metal3, below the SRAM columns.

Tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y
from the die origin, which matches the cells' pin grid.

6. Power grid
=============

The grid is listed in the next table. TopMetal2 is left empty for the
level above.

.. table::

   ========== =========== ========== ========== ===================================
   layer      direction   width (um) pitch (um) purpose
   ========== =========== ========== ========== ===================================
   Metal1     east-west   0.44       3.78       rails
   TopMetal1  north-south 4.0        60         block supply pins, VDD and VSS
                                                alternating every 30 um
   Metal5     east-west   2.0        20         over each SRAM, crossing its Metal4
                                                supply pins
   ========== =========== ========== ========== ===================================

VDD!, VDDARRAY! and VSS! of the SRAMs connect to VDD and VSS. The stacked
vias from the rails to TopMetal1 are two cuts wide, so that they close few
vertical tracks on Metal2 and Metal4. Metal5 runs parallel to the rails,
and a core Metal5 strap either lands on a rail, where the grid builder
then draws a via bar the length of the row that closes every vertical
track across it, or is refused. Metal5 straps are therefore kept to the
SRAMs. Both nets pass ``check_power_grid``, and a first static analysis
at the slow corner with default activity (17 mW) gave 0.20 % drop on VDD
and 0.29 % on VSS, against the 3 % target.

7. Scan
=======

After the floorplan, each flop is replaced by the scan flop of the same
drive and reset (``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, and so on)
under the same name, with SCE on ``scan_en``. After global placement the
flops are cut by clock into chains: seven of equal length in ``clk`` and
one in ``ring_clk`` (``scan_in[7]`` to ``scan_out[7]``). The ``clk`` flops
are cut into seven slabs of equal count from west to east. Each chain
climbs the west half of its slab in serpentine strips 15.12 um tall and
comes back down the east half, so both its ends are near the south edge.
Flops behind clock gates are included. A chain never ends on a flop whose
data comes from the other clock or from a constant (the first stage of a
synchronizer) or on a port register. The ties that held ``scan_out`` low
are removed.

8. Spare cells
==============

Spare cells are placed so that a fix after release can be made in metal
alone. They are added by ``flow/spares.tcl``, which the detailed placement
stage runs after repair and legalization. The scan chains are stitched by
then, so the spare flops join no chain. There are 25 groups, about 1% of
the placed cells, and each group holds the cells of the next table.

.. table::

   ====== ==================== ====== ============================
   cell   master               count  use
   ====== ==================== ====== ============================
   inv    ``sg13g2_inv_1``     2      inversion, small fixes
   inv4   ``sg13g2_inv_4``     1      inversion with drive
   nand2  ``sg13g2_nand2_1``   2      gating, decode
   nor2   ``sg13g2_nor2_1``    2      gating, decode
   aoi21  ``sg13g2_a21oi_1``   1      and-or terms
   oai21  ``sg13g2_o21ai_1``   1      or-and terms
   mux2   ``sg13g2_mux2_1``    1      select, bypass
   buf    ``sg13g2_buf_2``     1      delay, small loads
   buf8   ``sg13g2_buf_8``     1      long nets, large loads
   flop   ``sg13g2_sdfrbpq_1`` 1      a register, with scan pins
   tie    ``sg13g2_tielo``     4      the group's tied inputs
   ====== ==================== ====== ============================

The groups are placed from the database, not from typed coordinates. Each
lane band (region ``lane_band_N``) takes three groups along its bottom row,
centred at one sixth, one half and five sixths of its width. The periphery
band runs the width of the core below the lowest lane band and takes ten
groups along its middle, evenly spaced. The spares are legalized with every
other cell locked, so that they take free sites and leave the placement
that repair timed as it is. They are then held in place (``FIRM``, written
as ``FIXED`` in the DEF), so that the legalization of later stages does not
move them, and filler cells fill round them.

Every spare input is tied low by a tie cell of its group, with at most
eight loads on each tie because of the Liberty fanout limit, and every
output is left open. The flop's clock, reset, data, scan data and scan
enable are tied low, so it is held in reset and is no sink of the clock
tree. Gates, ties and tie nets are ``dont_touch``, so that no repair
resizes, buffers or removes them. The flop is left without ``dont_touch``,
because such a flop stops the tree builder.

The names follow ``spare_<group>_<cell>_<index>``, with the groups
``lane0a`` to ``lane4c`` in the lane bands (the letter counts from west to
east) and ``south0`` to ``south9`` in the periphery from west to east. The
ties are ``spare_<group>_tie_<index>`` and drive the nets
``spare_<group>_low_<index>``. ``build/<run>/reports/spares.rpt`` lists
the counts by master.

A metal-only fix takes the nearest group whose cells it needs. Its
``dont_touch`` flag is cleared first, since the database refuses new
wiring on a ``dont_touch`` cell. Each input used is moved from its tie net
to the net it must read, and the output is connected to the net it must
drive. A spare flop takes its clock from the nearest leaf net of the tree
(``clknet_leaf_*``) and its reset from the reset net it joins. The
incremental route then runs as for any ECO, with the wires of the touched
nets removed before detailed routing. Base layers do not change, because
the cells are already placed.

The detailed placement report counts the spares apart from the design. On
the layout of the RTL of ae532a8 it gives 32,491 placed cells without
spares, 325 spare cells and 100 spare tie cells (29,865 on the frozen RTL,
``runs/spares.rst``). ``make check-layout`` counts them in the
same way. The gating share (``make gating-share``) counts only flops with
a live clock, so the 25 spare flops, whose clock is tied off, are neither
gated nor ungated functional flops there, and the scan shift check sets
them aside as well.

9. Clock trees
==============

The trees of ``clk`` and ``ring_clk`` are built from their ports after
placement. ``clk`` enters on the south edge at x = 845.76 um, between the
line 2 and line 3 pins and below the channel between the SRAM columns
(x = 716 to 1174 um), so the trunk starts in the periphery and reaches
the lane bands through that channel. The fine clock gates sit beside their
registers and the coarse gates ahead of them, and the ten SRAM clock pins
are sinks of the tree like any register. Leaf clusters hold eight sinks at most, because the
Liberty fanout limit of 8 binds clock nets as well, and span at most
60 um. The skew bound given to the tree builder is 0.15 ns.

The tree is built of ``sg13g2_buf_2``, ``_4`` and ``_8``. With
``sg13g2_buf_16`` in it as well, the free-running part of the tree drew
0.74 mW more in the idle window (``runs/routing.rst``).

The tree figures of the routed design (``make clock-tree``, slow corner,
``final.spef``) are given in the next table. The gates include the
coarse gates in front of the lanes and the periphery units
(``specification.rst``, section 5.3), so the registers sit two gates below
the trunk.

.. table::

   ========= ====== ====== ======= ====== ================ ========= ========= ========= ========
   clock     sinks  SRAMs  buffers gates  insertion (ns)   mean (ns) skew (ns) SRAM skew gated
   ========= ====== ====== ======= ====== ================ ========= ========= ========= ========
   clk       5207   10     2246    349    2.088 to 2.310   2.220     0.222     0.056     99.7 %
   ring_clk  69     0      35      3      0.938 to 0.977   0.952     0.038     \-        75.4 %
   ========= ====== ====== ======= ====== ================ ========= ========= ========= ========

The sinks include the ten SRAM clock pins. Each tree also reaches the
input diode of its port, which is no clock pin.

10. Timing repair
=================

After the tree the SDC is read again with ``::clock_tree_built`` set, so
that clocks are propagated and the port budgets count from the mean clock
arrival. Setup is repaired in the functional mode, with ``scan_en`` and
``scan_mode`` held at 0. Hold is repaired with both pins free, so that
the scan shift paths are padded as well, at the slow and the fast corner
together with a margin of 0.1 ns. This margin is needed at the SRAM data
pins, whose hold requirement at the fast corner is about 0.8 ns.

Every repair of the flow bounds data slews at 0.75 ns at the slow corner
(``data_slew_limit``), well below the Liberty's limit. A weak gate that
drives a long wire has the highest slew and is the one that the fill
slows most, so the bound keeps such drivers out of the layout; on the
1.1 layout two of them cost one path 0.44 ns with the fill extracted.

Global routing repeats both repairs on the routed estimates, and repairs
slews with 10% of the bound in hand, because routed wires extract heavier
than the estimates and the slow corner's SPEF adds 12% of capacitance. The hold
cells in front of the SRAM data pins can break their 0.38 ns slew limit,
so the limits are repaired once more, and hold after that. A timing ECO
stage then times the routed database on extracted wires, scaled for each
corner as in the finish stage. The extraction holds no fill, and the fill
extracted as grounded shapes cost a path up to 0.29 ns of setup
(``runs/fill.rst``). Any path with less than 0.3 ns of setup slack, any
data slew over the bound, or any hold miss, therefore starts an
incremental repair of slews and timing and a reroute of the touched nets.
On the layout of release 1.1.1 the stage found three slews over the bound
and took setup from +0.033 to +0.366 ns, with hold unchanged at
+0.091 ns.

11. Input diodes
================

The abstract LEF of the block carries no gate area behind its input pins,
so the top level cannot see an antenna fault on a net that enters the
block. The global route stage therefore starts by placing one
``sg13g2_antennanp`` on the net of each input port, beside the first gate
that the port drives. That gate is the load nearest to the pin, which is
the port buffer for data inputs and the root buffer of the tree for
``clk`` and ``ring_clk``. The diodes are then joined to the supplies and
legalized, before the first global route, and are ``dont_touch``. They
are named ``input_diode_<port>``, with the bus index appended after an
underscore (``input_diode_rx0_sample_3``).

The layout has 124 diodes, one for each input bit, each at most 12.8 um
from its gate (3.1 um on average).
``build/<run>/reports/input_diodes.rpt`` lists each port with its diode,
its gate and their distance. A diode adds about 1.1 fF to a port net.

12. Routing, fill and GDS
=========================

Signals are routed on Metal1 to Metal5. Global routing reduces the track
capacity by 50% on Metal2, 40% on Metal3 and 15% on Metal4 and Metal5,
which leaves room for pin access on the crowded lower layers. Antennas
are repaired with ``sg13g2_antennanp`` diodes after global routing.
Filler cells (``sg13g2_fill_1`` to ``_8``, no decap cells, which break
the Metal1 rules of the deck) are placed ahead of detailed routing.

The GDS is written by KLayout from the routed DEF, with the kit's
standard-cell and SRAM layouts merged in by name. ``flow/stream_gds.py``
stops if a placed master has no layout.

13. Checks
==========

Global placement stops the flow on any SDC query that matches nothing, any
unconstrained endpoint, a macro that is not fixed, off the 5 nm grid,
outside the core or overlapping another, and any supply pin not on its
supply net. Detailed placement stops on ``check_placement`` or
``check_power_grid`` faults.

``make check-layout`` holds the placed DEF and the settings to the targets
of sections 2 to 8 with ``scripts/check_layout.py``. For the spares it
requires every group to hold each kind of cell, every spare input to be
tied, every output to be open, the spares to be held in place, each lane
band and the periphery to hold a whole group, and the spares to be 0.8 to
1.5% of the placed cells. ``make check-layout-faults`` runs the checker on
thirteen damaged copies of the DEFs and settings, and the placement checks
on a damaged database, and each must be rejected. The routed design is judged by the sign-off
command (``make signoff``, and ``make signoff-layout`` for its layout and
timing checks without the decks).
