=============================
kadina_cap first placed runs
=============================

1. Design
=========

These runs took the synthesized netlist of the complete RTL through the
floorplan, power grid, scan swap, global placement, stitching and detailed
placement of ``flow/``, at the slow corner with 5% derate and 225 ps setup
uncertainty on ``clk``. The RTL changed between runs, so the netlists
differ slightly (29,800 to 30,100 cells after synthesis). The picture of
the last run is ``kadina_cap_placed.png``.

2. Vertical congestion from the power grid
==========================================

The first run overflowed global routing on 3% of the die, up to 301% of
capacity in the worst gcell (158, 706 um), and of the 10,443 overfull gcell
edges in its congestion report all but 443 were vertical. The placed DEF
showed the cause. The core grid had Metal5 straps, which
run east-west like the Metal1 rails, and the grid builder had landed them
on rails and joined the two with via arrays the length of a row:

.. code-block:: text

   - via1_2_2022240_330_1_4932_410_410 + VIARULE via1Array ... + ROWCOL 1 4932 ;

Each such stack holds a bar on Metal2 and Metal4 across the whole core,
which closes every vertical track that crosses it, and there was one every
26 um. Metal5 straps are now kept to the SRAM grids, where they cross the
Metal4 supply pins, and the rails reach TopMetal1 by via stacks two cuts
wide. Global routing of the next run reported 4 gcell edges over their
adjusted capacity, each by 4 tracks.

3. Setup repair
===============

Without timing repair the shaper's accumulate path (``engine_step`` to
``accumulator``, over 40 gates) missed by 1.9 to 2.5 ns, and the lane MAC
and chain hop by 0.4 to 0.8 ns, mostly through weak drivers on long nets.
Setup repair in the functional mode before legalization closed them.

A later netlist then placed at -0.23 ns, on one lane's update multiply. A
rebuilt inverter on ``g_lane[3].u_lane.s2_error[2]`` had been left inside
lane 4's band, joined that band's group by its location and was legalized
200 um from its loads (0.2 pF on an ``inv_1``). Repair cells now join the
band of the cells they are wired to. A buffer between an SRAM read-data pin
and its capture flop had been left in the SRAM's halo, where there are no
rows, and was legalized 400 um away, which loaded ``A_DOUT`` with 0.105 pF
against its limit of 0.064 pF. Cells over an SRAM or its halo now join a
band by their wiring too, and the largest legalization move fell from 687
to 283 um.

The figures of the runs are given in the next table.

.. table::

   ====================================== ========== ========== ===================
   run                                    WNS (ns)   TNS (ns)   global route
   ====================================== ========== ========== ===================
   Metal5 core straps, no setup repair    -1.88      -30.7      3 % of die over
   SRAM-only Metal5, no setup repair      -2.48      -46.5      4 edges over by 4
   with setup repair                      +0.40      0          not read
   later netlist, band by location        -0.23      -0.65      not read
   later netlist, band by wiring          +0.46      0          1 edge over by 1
   same, halo cells joined by wiring      +0.65      0          1 edge over by 1
   five lanes (runs/lanes.rst)            +0.72      0          20 edges over by 20
   ====================================== ========== ========== ===================

The six-lane run placed 33,874 cells at 59% utilization, with no slew,
capacitance or fanout limit broken, and the lane bands 46 to 49% full.
The lane count was then set to five (``lanes.rst``), which placed 31,137
cells at 59.5% with the bands 47 to 50% full. After the RTL clean-up at
c4b4b7a the same flow placed 30,008 cells at 59.2%, with +0.62 ns of
setup slack and one gcell edge over by one track, at (684, 742) um, where
the links from lane 1 to lane 2 pass beside the west SRAM column:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:20 usage:21 congestion:1
   bbox = (684.0000, 741.6000) - (691.2000, 748.8000) on Layer -

A stage run from the floorplan to the placed DEF takes about
17 s on four threads (floorplan 1.3 s, grid 0.75 s, scan swap 0.75 s, global
placement 6.6 s, stitching 1.6 s, detailed placement with repair and the
congestion route 6.2 s).

4. Open
=======

Hold is not repaired at this stage. With ideal clocks it is -0.68 ns at
the SRAM write-data pins, as the specification expects. With scan_en and
scan_mode free, as the flow reads the SDC, the test ports carry an input
delay of 18 ns against ``ring_clk`` and meet the 7.518 ns bound that the SDC
puts on every path from ``ring_clk`` to ``clk``. That gives -13.9 ns on paths
that cannot exist in either mode, so the setup repair and this report use
the functional mode. Clock tree, routing and extraction are not done.
