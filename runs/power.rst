=====================
kadina_cap power runs
=====================

1. Design
=========

Power is measured by ``make power`` on the routed netlist with the
unscaled extraction, at the typical corner, from the activity of the
simulator's netlist run of the workload (``+test=workload``). The run
prints the windows of full load (six lines), two lines in service and
idle (every line out of service, clocks running). Standard-cell power is
compared against the requirement, and the SRAMs' 17.5 mW at full load are
left out. Operand isolation is counted by ``make isolation`` on the RTL in
the two-line window.

2. Idle clock tree
==================

The first routed layout drew 5.25 mW in the idle window, 22.9% of full
load, against the bar of 15%. The clock tree took about 3.8 mW of it. The
part of the tree that no gate stops had 226 buffers and about 33 mm of
wire, because it reached the clock pins of all 266 gates and of 253
ungated flops all over the die: port registers, the sequencer's state,
the lanes' stage-valid flops and others.

Two changes answered it. The tree lost ``sg13g2_buf_16`` (0.74 mW less in
idle). Coarse gates in front of each lane and each periphery unit, and
port registers clocked only with their valids, leave only a short trunk
free-running in idle (``specification.rst``, section 5.3).

The coarse gates must stop a clock only in cycles in which nothing behind
them would change. In runs whose set-up is not in the repository, the
equivalence checker, against the RTL of 6fa4f23,
proved the lane, the sequencer, the combiner and the configuration equal
unit by unit. The shaper gave no answer, with 28 adder-chain points left
undecided at a 3000 s budget, and the whole design gave none, because the
fine gates' latches under the coarse gates have no partner.

The lockstep run (``make coarse-gates-lockstep``) takes the RTL of 6fa4f23
and 961bc0b and the testbench of eb12a50 from git. A second top of the
older RTL, with its modules renamed, is placed beside the testbench's own
and driven by the same inputs. At every rising clk edge the 730 registers
(4,966 bits) that both versions hold under the same name and width are
compared, and the run stops at the first difference. The port sample and
symbol registers are excepted, because they now load only with their
valids. No compared register differed in the twelve runs (372,483 cycles,
1 min 44 s):

.. code-block:: text

   registers: 733 before, 733 after, 733 shared by name and width, 730 compared (4966 bits), 3 excepted: rx_sample sym_data_held sym_line_held
   coarse-gates-lockstep: 12 runs, 372483 cycles, 730 registers (4966 bits) equal at every clk edge
     excepted sym_data_held differed at 117536 edges
     excepted rx_sample differed at 224114 edges
     excepted sym_line_held differed at 117507 edges

With the strobe-clear term taken out of the receive buffer gate's enable,
the run stops in the workload at cycle 7555 on ``u_sequencer.rx_strobe``
(``make coarse-gates-lockstep-fault``). This run replaces an earlier one,
whose set-up was not kept, that had counted 6,541 shared signals over
about 369,000 cycles. The shaper's gates and the port registers rest on
the lockstep run and on the enables' derivation, not on a proof.

3. Operand isolation
====================

Lane 4 holds no FB tap at five lanes, and its MAC operand kept selecting
the received link entry of its last EC slot, which the FB sections
reloaded. Its multiplier input toggled 76 times in unscheduled cycles of
the two-line window:

.. code-block:: text

   lane 4: 3079 cycles, 2551 unscheduled
     new_operand        14       76  ...  10 11 12 13

The lane now takes the received entries only in sections in which it
holds a tap, and the count is 0 in every lane at four to eight lanes.

4. Results
==========

The runs are compared in the next table (standard cells, mW, typical
corner, unscaled extraction). Until the finish stage wrote a SPEF for each
corner, ``final.spef`` was the only extraction and was unscaled, and these
runs read it.

.. list-table::
   :header-rows: 1
   :widths: 34 11 15 15 13

   * - run
     - full
     - two lines
     - idle
     - isolation
   * - first routed layout, RTL of 6b50846
     - 22.95
     - 12.36 (53.9%)
     - 5.253 (22.9%)
     - 76 toggles
   * - clock tree without ``sg13g2_buf_16``
     - 22.28
     - 11.63 (52.2%)
     - 4.513 (20.3%)
     - 76 toggles
   * - lane operand select, 6fa4f23
     - 22.07
     - 11.70 (53.0%)
     - 4.72 (21.4%)
     - 0
   * - coarse gates and port registers, 961bc0b
     - 20.45
     - 8.82 (43.1%)
     - 0.801 (3.9%)
     - 0

Both bars are met in the last row: two lines at most 45% and idle at most
15% of full load. The two-line bar now binds. Every pin of the netlist has
activity in every window. The sign-off run's own power figure is that of
the full-load window.

5. Final layout
===============

The release-candidate layout in ``build/kadina_cap`` holds the RTL of
ae532a8 with the fixed transmit timing in the frozen 1890 x 945 um
outline, with spare cells, input diodes and fill. ``make power`` read its
``final.v`` with ``final_typical.spef``, the extraction without the
corner scales that ``final.spef`` (slow, 1.12) and ``final_fast.spef``
(fast, 0.88) carry. The figures are those of ``build/power/final/figures.txt``:

.. code-block:: text

   parasitics   build/kadina_cap/final_typical.spef, 498 of 36561 nets without

   window     from_ns     to_ns  activity  internal  switching  leakage  cells_mW  sram_mW
   full       61358.2  107631.4    100.0%    14.260      6.719   0.0082    21.030   16.700
   two       126306.2  148386.5    100.0%     6.095      3.056   0.0082     9.160    2.180
   idle      160468.0  183022.0    100.0%     0.607      0.363   0.0082     0.978    0.001

   ratio          value   limit  verdict
   two/full       43.6%     45%  PASS
   idle/full       4.7%     15%  PASS

