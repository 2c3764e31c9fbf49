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

5. Present RTL at four and five lanes
=====================================

5.1 Runs
--------

The fixed transmit timing of ae532a8, a change of the transmit shaper
alone, added about 2,750 cells after synthesis since the first trial, so
the trial was run again on the RTL of that commit (unchanged at 6fc3d52)
at four and five lanes. It is reproduced by ``make -j2 lanes``
(``scripts/lanes.mk``), which writes only under ``build/lanes/``.

For each lane count, ``rtl/kadina_cap.sv`` is copied to
``build/lanes/<N>/rtl/`` with the ``LANES`` default set to N, and the
synthesis recipe of ``tools/tools.mk`` runs ``tools/synth.tcl`` on that
copy and the other RTL files with ``BUILD=build/lanes/<N>``. The stages
floorplan, pdn, scan, gplace, stitch and dplace of ``flow/stages.mk`` then
run with ``LAYOUT_DIR=build/lanes/<N>`` and 4 threads. Five lanes run the
committed ``flow/`` from the repository root. Four lanes run a copy of
``flow/`` in ``build/lanes/4/root/``, because ``flow/settings.tcl`` sets
the lane count and every stage reads it by a relative path. The copy
differs from ``flow/`` in one line, ``set lanes 4``.

Both counts use the outline frozen at 961bc0b (1890 um by 945 um). A
third run, ``build/lanes/4_u53``, places the four-lane netlist in an
outline sized by the rule of the first trial (2:1 core of whole rows and
sites at 53% of the standard-cell and SRAM area of the floorplan report,
row margins of 7.56 um above and below, 2:1 die). Its copy of the
settings also changes ``die_width`` to 1784.16, ``die_height`` to 892.08
and ``core_sites`` to 3670. The same rule gives 1890 um by 945 um for the
frozen RTL and 1935.36 um for the present RTL at five lanes.

The five-lane netlist and placed DEF are identical to ``synth.v`` and
``placed.def`` of the release 1.0 layout. A second run of ``make -j2
lanes``, after the trial folders were removed, gave the same figures in
2 minutes 41 seconds.

5.2 Counts
----------

Placed cells are counted as in the first trial, by the ``placed cells``
line of ``reports/dplace.rpt``. The count holds every instance of the
detailed placement except the SRAMs and the spare cells, so it includes
port buffers, design and setup repair buffers and the tie cells of the
netlist and of tie repair. It excludes the spare cells and their tie
cells, which the first trial did not have, as well as the input diodes
(added at global routing), the clock-tree buffers and the fillers and
decaps. The flow places no tap cells. Synthesis cells are the standard
cells of ``synth/cells.txt``, without the SRAMs.

The counts and the placed timing at the slow corner (func, 5% derate,
225 ps uncertainty, ideal clocks) are given in the next table.

.. table::

   ===== ================ ========== ============== =============== ========== ===========
   LANES outline (um)     start      synthesis      placed cells    WNS (ns)   TNS (ns)
                                     cells
   ===== ================ ========== ============== =============== ========== ===========
   4     1890 x 945       47.24%     24,733         28,979          +0.862     0
   5     1890 x 945       55.52%     28,109         32,491          +0.933     0
   4     1784.16 x 892.08 52.99%     24,733         28,902          -0.185     -1.969
   ===== ================ ========== ============== =============== ========== ===========

The spare cells were 286 with 88 ties at four lanes and 325 with 100 ties
at five. One lane adds 3,376 synthesized and 3,512 placed cells. The
smaller outline changes the four-lane count by 77 cells (0.3%).

In the smaller outline, setup repair ended at +0.987 ns by its own
estimate, but detailed placement then moved one cell by 584 um (192 um
in the frozen outline). The worst path after it is lane 2's coefficient
update, which misses by 0.185 ns:

.. code-block:: text

   -0.185 Startpoint: g_lane[2].u_lane.s3_exponent[3]$_DFF_P_
          Endpoint:   g_lane[2].u_lane.s4_coefficient_new[10]$_DFF_P_

This was not pursued, since the outline stays frozen.

5.3 Units
---------

The synthesized netlist is flat, but flops, clock gates and SRAMs keep
their hierarchical names. ``scripts/lane_trial.py`` counts each of them
with its unit and gives every other cell to the unit whose flops, clock
gates and SRAMs its fan-out reaches most. Of the five-lane netlist, 249
cells (0.9%) reach more than one unit and 8 (the ``scan_out`` buffers)
reach only ports, which are counted with the top. The shares are given
in the next table, beside the plan of the first complete synthesis.

.. table::

   ======================== =========== =========== ===============
   unit                     4 lanes     5 lanes     first plan
   ======================== =========== =========== ===============
   lanes                    11,823      15,170      3,100 per lane
   per lane                 2,956       3,034       3,100
   transmit shaper          6,879       6,889       4,200
   configuration and ring   2,385       2,398       2,400
   sequencer                2,101       2,106       2,000
   combiner                 1,416       1,417       1,400
   top                      129         129         none given
   total                    24,733      28,109      25,600 at 5
   ======================== =========== =========== ===============

The shaper is 2,700 cells over its plan, and the other units are within
110 cells of theirs. The periphery (every unit but the lanes) is 12,939
cells at five lanes and 12,910 at four, against about 10,000 planned.

5.4 Decision
------------

Five lanes remain nearest the required 31,000 placed cells. They place
32,491 cells, 1,491 (4.8%) over, where four lanes place 28,979, 2,021
(6.5%) under. Four lanes would become the nearer count only if five lanes
placed 530 cells more. The planned size at five lanes is therefore 32,491
placed cells before the clock trees, over the requirement by the shaper's
growth, and ``LANES`` stays 5.

5.5 Not checked
---------------

Hold timing, clock trees and routing were not run at four lanes. Placed
hold with ideal clocks is -0.66 to -0.67 ns in every run, on the SRAM
write data pins, which hold repair after the clock tree removes in the
release layout. The four-lane netlist was neither proved equivalent to
its RTL nor simulated. Six and seven lanes were not run again. The unit shares
follow the fan-out rule above, not a synthesis by module.
