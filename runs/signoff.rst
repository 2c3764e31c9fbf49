==========================
kadina_cap sign-off run
==========================

1. Design
=========

The whole sign-off run was made on the release-candidate layout: the RTL
of ae532a8 (fixed transmit timing) in the outline frozen at 961bc0b, with
spare cells, input diodes and the GDS fill, as built by ``make layout`` at
commit 6c3ea2a on eight threads. The command was ``signoff run
signoff/kadina_cap.toml -j 8 --record``. It took 60 minutes on a machine
that other runs shared, most of it in the DRC deck with its density rules,
the mutants and the LVS. Its figures are recorded in ``runs/signoff.csv``.

2. Verdict
==========

The run ended in ``SIGNOFF OPEN kadina_cap (not signed off): 29 passed;
open: drc; not applicable: frozen, levels, faults, record``. The one open
item is the DRC rule TM2.c, the kit's whole-chip minimum of 25% TopMetal2
density. The block draws no TopMetal2, because the requirements leave that
layer to the level above, so the rule cannot hold in the block's own GDS.
It stands in ``signoff/pending`` with that reason, and every other rule of
the deck, the density rules of Activ, GatPoly and Metal1 to TopMetal1
included, passed. The checks that do not apply are a frozen database (no
ECO), hardened sub-blocks, planted faults and the record, which this run
wrote. The checks are listed by class in the next table.

.. table::

   ========== ======================================================= =========
   class      checks                                                  verdict
   ========== ======================================================= =========
   project    lock, goals, rebuilt                                    pass
   function   design, bench, coverage, mutants, gatesim               pass
   logic      size, equiv, rtl, structure, crossings                  pass
   layout     placement, macros, grid, routing, antenna, power, ir    pass
   decks      lvs                                                     pass
   decks      drc                                                     open (TM2.c)
   timing     corners, parasitics, slack, clocks, electrical, sdc,    pass
              constrained, exceptions
   ========== ======================================================= =========

3. Report lines
===============

Some lines of the report follow.

.. code-block:: text

   slack      setup/func/slow_1p08V_125C   0.34152 ns, u_tx_shaper.engine_phase[0]$_DFFE_PN0P_/Q to u_tx_shaper.accumulator[21]$_DFFE_PN0P_/D
   slack      setup/shift/slow_1p08V_125C  0.43951 ns, u_ring_node.frame[1][2]$_DFFE_PP_/Q to u_config.ack_rdata[6]$_DFF_P_/D
   slack      hold, fast corner            0.10861 ns (shift), 0.10863 ns (func)
   clocks     port_skew/func/slow/clk      0.092277 ns (at most 0.5), 0 of 218 port registers over
   electrical fanout/func/slow             0 pins over; worst _23175_/Y 8 (at most 8)
   routing    opens                        0 of 36561 signal nets open
   routing    rules                        0 violations
   drc        deck                         ran 862 KLayout rules, density
   drc        rule/TM2.c                   1 of 'Min. global TopMetal2 density [%]: 25.00.' (open, pending)
   lvs        gds/wires                    0 shapes of the database are missing from the GDS
   power      total                        37.44 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir         drop/VDD                     0.10267 % (at most 3), 1.23 mV
   ir         drop/VSS                     0.096667 % (at most 3), 1.16 mV
   coverage   lines                        99.362 % (at least 90), 935 of 941
   coverage   branches                     99.408 % (at least 90), 336 of 338
   mutants    all                          86.667 % (at least 85), 26 of 30 caught
   mutants    control                      100 % (at least 70), 20 of 20 caught
   rtl        registers                    5004 of 5268 registers' next states proved equal to the RTL
   rebuilt    views                        6 of 6 committed views equal to the built ones
   size       cells                        27530 cells, buffers and ties aside; 62000 planned

The power figure is the full-load window of the workload run with the
SRAMs (16.77 mW) included. The IR drop assumes the TopMetal2 feed points
of ``doc/integration.rst``. Against the run of the frozen RTL's layout,
setup moved from +0.322 to +0.342 ns, hold from +0.097 to +0.109 ns and
the placed cells from 32,737 to 36,568, spares, ties and diodes included.

4. Not covered here
===================

The four mutant survivors are answered in ``runs/mutants.rst``. Mutants 11
and 15 are not shown equivalent and mutant 30 is not analysed. The
coverage misses are the shaper's branch that picks a flushing line, which
only overload reaches, and two lines of the ring node. The antenna decks
of the kit ran on the same GDS outside sign-off (``runs/antenna.rst``),
and the fill's coupling is not in the SPEF. Flat timing of the block inside
the chip is left to integration, with the block's Liberty views.
