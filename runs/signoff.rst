==========================
kadina_cap sign-off run
==========================

1. Design
=========

The whole sign-off run was made on the routed design of the frozen RTL
(commit 961bc0b, layout and configuration of commit 367166b) with
``signoff run signoff/kadina_cap.toml -j 8 --record``. It took 27 minutes,
most of it in the DRC deck, the mutants and the IR analysis. Its figures
are recorded in ``runs/signoff.csv``.

2. Verdict
==========

The run ended in ``SIGNOFF PASS kadina_cap: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``. Nothing stands in
``signoff/pending``. The checks that do not apply are a frozen database
(no ECO yet), committed views to rebuild, hardened sub-blocks, planted
faults and the record, which this run wrote. The checks are listed by
class in the next table.

.. table::

   ========== ======================================================= =========
   class      checks                                                  verdict
   ========== ======================================================= =========
   project    lock, goals                                             pass
   function   design, bench, coverage, mutants, gatesim               pass
   logic      size, equiv, rtl, structure, crossings                  pass
   layout     placement, macros, grid, routing, antenna, power, ir    pass
   decks      drc, lvs                                                pass
   timing     corners, parasitics, slack, clocks, electrical, sdc,    pass
              constrained, exceptions
   ========== ======================================================= =========

3. Report lines
===============

Some lines of the report follow.

.. code-block:: text

   slack      setup/func/slow_1p08V_125C   0.32241 ns, u_ring_node.frame[1][7]$_DFFE_PP_/Q to u_config.ack_rdata[6]$_DFF_P_/D
   slack      hold, fast corner            0.096633 ns (func and shift)
   clocks     port_skew/func/slow/clk      0.066372 ns (at most 0.5), 0 of 217 port registers over
   electrical fanout/func/slow             0 pins over; worst _20879_/Y 8 (at most 8)
   routing    opens                        0 of 33180 signal nets open
   routing    rules                        0 violations
   drc        deck                         ran 862 KLayout rules, 0 markers
   lvs        gds/wires                    0 shapes of the database are missing from the GDS
   power      total                        37.69 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir         drop/VDD                     0.10317 % (at most 3), 1.24 mV
   coverage   lines                        99.532 % (at least 90), 850 of 854
   coverage   branches                     99.359 % (at least 90), 310 of 312
   mutants    all                          90 %, 27 of 30 caught
   mutants    control                      100 %, 20 of 20 caught
   rtl        registers                    4559 of 4816 proved, the rest over random cycles

The power figure is the full-load window of the workload run with the
SRAMs (17.57 mW) included. The IR drop assumes the TopMetal2 feed points
of ``doc/integration.rst``.

4. Not covered here
===================

The three mutant survivors of this draw are answered in
``runs/mutants.rst``. Two got tests, and ``signoff run ... --only
design,bench,coverage,mutants,gatesim`` on the testbench with them passed
every item, with 29 of 30 mutants caught and the last one proved
equivalent. The DRC deck ran without its density rules (a note
of the run). The block has no metal fill, which is left to the level
above. The
stricter antenna deck of the kit's notes was not run on the GDS. Flat
timing of the block inside the chip is left to integration, with the
block's Liberty views.
