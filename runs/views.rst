==========================
kadina_cap hand-off views
==========================

1. Run
======

The views were built on the routed layout of the working tree of the day
(1935.36 x 967.68 um, the outline having grown with RTL and flow changes
still in progress), in one build folder, with these commands::

   make BUILD=build/views LAYOUT_DIR=build/views THREADS=4 handoff
   make BUILD=build/views LAYOUT_DIR=build/views THREADS=4 views-commit
   signoff run signoff/kadina_cap.toml -j 4 -D layout=build/views --only rebuilt --out build/views/so_rebuilt
   make BUILD=build/views LAYOUT_DIR=build/views THREADS=4 liberty-readback
   make BUILD=build/views LAYOUT_DIR=build/views THREADS=4 lef-check-fault
   make BUILD=build/views LAYOUT_DIR=build/views THREADS=4 saif

The first five commands took 2 min 39 s together, with only the views and
GDS stages to run again, and ``saif`` took 2 min 19 s. The files and
their sizes are given in the next table, from ``manifest.txt``.

.. table::

   ========================== ========== ==========================
   file                       bytes      view
   ========================== ========== ==========================
   ``kadina_cap.gds``         46,498,018 filled layout
   ``kadina_cap.lef``            105,348 abstract
   ``kadina_cap_slow.lib``       764,077 timing, slow
   ``kadina_cap_fast.lib``       769,937 timing, fast
   ``kadina_cap_typical.lib``    767,476 timing, typical
   ``kadina_cap.v``            6,916,680 routed netlist
   ``kadina_cap_slow.spef``   54,994,068 parasitics, maximum RC
   ``kadina_cap_fast.spef``   54,994,068 parasitics, minimum RC
   ``kadina_cap_func.sdc``       105,906 functional constraints
   ``kadina_cap_shift.sdc``      105,907 shift constraints
   ``kadina_cap_full.saif``    9,185,650 activity, full load
   ``kadina_cap_two.saif``     8,933,783 activity, two lines
   ``kadina_cap_idle.saif``    8,201,948 activity, idle
   ========================== ========== ==========================

2. Parasitic corners
====================

The finish stage extracted once with the kit's reference rules, which hold
one nominal model, and timed both corners on that one SPEF. The kit also
ships open min, nom and max rule sets. On the layout of the first build of
this run, a session that extracted with each of them gave 730.5 pF (min)
and 926.5 pF (max) of total net capacitance against 307.9 pF from the
reference rules, so they are unfit as corners here.

The finish stage now writes the reference extraction as
``final_typical.spef`` and two copies with the capacitance unit scaled as
sign-off scales it, 1.12 for the slow corner (``final.spef``) and 0.88 for
the fast one (``final_fast.spef``). The final timing and each Liberty view
read their own corner's file. The effect on the current layout is given in
the next table (OpenSTA, func, ``report_worst_slack`` on ``final.v``).

.. table::

   ============= ====================== ======================
   check         nominal SPEF (ns)      corner SPEF (ns)
   ============= ====================== ======================
   setup, slow   +0.594                 +0.414
   hold, fast    +0.076                 +0.076
   ============= ====================== ======================

3. Abstract
===========

The abstract that the layout tool writes already carries the antenna
data, so the views step needed no change for it. Every input also has a
diode on its net in this layout. ``make lef-check`` printed::

   inputs     124  with ANTENNAGATEAREA   124  with a diode on the net   124
   outputs    118  with ANTENNADIFFAREA   118
   layer Metal1     wires     0.48     0.84  1934.88   960.34  obstruction rects    1  covered
   layer TopMetal1  wires    32.40     4.93  1896.40   962.75  obstruction rects    1  covered
   LEF PASS

Metal2 to Metal5 are covered in the same way, and TopMetal2 holds neither
an obstruction nor a pin. Each of the four damaged copies of
``make lef-check-fault`` failed with its own message (an input without
gate area on a layout without diodes, an output without diffusion area,
Metal4 open, TopMetal2 obstructed).

4. Committed views
==================

After ``make views-commit``, sign-off reported::

   PASS  rebuilt      6 of 6 items passed, 2 s

5. Liberty read-back
====================

