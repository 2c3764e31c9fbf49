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
clock latency is that of ``report_clock_latency -include_internal_latency``
with the derates removed on both sides (section 5.2). A figure outside
the tolerances of ``views/README.rst`` fails the target.

This section was run again on the release layout, in a build folder
holding links to the seven final files of ``build/kadina_cap``, with these
commands::

   make LAYOUT_DIR=build/latency BUILD=build/latency THREADS=4 liberty-readback
   make LAYOUT_DIR=build/latency BUILD=build/latency THREADS=4 liberty-readback-fault

Each was also given make's ``-o`` for the seven files, so that no layout
stage ran. The views stage ran in that folder with ``flow/views.tcl``
unchanged and wrote Liberty files equal to the committed ones below their
first line. Each target took 50 s. The figures are given in the next
table, in ns (setup and hold at the block pin, clock-to-output from the
block's clock pin, latency from the clock pin to the register and SRAM
clock pins).

.. table::

   ================= ================ ======= ======= ======= ======= ======= =======
   pin               figure           slow    slow    fast    fast    typical typical
                                      lib     routed  lib     routed  lib     routed
   ================= ================ ======= ======= ======= ======= ======= =======
   clk               latency rise min 1.783   1.783   0.706   0.706   1.095   1.096
   clk               latency rise max 2.019   2.019   0.822   0.822   1.258   1.258
   clk               latency fall min 1.676   1.676   0.674   0.674   1.040   1.040
   clk               latency fall max 1.904   1.904   0.778   0.778   1.185   1.185
   ring_clk          latency rise min 0.705   0.705   0.298   0.298   0.444   0.444
   ring_clk          latency rise max 0.762   0.762   0.318   0.318   0.479   0.478
   ring_clk          latency fall min 0.671   0.671   0.280   0.280   0.423   0.423
   ring_clk          latency fall max 0.740   0.740   0.309   0.309   0.466   0.466
   rx0_sample[0]     setup            -0.806  -0.806  -0.316  -0.316  -0.490  -0.490
   rx0_sample[0]     hold             1.215   1.215   0.475   0.475   0.747   0.747
   sym_valid         setup            -0.394  -0.394  -0.166  -0.166  -0.245  -0.246
   sym_valid         hold             1.247   1.247   0.512   0.512   0.775   0.775
   dec_ready         setup            0.502   0.502   0.208   0.208   0.331   0.331
   dec_ready         hold             1.304   1.304   0.523   0.523   0.807   0.807
   ring_in_data[0]   setup            0.791   0.791   0.229   0.229   0.433   0.433
   ring_in_data[0]   hold             -0.367  -0.367  -0.069  -0.069  -0.158  -0.158
   tx0_sample[0]     output max       3.218   3.217   1.245   1.244   1.959   1.958
   tx0_sample[0]     output min       2.777   2.777   1.069   1.069   1.674   1.674
   dec_valid         output max       3.121   3.120   1.213   1.212   1.900   1.899
   dec_valid         output min       2.697   2.696   1.042   1.042   1.627   1.627
   sym_ready         output max       2.909   2.907   1.171   1.169   1.800   1.798
   sym_ready         output min       2.541   2.540   1.014   1.014   1.563   1.563
   ring_out_data[0]  output max       1.976   1.975   0.754   0.754   1.193   1.193
   ring_out_data[0]  output min       1.683   1.682   0.642   0.642   1.005   1.005
   ================= ================ ======= ======= ======= ======= ======= =======

The target ended with::

   READBACK PASS: 72 figures within their tolerance

5.1 Latency figures
-------------------

Four sets of clk latency had been quoted for this block. They measure
different things, as the next table gives for the release layout at the
slow corner (rising edge, minimum to maximum over the sinks).

.. table::

   ========================== ========== ===================== ============= ==============
   figure                     derates    sinks                 clock pin     clk (ns)
   ========================== ========== ===================== ============= ==============
   view's clock-tree path     none       register and SRAM     zero slew     1.783 to 2.019
   read-back, view (before)   none       register and SRAM     zero slew     1.783 to 2.019
   read-back, routed (before) 5%         register and SRAM     zero slew     1.694 to 2.120
   ``make clock-tree``        5%, late   register and SRAM     buf_4 driver  2.088 to 2.310
   ========================== ========== ===================== ============= ==============

The view's figures are the first column of its ``min_clock_tree_path``
and ``max_clock_tree_path`` tables, whose axis is the input slew at the
pin. Both read-back sessions present the pin with zero slew, because the
timing views' constraints carry no input driver, so both read that
column. The layout tool writes the clock-tree paths without the session's
derates, and OpenSTA does not apply the wrapper's derates to them. A
session of the read-back script on the routed block with its derates
removed gave 1.7834 and 2.0187 ns, against
1.78343 and 2.01877 ns in the view. With the derates the routed figures
are 0.95 and 1.05 times those. The earlier table of this section came from
the layout of section 1, where the ratios were the same (1.508 / 1.588 =
0.950, 1.946 / 1.854 = 1.050).

The port figures agreed nonetheless, because the view's setup and hold
arcs hold the derated margins (rx0_sample[0] setup -0.806 ns, against
-0.930 ns on the routed block without derates), while its clock-to-output
arcs are underated and take the wrapper's derates (dec_valid 2.971 ns on
the routed block without derates, 3.120 ns with them).

