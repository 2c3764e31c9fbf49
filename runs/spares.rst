=======================================
kadina_cap spare cells and input diodes
=======================================

1. Design
=========

This run adds spare cells and input diodes to the layout of the frozen RTL
(961bc0b), as ``doc/layout.rst`` sections 8 and 11 describe. The layout
was built by ``make BUILD=build/spares THREADS=4 layout`` from a clean copy
of commit 8dc34e5, and the layout without them from a clean copy of
d9a6c19 in ``build/spares/base``. Both start from the same synthesized
netlist, and both finish stages write the scaled corner SPEFs of bd8f67c.

2. Counts
=========

The cells of the layout are counted in the next table.

.. table::

   =============================================== ======== =====================================
   figure                                          value    source
   =============================================== ======== =====================================
   placed cells, spares aside (detailed placement) 29,865   ``reports/dplace.rpt``, ``make dplace``
   spare cells                                     325      ``reports/dplace.rpt``
   spare tie cells                                 100      ``reports/dplace.rpt``
   spare groups                                    25       ``reports/spares.rpt``
   spares share of the placed cells                1.09 %   ``make check-layout``
   input diodes                                    124      ``reports/input_diodes.rpt``
   largest diode to gate distance                  17.1 um  ``reports/input_diodes.rpt``
   final cells, spares, diodes and fill aside      32,840   COMPONENTS of ``final.def``
   final cells of the layout without them          32,737   COMPONENTS of ``final.def``
   =============================================== ======== =====================================

The spares by master are given in the next table (``reports/spares.rpt``
and the ``spares`` line of ``make check-layout``).

.. table::

   ==================== ======
   master               count
   ==================== ======
   ``sg13g2_inv_1``     50
   ``sg13g2_inv_4``     25
   ``sg13g2_nand2_1``   50
   ``sg13g2_nor2_1``    50
   ``sg13g2_a21oi_1``   25
   ``sg13g2_o21ai_1``   25
   ``sg13g2_mux2_1``    25
   ``sg13g2_buf_2``     25
   ``sg13g2_buf_8``     25
   ``sg13g2_sdfrbpq_1`` 25
   ``sg13g2_tielo``     100
   ==================== ======

3. Spares and hold repair
=========================

In the first build the spare groups sat on the middle row of each band
and were legalized together with the design. Routed setup fell from
+0.516 to +0.039 ns. After the clock tree, hold repair had put a
0.77 ns delay cell on the net that feeds both lane 2's SRAM data pin and
its update multiply. The worst setup path (slow corner) and the hold path
it pads (fast corner) read:

.. code-block:: text

   1    0.026    0.168    0.771    3.704 v hold8231/X (sg13g2_dlygate4sd3_1)
   5    0.063    0.082    0.109    3.813 ^ _22608_/Y (sg13g2_inv_8)

   0.283    1.322 v hold8231/X (sg13g2_dlygate4sd3_1)
   0.040    1.362 ^ _22608_/Y (sg13g2_inv_8)
   0.023    1.385 ^ g_lane[2].u_lane.u_sram.u_macro/B_DIN[1] (RM_IHPSG13_2P_256x32_c2_bm_bist)

Moving the groups to the bottom row of each band gave the same cell. The
spares are now legalized after the design, with every other cell locked,
so that they only take free sites and the placement that repair timed is
kept. That gave +0.395 ns.

4. Slew into a clock gate
=========================

With the spares and the scaled slow-corner SPEF, sign-off's electrical
check then failed on one net of the periphery, where a ``sg13g2_nor3_1``
drives the enable of a port clock gate 490 um away:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst
     u_tx_shaper.g_port[2].u_port_gate.u_gate/GATE 2.631 ns (at most 2.507)

The layout without spares has the same net, and its final report lists no
slew violator. Global routing now repairs slews with 10% of the limit in hand, and the final
report lists no slew violator.

5. Timing
=========

The worst slacks of the builds are given in the next table. The routed
figures are from ``reports/eco.rpt`` (extracted wires, both corners, no
scale), the final ones from ``reports/final.rpt`` (slow setup with the
1.12 capacitance scale, fast hold with 0.88). The build without diodes
ran the routing stages again from the same clock-tree database.