The gating share of the same netlist is given in the next table
(``make gating-share``). The 25 spare flops, whose clock is tied off, are
not counted.

.. table::

   ========== ====== ====== =======
   clock      flops  gated  share
   ========== ====== ====== =======
   clk        5197   5191   99.9 %
   ring_clk   69     52     75.4 %
   total      5266   5243   99.6 %
   ========== ====== ====== =======

``make isolation`` gives ISOLATION PASS in the two-line window. No
multiplier input of any lane toggles in an unscheduled cycle.

The layout is compared with the frozen one in the next table (standard
cells, mW).

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 20

   * - layout
     - full
     - two lines
     - idle
   * - frozen RTL of 961bc0b
     - 20.45
     - 8.82 (43.1%)
     - 0.801 (3.9%)
   * - fixed transmit timing of ae532a8, frozen outline
     - 21.030
     - 9.160 (43.6%)
     - 0.978 (4.7%)

Full load rose by 0.58 mW because the fixed-timing shaper adds about 450
flops (5,266 against 4,816) with the release timers of each line, and
the clock tree grew with them. Idle rose by 0.177 mW, since in idle
nothing but the tree switches (0.918 mW of the 0.978 mW is clock power in
``idle_power.txt``), and the tree of ``clk`` now has 2246 buffers and 349
gates against 1945 and 284 on the frozen layout (``make clock-tree``).

Both figures are on the unscaled extraction, so the change of SPEF file
from ``final.spef`` to ``final_typical.spef`` moved neither. Both bars are
still met. The SRAMs draw 16.700 mW at full load, which the requirement
leaves out.

6. Release 1.1
==============

The 1.1 layout adds the memory test controller, its column registers and
compare flops, 145 flops behind 11 new coarse gates. ``make power`` on
its ``final.v`` with ``final_typical.spef`` gave the figures of
``build/power/final/figures.txt``:

.. code-block:: text

   window     from_ns     to_ns  activity  internal  switching  leakage  cells_mW  sram_mW
   full       61358.2  107631.4    100.0%    14.200      6.744   0.0084    20.950   16.700
   two       126306.2  148386.5    100.0%     5.878      3.060   0.0084     8.940    2.180
   idle      160468.0  183022.0    100.0%     0.313      0.372   0.0084     0.693    0.001

   ratio          value   limit  verdict
   two/full       42.7%     45%  PASS
   idle/full       3.3%     15%  PASS

The same script on the 1.0.1 netlist and SPEF, with the present bench,
gave 21.040, 9.160 and 0.978 mW, the figures of release 1.0.1. The idle
window fell by 0.285 mW, all of it internal power of the clock tree. In
idle only the free part of the tree toggles, and in the 1.1 tree 54
buffers lie ahead of the coarse gates against 117 in 1.0.1, since the tree
builder put more of the branching below the gates. Their internal power
is 0.202 mW against 0.516 mW, from a count of the tree buffers with
internal power in the idle window on each layout (a one-off timer script,
not kept). The 32 coarse gates whose clock pins toggle in idle, 11 more
than in 1.0.1, draw 0.058 mW against 0.037 mW. The memory test flops
themselves hold still in every window.

The gating share of the 1.1 netlist is 99.6% (5,388 of 5,411 flops), with
``clk`` at 99.9% (5,336 of 5,342), and ``make isolation`` gives
ISOLATION PASS in the two-line window.

The timer puts the SRAMs at 16.700 mW at full load. It weighs each port
state by the product of its strobes' duty cycles, while each port drives
its enable and its strobe from one net, so the figure is low. Counted from
the port states of the simulation, the SRAMs draw 25.11 mW at full load
(``make mbist-power``, integration notes section 6). The requirement's
power targets are of the standard cells, which this does not touch.

7. Release 1.1.1
================

The 1.1.1 layout bounds data slews at 0.75 ns, which added about 630
buffers and moved cells, and its clock tree was built again on that
placement. ``make power`` on its ``final.v`` with ``final_typical.spef``
gave:

.. code-block:: text

   window     from_ns     to_ns  activity  internal  switching  leakage  cells_mW  sram_mW
   full       61358.2  107631.4    100.0%    14.010      6.737   0.0085    20.760   16.700
   two       126306.2  148386.5    100.0%     5.958      3.095   0.0085     9.070    2.180
   idle      160468.0  183022.0    100.0%     0.532      0.439   0.0085     0.980    0.001

   ratio          value   limit  verdict
   two/full       43.7%     45%  PASS
   idle/full       4.7%     15%  PASS

The idle window rose by 0.287 mW to about the figure of release 1.0.1,
and the two-line share by one point. Counted from the port through
buffers and inverters until the first clock gate or register (a one-off
script on ``final.v``, not kept), the free part of the clk tree has 84
buffers in 1.1.1 against 45 in 1.1 and 102 in 1.0.1, so the tree builder
again put more of the branching ahead of the coarse gates. This count is
not the one of section 6, which was made with the timer. The gating share
stays at 99.6% (5,388 of 5,411 flops) and ``make isolation`` gives
ISOLATION PASS in the two-line window. The two-line share keeps 1.3
points to its limit, and a later layout whose tree puts more buffers
ahead of the gates can take it closer.