Both sides count the same sinks. ``report_clock_latency``, in OpenSTA and
in the layout tool that writes the view, takes every register clock pin:
5,197 flops and the ten SRAM clock pins of clk, and 69 flops of ring_clk.
The 352 clock gates are not counted. An SRAM pin and a flop tie for the
minimum of clk (1.7834 and 1.7835 ns), and the maximum lies at a flop.
``-include_internal_latency`` changes nothing on the routed block, because
the SRAM's Liberty has no clock-tree path.

``make clock-tree`` reads the functional constraints without the timing
views' setting, so an ``sg13g2_buf_4`` drives the clock pin (0.159 ns of
slew at the pin, 0.123 ns to the first buffer's input against 0.010 ns
undriven). It reports the late arrival at each sink with the 5% late
derate, so its minimum is the earliest late arrival, not an early one. A
session of the layout tool with those settings gave 2.0878 to 2.3096 ns,
as the check does.

5.2 Fix
-------

The view is consistent. Its clock-tree paths and clock-to-output arcs
are written without derates, which the timer of the level above applies
to the arcs, and its setup and hold arcs hold the block's derated tree. A
path into or out of the block, timed with propagated clocks, therefore
comes out as in the block's own timing (the port figures above), and
``flow/views.tcl`` is unchanged. The read-back was at fault, because it
compared the underated view with the derated block. Both sessions now
remove their derates before they report the latency, and the rising and
falling edges of both clocks are compared. The slow corner's clk figures
(minimum and maximum, rising edge) are given in the next table.

.. table::

   ============ ============== ============== ===============
   comparison   view (ns)      routed (ns)    difference (ns)
   ============ ============== ============== ===============
   before       1.783 / 2.019  1.694 / 2.120  +0.089 / -0.101
   after        1.783 / 2.019  1.783 / 2.019  0.000 / 0.000
   ============ ============== ============== ===============

The read-back also prints the derated latency of the routed block, which
the view does not carry and which is not compared. It is given in the
next table (rising edge).

.. table::

   ========== ============== ============== ==============
   clock      slow (ns)      fast (ns)      typical (ns)
   ========== ============== ============== ==============
   clk        1.694 to 2.120 0.670 to 0.863 1.041 to 1.320
   ring_clk   0.669 to 0.800 0.283 to 0.334 0.422 to 0.502
   ========== ============== ============== ==============

5.3 Tolerance and fault case
----------------------------

Over the 24 latency figures the largest difference was 0.3 ps (ring_clk,
rising minimum at the slow corner, 0.7048 against 0.7045 ns), and over
the 48 port figures 2 ps (sym_ready, clock-to-output maximum). The derate
share is smallest for ring_clk at the fast corner (15 ps), so a 2 ps
tolerance on the latency still catches it.

``make liberty-readback-fault`` scales the clock-tree paths of copies of
the three views by 0.95 (minimum) and 1.05 (maximum) with
``tests/cases/views/clock_tree_derated.awk`` and expects the read-back to
fail on the latency, ring_clk at the fast corner included. All 24 latency
figures and none of the port figures failed, and the target printed::

   clock_tree_derated: READBACK FAIL: 24 figures outside their tolerance: clk latency_rise_min at slow (view 1.6943, routed 1.7834, 0.002 allowed); ...

5.4 Ideal clocks
----------------

With the top's clocks ideal, OpenSTA takes the view's clock-tree paths out
of the arcs. At the slow corner ``sym_valid`` then reads a setup of
1.390 ns and a hold of -0.772 ns, and ``dec_valid`` a clock-to-output of
1.102 ns, against -0.394, 1.247 and 3.121 ns with propagated clocks. A
session of the read-back script on the routed block with its clocks left
ideal gave a setup of 0.977 ns for ``sym_valid``, so the ideal view does
not stand for the ideal block either. The level above must therefore
time the block with propagated clocks, as ``views/README.rst`` states.

5.5 Not checked
---------------

Sign-off's mean clock arrival (``doc/integration.rst``, section 3) was not
run again. No tree of a level above was built against the views, and how
timers other than OpenSTA derate a clock-tree path was not tried.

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

7. Release 1.1
==============

The views of release 1.1 were built by ``make handoff`` on the 1.1 layout
in ``build/kadina_cap`` and committed by ``make views-commit`` (a63d790).
Sign-off's rebuilt check of the whole run found the six committed views
equal to the built ones. ``make liberty-readback`` ended in
``READBACK PASS: 72 figures within their tolerance`` at the slow, fast and
typical corners. The largest difference was 2 ps, on clock-to-output of
``dec_valid``, ``sym_ready`` and ``ring_out_data[0]`` at the slow corner
and of ``sym_ready`` at the fast and typical corners, and no latency
figure differed by 1 ps. The underated insertion of clk is 1.551 to
1.810 ns at the slow corner, against 1.783 to 2.019 ns in 1.0.1, and
ring_clk's 0.596 to 0.646 ns.

``make lef-pins`` compared the pins of the new LEF with the LEF committed
at c52ab36 (release 1.0.1), taken by ``git show``: 244 pins with 304
rectangles, equal in name, direction, use, layer and rectangle, so the
neighbour and the level above see the pins of 1.0.1. Its fault case, the
clock pin moved by one track, fails on ``pin clk has other shapes than
the reference``.

8. Not done
===========

The SPEF files were not compared with sign-off's own extraction, and the
resolved SDCs were not run through sign-off's timing checks. No top-level
route was tried against the abstract, whose obstructions also cover the
edge pins on Metal2 and Metal3. ``doc/integration.rst`` (section 5) still
lists the views of ``make layout`` and one SPEF.