.. table::

   ====================================== ============ =========== ============ ===========
   build                                  routed setup routed hold final setup  final hold
   ====================================== ============ =========== ============ ===========
   without spares or diodes (d9a6c19)     +0.516 ns    +0.080 ns   +0.255 ns    +0.074 ns
   spares legalized with the design       +0.039 ns    +0.061 ns   not kept     not kept
   spares legalized alone, no diodes      +0.319 ns    +0.059 ns   not run      not run
   spares legalized alone, diodes         +0.395 ns    +0.063 ns   +0.172 ns    +0.055 ns
   as above, slew margin (8dc34e5)        +0.312 ns    +0.060 ns   +0.103 ns    +0.052 ns
   ====================================== ============ =========== ============ ===========

With the diodes, routed setup moved by +0.08 ns and hold by +0.004 ns,
which is no more than the slew margin moved them on the same placement,
so the diodes leave timing unchanged within that spread. Each adds about
1.1 fF to its port net. The spares cost
0.1 to 0.2 ns of setup through a changed clock tree and hold repair. The
tree of ``clk`` now has 2012 buffers against 1945, insertion delays of
1.70 to 2.00 ns against 1.94 to 2.15 ns, and 0.31 ns of skew against 0.21
(``make clock-tree``), so the tree figures of ``doc/layout.rst`` section 9
are those of the layout without spares.

6. Checks
=========

The checks of the project on this build are given in the next table. Each
ran as ``make BUILD=build/spares DFT_DIR=build/spares/dft THREADS=4 TARGET``.

.. table::

   ======================== ======= =================================================
   target                   result  figures
   ======================== ======= =================================================
   ``check-layout``         pass    10 of 10, spares 25 groups, 1.09 %
   ``check-layout-faults``  pass    13 damaged copies rejected, 11 of 11 placement cases
   ``scan-shift``           pass    4816 flops in 8 chains, 25 tied-off flops aside
   ``scan-shift-fault``     pass    4 of 4 damaged netlists rejected
   ``gating-share``         pass    99.5 % of 4816 flops, 25 tied-off flops aside
   ``gating-share-fault``   pass    lane bypass falls to 83.7 %
   ``clock-tree``           pass    ``clk`` 4757 sinks, ``ring_clk`` 69
   ``equiv``                pass    equivalent, 125 load-only cells let off
   ======================== ======= =================================================

Sign-off ran the structure, layout and timing checks on this build
(``signoff run signoff/kadina_cap.toml -j 4 -D layout=build/spares --only
size,equiv,structure,placement,routing,antenna,slack,electrical,clocks
--out build/spares/so``). Its results are given in the next table. None of
them needed an entry for the spares or the diodes, so
``signoff/kadina_cap.toml`` is unchanged.

.. table::

   ============ ======= ============
   check        result  items
   ============ ======= ============
   size         pass    2 of 2
   equiv        pass    6 of 6
   structure    pass    6 of 6
   placement    pass    3 of 3
   routing      pass    6 of 6
   antenna      pass    1 of 1
   slack        pass    39 of 39
   electrical   pass    19 of 19
   clocks       pass    16 of 16
   ============ ======= ============

Sign-off reads +0.415 ns of setup and +0.078 ns of hold on its own
extraction:

.. code-block:: text

   figures: ... setup_slack_ns=0.41508 hold_slack_ns=0.078187
   SIGNOFF PARTIAL kadina_cap (not signed off): 9 passed; not run: ...

7. Not checked
==============

No metal-only fix was made with the spares, so the reconnection steps of
``doc/layout.rst`` section 8 are untried. The diodes were not judged by
the stricter antenna deck on a top-level GDS, since there is no top yet.
Sign-off ran only the checks named above, without the decks.
``make clock-tree`` notes that ``clk`` and ``ring_clk`` each reach one pin
that is no clock pin, the input diode of the port.

The flow was also run on the RTL changed after the freeze, at ca0d9fd
with its frozen outline, in ``build/spares/head``. Detailed placement gave
32,491 placed cells without spares and the same 325 spares (1.00 %), with
124 input diodes. Routed setup was +0.318 ns and hold +0.096 ns
(``reports/eco.rpt``), and ``check-layout``, ``check-layout-faults``,
``scan-shift`` and ``gating-share`` passed. Sign-off, ``equiv`` and
``clock-tree`` were not run on that build.
