==========================
kadina_cap sign-off run
==========================

1. Design
=========

The whole sign-off run was made on the layout of release 1.0.1: the RTL
of ae532a8 (fixed transmit timing) in the outline frozen at 961bc0b, with
spare cells, input diodes, the GDS fill and the timing ECO's allowance
for the fill, as built by ``make layout`` at commit 4ca005e on eight
threads, with the bench of 6826c57. The command was ``signoff run
signoff/kadina_cap.toml -j 8 --record``. It took 63 minutes while the
density configuration and the own checks ran beside it, most of it in the
DRC deck with its extra rules, the power and the mutants. Its figures are
recorded in ``runs/signoff.csv``.

2. Verdict
==========

The run ended in ``SIGNOFF PASS kadina_cap: 30 passed; not applicable:
frozen, levels, faults, record``. The block's configuration no longer
runs the kit's density deck, whose whole-chip TopMetal2 rule belongs to
the level above. That deck runs in ``signoff/kadina_cap_density.toml``
(``make density``), which passed every rule on the same GDS but TM2.c,
its one pending row (``runs/fill.rst``, section 4.1). The checks that do
not apply are a frozen database (no ECO of a frozen layout), hardened
sub-blocks, planted faults and the record, which this run wrote. The
checks are listed by class in the next table.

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

   slack      setup/func/slow_1p08V_125C   0.43948 ns, u_ring_node.frame[1][2]$_DFFE_PP_/Q to u_config.ack_rdata[6]$_DFF_P_/D
   slack      setup/shift/slow_1p08V_125C  0.4395 ns, u_ring_node.frame[1][2]$_DFFE_PP_/Q to u_config.ack_rdata[6]$_DFF_P_/D
   slack      hold/func/fast_1p32V_m40C    0.10863 ns, rx_sample[30]$_DFF_P_/Q to u_sequencer.g_buffer[2].g_entry[2].value[2]$_DFF_P_/D
   slack      hold/shift/fast_1p32V_m40C   0.10861 ns
   clocks     port_skew/func/slow/clk      0.092299 ns (at most 0.5), 0 of 218 port registers over
   electrical fanout/func/slow             0 pins over; worst _23175_/Y 8 (at most 8)
   routing    opens                        0 of 36561 signal nets open
   routing    rules                        0 violations
   drc        deck                         ran 862 KLayout rules
   drc        note                         density was not checked
   lvs        top/kadina_cap               compared 92423 instances, 36889 nets and 244 ports
   power      total                        37.44 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir         drop/VDD                     0.10275 % (at most 3), 1.23 mV
   ir         drop/VSS                     0.096667 % (at most 3), 1.16 mV
   coverage   lines                        99.575 % (at least 90), 937 of 941
   coverage   branches                     99.408 % (at least 90), 336 of 338
   mutants    all                          93.333 % (at least 85), 28 of 30 caught
   mutants    control                      100 % (at least 70), 20 of 20 caught
   rtl        registers                    5004 of 5268 registers' next states proved equal to the RTL
   rebuilt    views                        6 of 6 committed views equal to the built ones
   size       cells                        27530 cells, buffers and ties aside; 62000 planned

The power figure is the full-load window of the workload run with the
SRAMs included. The IR drop assumes the TopMetal2 feed points of
``doc/integration.rst``. Against the run of release 1.0, setup in func
moved from +0.342 to +0.439 ns, because the timing ECO repaired the
shaper's path that had set it, and the bridge path now sets it in both
modes. Hold stayed at +0.109 ns and the placed cells at 36,568 (spares,
ties and diodes included), since the ECO only resized cells. Coverage of
lines rose from 99.4 to 99.6%, and the mutants caught from 26 to 28 of 30.

4. Not covered here
===================

The two mutant survivors are answered in ``runs/mutants.rst``: mutant 7
cannot be caught within the reset's minimum pulse, and mutant 11 changes
only an order that the port description leaves free. The coverage misses
are the shaper's branch that picks a flushing line and two lines of the
ring node. The fill's coupling is not in the SPEF, and its bound is in
``runs/fill.rst``. Flat timing of the block inside the chip is left to
integration, with the block's Liberty views.
