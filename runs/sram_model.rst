===============================================
kadina_cap SRAM model against the kit's model
===============================================

1. Design
=========

Each of the five lanes holds one ``RM_IHPSG13_2P_256x32_c2_bm_bist``.
Port A reads and port B writes, on the functional inputs in operation and
on ``A_BIST_*`` and ``B_BIST_*`` in the memory test, with ``B_BIST_BM``
high and both ``*_DLY`` pins tied to 1 (``rtl/cap_sram_2p.sv``). The bench
and the gate-level runs simulate ``tb/cap_sram_model.sv`` in place of the
macro. It has the macro's name and ports and adds the cell faults that a
testbench sets through ``tb/cap_sram_fault_pkg.sv``.

The kit's functional model is the wrapper
``libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v`` of
ihp-sg13g2 0.3.0. With ``FUNCTIONAL`` defined it instantiates
``SRAM_2P_behavioral_bm_bist`` from
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`` in the same folder, the
only file that defines that module. Without the macro the wrapper passes
the pins through the delayed nets of its timing checks to the same core.
Both files are read where the kit keeps them.

2. Comparison
=============

``make sram-model`` runs ``tb/sram_compare_tb.sv`` twice in the simulator
of ``tools/tools.mk`` (one thread, four states), once with each model. The
bench is compiled first and defines ``FUNCTIONAL`` and the time unit for
the kit's files, which set neither. The preprocessed wrapper holds no
timing block, so the macro reaches it. The model sits under ``g_lane[0]``
as in the design, so its fault functions run, with no fault set.

Both runs draw their stimulus from the bench's own generator (xorshift,
fixed seed), so the sequence does not depend on the model compiled in. A
cycle lasts 20 ns. Inputs change 3 ns before port A's rising edge, when
every clock is low, so a change of ``*_BIST_EN`` never makes an edge on the
macro's clock multiplexer. Each cycle writes one trace line with
``A_DOUT`` and ``B_DOUT`` in binary, the clock mode and every input that
the edges saw. The macro drives no other output.

The check fails on any line that differs, so an unknown bit must be
unknown in both models. It also fails on a trace without its end line,
with a line missing or with fewer than 20,000 cycles.

3. Stimulus
===========

The stimulus sections are listed in the next table in the order of the
run.

.. table::

   ========================= ======= ====================================================
   section                   cycles  stimulus
   ========================= ======= ====================================================
   power-up                  5       ``*_BIST_EN`` unknown with every memory enable low,
                                     then low
   never-written words       48      reads of both ports, write-through of half words
   write and read back       32      port B writes, port A reads the next cycle
   one word, one edge        48      port A reads the word that port B writes or writes
                                     through, then both read it
   walking masks             67      one bit set, then one bit cleared, then an empty mask
   memory test pattern       582     BIST writes of 01 and 10 patterns with the mask
                                     high, reads one address behind, then random BIST
                                     masks against random ``B_BM``
   BIST_EN toggling          98      ``*_BIST_EN`` changed with traffic on both sides
   random segments           19,132  segments of 4 to 48 cycles
   ========================= ======= ====================================================

A random segment holds ``*_BIST_EN`` and the clock mode. The edges on both
sides of a change are idle, with both memory enables low, as the datasheet
asks. ``*_BIST_EN`` is high on a port in about a third of the segments,
and on one port only in 140 of them. Every clock runs at one edge in most
segments. In one in eight, port B's clocks rise 5 ns after port A's, and in
another one in eight, one of each port's two clocks is stopped. The path
that ``*_BIST_EN`` does not select gets random values every cycle, while
``*_DLY`` stays at 1 throughout. Addresses come from eight corner
words in 40% of the accesses, and port B takes port A's address in a
quarter of the cycles. Two writes of one word at one edge are turned into
a read on port A.

4. Result
=========

Both models gave the same trace over 20,012 cycles. No line differs, so
``A_DOUT`` and ``B_DOUT`` agree in every bit at every cycle, unknown bits
included.

The operations that reached the array are counted in the next table, by
port and by the path that ``*_BIST_EN`` selected. A stopped clock is an
operation driven on a path whose clock was held low, so no edge reached
the array. Four cycles of each port had ``*_BIST_EN`` unknown.

.. table::

   ============================= ======== ======== ======== ========
   operation                     A        A BIST   B        B BIST
   ============================= ======== ======== ======== ========
   read                          4,123    2,634    3,122    2,122
   write, full mask              977      480      1,049    1,208
   write, partial mask           1,521    779      1,579    1,041
   write, empty mask             497      233      523      356
   write-through, full mask      642      400      714      458
   write-through, partial mask   1,034    553      1,114    706
   write-through, empty mask     343      158      308      238
   no access, MEN high           1,162    585      1,033    671
   no access, MEN low            2,030    1,029    1,764    1,188
   operation on a stopped clock  498      330      403      411
   ============================= ======== ======== ======== ========

The cases of the two ports together are counted in the next table.

.. table::

   ============================================== ======
   case                                           count
   ============================================== ======
   A reads, B writes one word at one edge         1,590
   B reads, A writes one word at one edge         615
   A reads, B writes one word 5 ns later          104
   B reads 5 ns after A writes one word           96
   both write one word, 5 ns apart                189
   read of a never-written word                   48
   read of a partly written word                  16
   cycles with port B's clocks 5 ns late          2,607
   cycles with a clock stopped                    1,807
   ``*_BIST_EN`` changes next to traffic          84
   accesses while ``*_BIST_EN`` toggles           162
   ============================================== ======