OpenSTA read each Liberty view in a wrapper with propagated clocks, 10 fF
on the outputs and 5% derates, and timed the routed netlist with the same
corner's SPEF and the constraints of the timing views. Clock uncertainty
was set to 0 and the probed ports to a delay of 0 from their clock. The
figures are given in the next table, in ns (setup and hold at the block
pin, clock-to-output from the block's clock pin).

.. table::

   ================= ========== ======= ======= ======= ======= ======= =======
   pin               figure     slow    slow    fast    fast    typical typical
                                lib     routed  lib     routed  lib     routed
   ================= ========== ======= ======= ======= ======= ======= =======
   clk               latency    1.588   1.508   0.605   0.575   0.962   0.914
                     min
   clk               latency    1.854   1.946   0.750   0.787   1.149   1.207
                     max
   ring_clk          latency    0.699   0.664   0.298   0.283   0.443   0.421
                     min
   ring_clk          latency    0.743   0.781   0.313   0.328   0.465   0.488
                     max
   rx0_sample[0]     setup      -0.893  -0.895  -0.338  -0.338  -0.541  -0.541
   rx0_sample[0]     hold       1.262   1.261   0.484   0.484   0.764   0.763
   sym_valid         setup      -0.345  -0.345  -0.130  -0.130  -0.210  -0.210
   sym_valid         hold       1.183   1.183   0.464   0.464   0.725   0.725
   dec_ready         setup      0.577   0.578   0.230   0.230   0.364   0.364
   dec_ready         hold       0.887   0.886   0.371   0.371   0.564   0.564
   ring_in_data[0]   setup      1.009   1.009   0.295   0.296   0.549   0.548
   ring_in_data[0]   hold       -0.609  -0.609  -0.142  -0.142  -0.294  -0.294
   tx0_sample[0]     output max 3.110   3.109   1.191   1.191   1.888   1.887
   tx0_sample[0]     output min 2.681   2.681   1.022   1.022   1.611   1.611
   dec_valid         output max 3.154   3.152   1.218   1.217   1.922   1.921
   dec_valid         output min 2.704   2.704   1.040   1.040   1.631   1.632
   sym_ready         output max 2.624   2.623   1.053   1.052   1.626   1.625
   sym_ready         output min 2.288   2.288   0.909   0.909   1.408   1.408
   ring_out_data[0]  output max 1.898   1.896   0.735   0.735   1.152   1.152
   ring_out_data[0]  output min 1.614   1.614   0.627   0.627   0.971   0.971
   ================= ========== ======= ======= ======= ======= ======= =======

The port figures agree within 2 ps at every corner. The clock latency of
the views spans a narrower range than the routed report, up to 80 ps
higher at the minimum and 92 ps lower at the maximum (slow). The routed
figure is the spread over every register clock pin, and the view's
clock-tree path is written by the layout tool from its own choice of
sinks, which was not traced further.

With the top's clocks ideal, OpenSTA takes the block's tree out of the
arcs. At the slow corner ``sym_valid`` then reads a setup of 1.243 ns and
a hold of -0.672 ns, and ``dec_valid`` a clock-to-output of 1.300 ns,
against -0.345, 1.183 and 3.154 ns with propagated clocks. The level
above must therefore time the block with propagated clocks, as
``views/README.rst`` states.

6. Activity
===========

``make saif`` ran the workload on the routed netlist once to find the
windows and once for each window, and read every file back in OpenSTA at
the typical corner. The results are given in the next table.

.. table::

   ====== =========== =========== ====== ====== ========= ========== =========
   window from (ns)   to (ns)     cycles lines  toggling  pins read  cells
                                                nets      back       (mW)
   ====== =========== =========== ====== ====== ========= ========== =========
   full   61,358.2    107,631.4   6155   6      26,012    98.4%      20.69
   two    126,306.2   148,386.5   2937   2      22,244    98.4%      8.86
   idle   160,468.0   183,022.0   3000   0      85        98.4%      0.75
   ====== =========== =========== ====== ====== ========= ========== =========

Each line runs at 500 kbaud with adaptation on. Lines 0, 2 and 5 use
CAP-16 and lines 1, 3 and 4 CAP-64. The simulator writes only the nets of
the scope (36,267), which OpenSTA's ``read_saif`` does not take (242 pins,
the ports, were annotated from such a file). The script therefore lists
each cell with its pins and their nets' activity. The two-line and idle
windows read 42.8% and 3.6% of full load, close to the figures of the
power record.

7. Not done
===========

The SPEF files were not compared with sign-off's own extraction, and the
resolved SDCs were not run through sign-off's timing checks. No top-level
route was tried against the abstract, whose obstructions also cover the
edge pins on Metal2 and Metal3. ``doc/integration.rst`` (section 5) still
lists the views of ``make layout`` and one SPEF.
