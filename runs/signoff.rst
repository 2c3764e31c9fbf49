==========================
kadina_cap sign-off run
==========================

1. Design
=========

The whole sign-off run was made on the layout of release 1.1.1: the RTL of
caea1eb in the outline frozen at 961bc0b, with spare cells, input diodes,
the GDS fill, the timing ECO's allowance for the fill and the data slew
bound of 0.75 ns in repair and the ECO, as built by ``make layout`` on
eight threads, with the bench of 099dc6d and the views of 7a56ee0. Sign-off
now times on the kit's current Liberty of the cells and the SRAM at its
three corners (``[[corner]]`` entries of ``signoff/kadina_cap.toml``), the
Liberty that the layout is built and repaired with. The command was
``signoff run signoff/kadina_cap.toml -j 8 --record``. It took 45 minutes
beside a clean clone's ``make signoff``. DRC took 2,684 s of it, the
mutants 1,278 s and the testbench's own build and runs 360 s. Its figures
are recorded in ``runs/signoff.csv`` as the rows of ``kadina_cap``. The
rows of ``kadina_cap_eco`` are those of release 1.2's whole run, which
``runs/eco.rst`` section 5 records.

2. Verdict
==========

The run ended in ``SIGNOFF PASS kadina_cap: 30 passed; not applicable:
frozen, levels, faults, record``. The kit's density deck runs in
``signoff/kadina_cap_density.toml`` (``make density``), which passed every
rule on the same GDS but TM2.c, its one pending row (``runs/fill.rst``,
section 4.1). The checks that do not apply are a frozen database (no ECO
of a frozen layout), hardened sub-blocks, planted faults and the record,
which this run wrote. The checks are listed by class in the next table.

.. table::

   ========== ======================================================= =========
   class      checks                                                  verdict
   ========== ======================================================= =========
   project    lock, goals, rebuilt                                    pass
   function   design, bench, coverage, mutants, gatesim               pass
   logic      size, equiv, rtl, structure, crossings                  pass
   layout     placement, macros, grid, routing, antenna, power, ir    pass
   decks      drc (main and extra rules), lvs                         pass
   timing     corners, parasitics, slack, clocks, electrical, sdc,    pass
              constrained, exceptions
   ========== ======================================================= =========

3. Report lines
===============

Some lines of the report follow.

.. code-block:: text

   slack      setup/func/slow_1p08V_125C   0.4026 ns, u_tx_shaper.engine_step[1]$_DFF_PN0_/Q to u_tx_shaper.accumulator[21]$_DFFE_PN0P_/D
   slack      setup/shift/slow_1p08V_125C  0.42121 ns, u_ring_node.frame[1][1]$_DFFE_PP_/Q to u_config.ack_rdata[7]$_DFF_P_/D
   slack      hold/func/fast_1p32V_m40C    0.085463 ns, g_lane[4].u_lane.column_data[1]$_DFF_P_/Q to g_lane[4].u_lane.received_entry1[5]$_DFF_P_/SCD
   slack      hold/shift/fast_1p32V_m40C   0.085473 ns
   routing    opens                        0 of 37474 signal nets open
   routing    rules                        0 violations
   drc        deck                         ran 862 KLayout rules
   lvs        top/kadina_cap               compared 91862 instances, 37802 nets and 244 ports
   power      total                        37.38 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir         drop/VDD                     0.11708 % (at most 3), 1.4 mV
   ir         drop/VSS                     0.10125 % (at most 3), 1.21 mV
   coverage   lines                        99.609 % (at least 90), 1018 of 1022
   coverage   branches                     99.183 % (at least 90), 364 of 367
   mutants    all                          93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants    control                      100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)
   rtl        registers                    5151 of 5413 registers' next states proved equal to the RTL
   rebuilt    views                        6 of 6 committed views equal to the built ones
   size       cells                        27754 cells (at most 46500), buffers and ties aside; 31000 planned