The memory test pattern writes every word in full, so the never-written
and partly written reads all fall in the directed sections before it.

``make sram-model sram-model-fault`` took 2.6 to 2.9 s of wall time in six
runs from an empty ``build/sram_model``, and ``make sram-model`` alone
1.4 s. Each simulation takes about 0.2 s.

5. Unknowns and the datasheet
=============================

Both models keep the array in four-state variables without an initial
value. A never-written word therefore reads as 32 unknown bits in both, a
partly written word has unknown bits where no mask bit was ever set, and
each ``*_DOUT`` is unknown until its port's first read. These cycles were
compared bit for bit and agree, so the design can rely on neither model
to give a value the other does not.

The kit's model gives no unknown when port A reads the word that port B
writes at the same edge. Both models write with nonblocking assignments,
so the read returns the word before the write, and the comparison covers
1,590 such edges. The datasheet states that the ports have no conflict
handling, so the macro's result is not defined and the design must not
rely on the old word. ``sram_port_collision`` in ``rtl/cap_lane.sv``
asserts that a read and a write of one word never meet in one cycle.

The datasheet also forbids any access on the edges before and after a
change of ``*_BIST_EN``. The kit's model still defines them through its
input multiplexers, and the 162 accesses of the toggling section agree.
The design keeps those edges idle (``bist_enable_idle`` in
``rtl/cap_lane.sv``), so these cycles describe the models only.

6. Not compared
===============

The inputs that were left out are listed in the next table with the
reason.

.. table::

   ====================================== ===================================================
   input                                  reason
   ====================================== ===================================================
   two writes of one word at one edge     the order of the two ports' nonblocking writes is
                                          a race in both models, and the design never
                                          writes on port A (``A_WEN`` and ``A_BIST_WEN``
                                          are tied low)
   unknown or floating address, data,     the datasheet gives no behaviour for them, and
   mask or enable                         the bench drives only ``*_BIST_EN`` unknown, at
                                          power-up with every enable low
   ``*_DLY`` at 0                         the datasheet requires 1, and both models ignore
                                          the pin
   timing                                 the functional branch has no timing block and
                                          ``tb/cap_sram_model.sv`` none either
   ``*_BIST_EN`` changed under a high     all four clocks are one net (``clk``) in the
   clock                                  design, and the bench changes it with every
                                          clock low
   cell faults of ``tb/cap_sram_model``   the memory test's own benches set them
   ``P_FORCE_ERROR`` of the kit's core    the wrapper leaves it at 0
   ====================================== ===================================================

One run outside the target left ``FUNCTIONAL`` undefined, so that the
kit's wrapper ran its timing branch with its checks. It gave the same
trace as the functional branch and no timing-check warning. The scan
shift check and the lockstep runs read the kit's model without the macro.

7. Fault cases
==============

``make sram-model-fault`` applies each sed script of ``tests/cases/sram/``
to a copy of ``tb/cap_sram_model.sv`` in ``build/sram_model/``. A script
must change exactly one line, its run must leave a whole trace, and the
comparison must then name a differing output. The target also requires
that an empty trace, one cut after 1,000 lines and one with a line taken
out fail the comparison. The cases are listed in the next table.

.. table::

   ============================== =================================================== ==============
   case                           change                                              cycles differ
   ============================== =================================================== ==============
   ``functional_clock_in_test``   port A clocked by ``A_CLK`` under ``A_BIST_EN``     1,604
   ``functional_mask_in_test``    port B masked by ``B_BM`` under ``B_BIST_EN``       13,279
   ``inverted_write_mask``        port B's write mask applied inverted                19,003
   ``read_new_word``              port A returns the word that port B writes at the   1,515
                                  same edge
   ``zero_power_up``              the array starts at zero instead of unknown         81
   ============================== =================================================== ==============

Every case and every broken trace failed, as the target's output shows.

.. code-block:: text

   functional_clock_in_test: cycle 1695: A_DOUT 11111110111010001010101000101001, kit 10101010101010101010101010101010; 1604 of 20012 cycles differ
   functional_mask_in_test: cycle 203: A_DOUT x1xxxxx10x0x0x0xxx0xx1x101xx010x, kit 01010101010101010101010101010101; 13279 of 20012 cycles differ
   inverted_write_mask: cycle 54: A_DOUT xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx, kit 01110100001000001100000100100100; 19003 of 20012 cycles differ
   read_new_word: cycle 85: A_DOUT 10110100101100000100000100101100, kit 01110100001000001100000100100100; 1515 of 20012 cycles differ
   zero_power_up: cycle 5: A_DOUT 00000000000000000000000000000000, kit xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx; 81 of 20012 cycles differ
   empty trace: build/sram_model/short/empty.trace: no end line, the trace is missing, empty or cut short
   cut trace: build/sram_model/short/cut.trace: no end line, the trace is missing, empty or cut short
   gap trace: build/sram_model/short/gap.trace: 20012 lines, where 20012 cycles and the end line need 20013
   sram-model-fault: 5 faulty models and the three broken traces fail, as they must
