==========================
kadina_cap sign-off run
==========================

1. Design
=========

The whole sign-off run was made on the layout of release 1.1: the RTL of
caea1eb, with the memory test controller, in the outline frozen at
961bc0b, with spare cells, input diodes, the GDS fill and the timing
ECO's allowance for the fill, as built by ``make layout`` on eight
threads, with the bench of 7339da0 and the views of a63d790. The command
was ``signoff run signoff/kadina_cap.toml -j 8 --record``. It took 101
minutes while the density run, the power and fill checks and a mutation
run of another copy of the bench ran beside it. Most of the time went to
single-threaded compiles of the testbench and of the gate-level runs. Its
figures are recorded in ``runs/signoff.csv``.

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

   slack      setup/func/slow_1p08V_125C   0.44969 ns, u_sequencer.pass_line_held[1]$_DFF_P_/Q to u_config.u_config_gate.u_gate/GATE
   slack      setup/shift/slow_1p08V_125C  0.50863 ns, u_ring_node.frame[1][1]$_DFFE_PP_/Q to u_config.ack_rdata[5]$_DFF_P_/D
   slack      hold/func/fast_1p32V_m40C    0.10462 ns, g_lane[0].u_lane.column_address[6]$_DFF_P_/Q to g_lane[0].u_lane.u_sram.u_macro/B_BIST_ADDR[6]
   slack      hold/shift/fast_1p32V_m40C   0.10465 ns
   routing    opens                        0 of 36662 signal nets open
   routing    rules                        0 violations
   drc        deck                         ran 862 KLayout rules
   lvs        top/kadina_cap               compared 91597 instances, 36990 nets and 244 ports
   power      total                        37.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir         drop/VDD                     0.0995 % (at most 3), 1.19 mV
   ir         drop/VSS                     0.095833 % (at most 3), 1.15 mV
   coverage   lines                        99.609 % (at least 90), 1018 of 1022
   coverage   branches                     99.183 % (at least 90), 364 of 367
   mutants    all                          90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants    control                      100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)
   rtl        registers                    5152 of 5413 registers' next states proved equal to the RTL
   rebuilt    views                        6 of 6 committed views equal to the built ones
   size       cells                        27754 cells (at most 93000), buffers and ties aside; 62000 planned

The power figure is the full-load window of the workload run with the
SRAMs included. The IR drop assumes the TopMetal2 feed points of
``doc/integration.rst``. Against the run of release 1.0.1, setup in func
moved from +0.439 to +0.450 ns and is now set by the sequencer's path to
the configuration's coarse gate enable, and hold from +0.109 to +0.105 ns,
now at a BIST address pin of lane 0. The placed cells rose from 36,568 to
36,668 with the trees, hold cells and diodes, and the cells after
synthesis from 28,109 to 28,363.

The draw of mutants changed with the new RTL. Three survived this run:
8 and 12, the mutants 7 and 11 of release 1.0.1 under new numbers, and
13, in the memory test controller, which sets done one edge early. The
bench of 7052f61 places a read at exactly S + 5,124 and catches it
(``runs/mutants.rst``, section 8), so the release run's draw is the
measure of the release.

4. Not covered here
===================

Mutants 8 and 12 are answered in ``runs/mutants.rst``: mutant 8 cannot be
caught within the reset's minimum pulse, and mutant 12 changes only an
order that the port description leaves free. The coverage misses are the
shaper's branch that picks a flushing line, two lines of the ring node and
the empty else of the memory test controller's step, which no state
reaches. The fill's coupling is not in the SPEF, and its bound is in
``runs/fill.rst``. Flat timing of the block inside the chip is left to
integration, with the block's Liberty views.