The size line is that of a later whole run of the same layout with the
locked plan corrected from 62,000 to 31,000 cells (``-j 6 --record``, 40
minutes, ``SIGNOFF PASS kadina_cap: 30 passed``), which wrote the 25
recorded figures unchanged. The power figure is the full-load window of
the workload run with the SRAMs included. The IR drop assumes the TopMetal2 feed points of
``doc/integration.rst``. The placed cells rose from 36,668 to 37,481 with
the buffers of the slew bound, and the cells after synthesis stay at
28,363. The draw of mutants is that of release 1.1, since the RTL is the
same, and the survivors are 8 and 12 again (``runs/mutants.rst``).

3.1 Liberty and layout, before and after
----------------------------------------

The next table gives sign-off's worst slacks in ns for each mode and
corner, and its power, on three inputs: the 1.1 layout on the flow
platform's copy of the cell Liberty (rev 0.1.3, the whole run of release
1.1), the same layout on the kit's current Liberty (rev 0.1.4,
``--only timing`` into a folder of its own), and the 1.1.1 layout on the
kit's current Liberty (this run).

.. table::

   ============================= ============ ============ ============
   figure                        1.1, 0.1.3   1.1, 0.1.4   1.1.1, 0.1.4
   ============================= ============ ============ ============
   setup, func, slow             +0.450       +0.355       +0.403
   setup, func, typical          +2.032       +1.931       +1.817
   setup, func, fast             +2.555       +2.479       +2.456
   setup, shift, slow            +0.509       +0.404       +0.421
   setup, shift, typical         +3.411       +3.338       +3.339
   setup, shift, fast            +4.990       +4.926       +4.870
   hold, func, slow              +0.270       +0.241       +0.265
   hold, func, typical           +0.162       +0.144       +0.169
   hold, func, fast              +0.105       +0.079       +0.085
   hold, shift, fast             +0.105       +0.079       +0.085
   power (mW)                    37.40        not run      37.38
   ============================= ============ ============ ============

The kit's current Liberty costs 0.095 ns of setup in func on the 1.1
layout and 0.026 ns of hold. The slew bound of 1.1.1 wins back 0.048 ns
of setup, because the worst paths of 1.1 ran through weak gates with long
wires, and the worst path in func is now the shaper's accumulator, no
longer the configuration gate's enable. Every figure passes, so no miss
had to be closed in the layout.

3.2 Flow and sign-off
---------------------

The flow's finish stage reads +0.366 ns of setup in func and +0.091 ns of
hold, sign-off +0.403 and +0.085 ns. Both now time on the same Liberty
with the same constraints and derates, and the worst setup path is the
same in both, ``u_tx_shaper.engine_step[1]`` to
``u_tx_shaper.accumulator[21]``. Its reports (``fill_timing/sta`` and
``fill_timing/signoff/sta``, ``before_func_setup_slow.rpt``) give the
same cells and differ in the wires only. Sign-off extracts the routed DEF
again in OpenROAD, and its loads are a few fF lower on most nets of the
path (0.014 against 0.015 pF on ``remap10327``), so the data path from the
launch clock pin is 6.542 ns against the flow's 6.578 ns. The launch and
capture clocks are 0.015 and 0.012 ns later in sign-off's extraction, so
the clock adds no more than 0.003 ns. Of the 0.037 ns between the two
figures, 0.036 ns is the extraction of the data path's wires.

4. Not covered here
===================

Mutants 8 and 12 are answered in ``runs/mutants.rst``: mutant 8 cannot be
caught within the reset's minimum pulse, and mutant 12 changes only an
order that the port description leaves free. The coverage misses are the
shaper's branch that picks a flushing line, two lines of the ring node and
the empty else of the memory test controller's step, which no state
reaches. Sign-off's SPEF holds no fill. The fill's effect, extracted as grounded
shapes, is in ``runs/fill.rst`` section 6.7. Flat timing of the block inside the chip is left to
integration, with the block's Liberty views.
