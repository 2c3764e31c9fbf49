=============================
kadina_cap integration notes
=============================

.. contents::
   :local:
   :depth: 1

1. Block
========

kadina_cap is a flat hard block of 1890 x 945 um (1,786,050 um2) with its
origin at the south-west corner and its long edge south. The outline was
frozen with the RTL at 961bc0b and is kept by every later layout. The core
is 1863.84 x 929.88 um at (12.96, 7.56). Signals use Metal1 to Metal5, the
supply straps TopMetal1, and TopMetal2 is left to the level above.

The pins lie on the die edge in the order of section 1.2 of the port
description (``interface.rst``). They are listed by edge in the next
table. No pin is placed within 20 um of a corner.

.. table::

   ====== ======= ===== ==============================================
   edge   layer   pins  ports
   ====== ======= ===== ==============================================
   south  Metal2  204   rxN_*, txN_* of lines 0 to 5, clk, rst_n,
                        sym_*, dec_*
   west   Metal3  20    ring_clk, ring_rst_n, ring_in_*, ring_out_*
   east   Metal3  18    scan_en, scan_mode, scan_in, scan_out
   ====== ======= ===== ==============================================

The abstract (``views/kadina_cap.lef``) obstructs the whole outline on
Metal1 to TopMetal1. The level above may route over the block on
TopMetal2 only, and must reach the pins from outside the outline on their
own layer.

2. Supply
=========

VDD and VSS enter on TopMetal1 straps that run north-south over the full
core height. They are listed in the next table.

.. table::

   ===== ====== ========== ========== ==================================
   net   layer  width (um) pitch (um) centre lines
   ===== ====== ========== ========== ==================================
   VDD   TM1    4.0        60         x = 32.96 + 60 k um, k = 0 to 30
   VSS   TM1    4.0        60         x = 62.96 + 60 k um, k = 0 to 30
   ===== ====== ========== ========== ==================================

The level above must run TopMetal2 straps east-west across the block, VDD
and VSS alternating, and drop vias where a TopMetal2 strap crosses a
TopMetal1 strap of its own net. The static IR-drop figure of the block
assumes a TopMetal2 pitch of 100 um for each net, with VDD straps at
y = 40 + 100 j um and VSS straps 50 um above them. Each crossing is a feed
point (279 for each net), written by ``make feed-points`` into
``signoff/kadina_cap.power.toml``. With these feed points the block's own
drop is given in section 8. A coarser pitch at the top raises the drop and
must be analysed again, and the top's own drop adds to the block's.

3. Clocks
=========

``clk`` (133 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each
other, and both are propagated through the block's own trees from their
pins. The only crossings are the ring bridge and the reset status of each
domain, each through a two-flop synchronizer inside the block, so the
level above needs no relation between the two clocks.

The insertion delays of the routed block, from the pin to the register
and SRAM clock pins, are given in the next table (rising edge). The
Liberty views carry the first range as the clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path`` at zero slew, without
the 5% derates. The second range is the block's own timing with the
derates. The mean is that of sign-off's clock check, midway between the
early and late arrival.

.. table::

   ========== ======= =============== =============== =========
   clock      corner  views (ns)      derated (ns)    mean (ns)
   ========== ======= =============== =============== =========
   clk        slow    1.783 to 2.019  1.694 to 2.120  2.11
   clk        fast    0.706 to 0.822  0.670 to 0.863  0.85
   ring_clk   slow    0.705 to 0.762  0.669 to 0.800  0.90
   ring_clk   fast    0.298 to 0.318  0.283 to 0.334  0.37
   ========== ======= =============== =============== =========

OpenSTA applies the level above's derates to the views' arcs but not to
the clock-tree paths, so its ``report_clock_latency`` gives the first
range. The setup, hold and clock-to-output arcs already hold the block's
derated tree, so a path from a top-level register into a block input,
timed with propagated clocks, is not affected (``runs/views.rst``,
section 5). A budget of such a path built on the views' insertion misses
the derate share instead. For clk it is too optimistic by 89 ps (slow)
and 36 ps (fast) for setup, where the block captures on its early tree,
and by 101 ps and 41 ps for hold, where it captures on its late tree. For
ring_clk the shares are 36 and 38 ps (slow) and 15 and 16 ps (fast).

The port budgets (section 1.1 of ``interface.rst``) count from the mean
clock arrival at the port registers, whose spread is 0.09 ns. The level
above balances the registers that face the block to that arrival, that
is, it launches and captures about 2.1 ns (slow) after its own clock
root, and times the block with propagated clocks from the Liberty views.
With ideal clocks at the top, OpenSTA drops the block's tree from the
arcs and the port figures come out wrong (``views/README.rst``).

4. Resets
=========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer of their own clock. Each acts on its own domain alone, as the
next table gives.

.. table::

   ============ ============== ================================================
   reset        minimum pulse  clears
   ============ ============== ================================================
   rst_n        100 ns         configuration, flags, FIFOs, every line's
                               service and a running memory test; sym_ready,
                               dec_valid and every txN_valid are low while
                               it is low
   ring_rst_n   40 ns          the ring node and a frame it holds; the core
                               keeps its configuration, traffic and a
                               running memory test
   ============ ============== ================================================

The 100 ns of rst_n are derived in section 5.2 of the specification. The
40 ns of ring_rst_n are one ring_clk period, the shortest pulse the
testbench applies, and no shorter pulse is supported. After rst_n rises,
the core's internal reset ends at the second rising edge of clk, and
sym_ready rises at the third, so a symbol is first transferred at the
fourth. After ring_rst_n rises, a frame whose
first byte is sampled at the third ring_clk edge or later is taken.

5. Ports
========

Every input is registered near its pin and every output comes from a
flop, so no path runs combinationally through the block. The budgets of
the next table hold in both modes.

.. table::

   ========================= ========== ========== =====================
   ports                     input max  output max clock
   ========================= ========== ========== =====================
   rx*, tx*                  3.0 ns     3.0 ns     clk
   sym_*, dec_*              3.75 ns    3.75 ns    clk
   ring_in_*, ring_out_*     18 ns      18 ns      ring_clk
   scan_in[0:6], scan_out    3.75 ns    3.75 ns    clk (shift mode)
   scan_in[7], scan_out[7]   18 ns      18 ns      ring_clk (shift mode)
   ========================= ========== ========== =====================

Minimum delays are 0 ns, every input is driven by an ``sg13g2_buf_4`` and
every output drives 10 fF. The worst path of each port group on the routed
layout is in ``runs/paths.rst``.

The transmit samples leave at fixed cycles against the receive samples of
their line. Phase p of symbol n is presented at the clock edge
r + 200 + p x floor(I / 2), where r is the edge at which receive sample
2n+1 was taken and I the interval from sample 2n to 2n+1. This holds for
every line and load within the rated load of section 2 of the port
description (six lines at 500 kbaud are within it), so the line interface
can drive its converter from the port with no retiming buffer.

6. Test
=======

Scan is full. Every functional flop is a scan flop with its clock gates
opened by ``scan_en``, in seven chains on ``clk`` and one on ``ring_clk``.
They are listed in the next table.

.. table::

   ============ ============ =========== ==========================
   chain        clock        length      ports
   ============ ============ =========== ==========================
   0 to 6       clk          763 or 764  scan_in[i] to scan_out[i]
   7            ring_clk     69          scan_in[7] to scan_out[7]
   ============ ============ =========== ==========================

In shift mode both clocks run at 40 ns with ``scan_en`` and ``scan_mode``
at 1, which ``views/kadina_cap_shift.sdc`` states by case analysis.
``scan_en`` opens every clock gate through its test enable. ``scan_mode``
bypasses both reset synchronizers, so ``rst_n`` and ``ring_rst_n`` reach
the flops' resets directly from the pins and must be held high while
shifting. In functional mode both test pins must be held at 0.
``make scan-shift`` shifts a pattern through every chain of the routed
netlist.

The SRAMs are tested by the block's own memory test, started over the
ring by a write of 1 to register MBIST (0x19) while every line is out of
service. It runs March C- on the solid and the alternating-column
background in all five SRAMs at once, through the macros' BIST inputs, and
takes 5,124 clk cycles (38.5 us at 133 MHz). MBIST then reads done and one
fail bit for each SRAM. The faults it finds and the register's behaviour
are given in section 5.3 of the port description. A test needs only the
ring, clk and a core out of reset, so the tester, the level above or the
line card's software can run it. The SRAM contents are undefined after a
test, and each line's start pass writes its words again when it is
enabled.

In scan shift and capture ``scan_mode`` holds the BIST enables low, so the
macros take their functional inputs only. The chains see the read data
through the capture registers and load the address, data and enables
through the registers that drive them, so a capture cycle tests the paths
round the memories but not the bit cells. The spare flops (section 7) are
in no chain.

The power of a test window is given in the next table, with the full-load
window for comparison. It was measured by ``make mbist-power`` on the
routed netlist with the typical parasitics, over 5,112 cycles of a test
started from the ring (929 to 39,361 ns of its run). The timer weighs each
SRAM port state by the product of its strobes' duty cycles, but each port
drives its enable and its read or write strobe from one net, so the timer
puts each access at about half its rate. The "counted" column takes the
SRAMs' clock energy from the port states counted cycle by cycle in the
simulation, with the Liberty's energy of each state, and is the figure to
use. SRAM figures rest on the macro's typical view and are estimates.

.. table::

   ============ ============== =============== ================ ============
   window       SRAMs, timer   SRAMs, counted  standard cells   total
   ============ ============== =============== ================ ============
   memory test  11.50 mW       21.26 mW        4.92 mW          26.17 mW
   full load    16.75 mW       25.11 mW        20.76 mW         45.87 mW
   ============ ============== =============== ================ ============

Each SRAM draws 4.25 mW in a test, with one access a cycle, against
5.6 mW in lanes 0 to 3 at full load, where a busy lane reads on one port
and writes on the other in the same cycle. The static IR
drop of the test window, solved at the feed points of section 2 with the
counted SRAM power, is 0.86 mV on VDD and 0.84 mV on VSS (0.07% of 1.2 V
at the typical corner). The worst node lies among standard cells, and the
drop at the SRAM supply pins is 0.16 mV. The drop was solved at the
typical corner only. The SRAMs' full-load figures were counted on release
1.1 and hold for 1.1.1, whose RTL and testbench activity at the SRAM
ports are the same.

7. Spare cells, fill and antennas
=================================

The block holds 25 groups of spare cells for a metal-only fix (inverters,
NAND2, NOR2, AOI21, OAI21, MUX2, buffers and one scan flop each), three in
each lane band and ten along the periphery band. They are named
``spare_<group>_<cell>_<index>``, their inputs are tied low and their
outputs are open. Section 8 of the layout description gives where they lie
and how a fix uses them.

The GDS is filled by the block (``flow/fill.py``): Activ and Metal1 to
TopMetal1, none on TopMetal2 and none inside the SRAMs. The level above
must add no fill on the layers the block has filled.

The block's own sign-off runs the kit's main and extra DRC rules without
the density deck, whose whole-chip rules the level above owns. The deck
is run on the filled GDS by ``signoff/kadina_cap_density.toml``, a
configuration that includes the block's and adds ``density = true``, and
``make signoff`` fails on any of its markers but TM2.c. TM2.c, the global
minimum of 25% on TopMetal2, cannot hold in the block because TopMetal2
belongs to the level above, whose straps and fill over the block must
meet it. The global densities of the block are given in the next table,
from the deck's report of that run on the layout of release 1.1.1.
Metal2 has the least margin, 0.83 points above its minimum, so it is the
first layer to watch in the chip's own density check over the block.

.. table::

   ========== ========= ==================
   layer      density   deck's limits (%)
   ========== ========= ==================
   Activ      37.31%    35 to 55
   GatPoly    21.37%    15 or more
   Metal1     46.39%    35 to 60
   Metal2     35.83%    35 to 60
   Metal3     38.72%    35 to 60
   Metal4     48.48%    35 to 60
   Metal5     42.22%    35 to 60
   TopMetal1  34.98%    25 to 70
   TopMetal2  0.00%     25 to 70
   ========== ========= ==================

Every input has an ``sg13g2_antennanp`` diode beside the first gate it
drives, and the LEF carries ``ANTENNAGATEAREA`` on every input and
``ANTENNADIFFAREA`` on every output. The kit's antenna deck and its
stricter copy were run on the block's GDS (``runs/antenna.rst``).

8. Figures
==========

The block's figures at hand-off are given with the run behind them in the
README. The three power figures, standard cells at the typical corner
from the routed netlist with its parasitics and the testbench's activity,
are listed in the next table with the windows they come from (the
workload run, six lines at 500 kbaud with adaptation on, lines 0, 2 and 5
in CAP-16 and lines 1, 3 and 4 in CAP-64).

.. table::

   ============ ================== ========= ============ ==============
   window       lines in service   cycles    cells (mW)   share of full
   ============ ================== ========= ============ ==============
   full load    0 to 5             6155      20.76        100%
   two lines    0 and 1            2937      9.07         43.7%
   idle         none               3000      0.98         4.7%
   ============ ================== ========= ============ ==============

The five SRAMs add 16.70 mW at full load by the timer and 25.11 mW counted
from their port states (section 6), an estimate from their typical
Liberty. ``make power`` gives these figures, and ``make saif`` writes the
activity of each window as SAIF for the top's own power tool. A tool that
weighs the SRAM port states by the product of the strobes' duty cycles
will give the lower SRAM figure from these files too.

9. Views
========

``make handoff`` builds every view from a clean checkout into
``build/kadina_cap/handoff/`` with a manifest of sizes and SHA-256 sums.
The views are listed in the next table.

.. table::

   ========================== ===================================== =========
   file                       view                                  committed
   ========================== ===================================== =========
   ``kadina_cap.gds``         filled layout                         no
   ``kadina_cap.lef``         abstract with antenna data            yes
   ``kadina_cap_slow.lib``    timing, slow corner (1.08 V, 125 C)   yes
   ``kadina_cap_fast.lib``    timing, fast corner (1.32 V, -40 C)   yes
   ``kadina_cap_typical.lib`` timing, typical corner (1.2 V, 25 C)  yes
   ``kadina_cap.v``           routed netlist                        no
   ``kadina_cap_slow.spef``   parasitics, maximum RC                no
   ``kadina_cap_fast.spef``   parasitics, minimum RC                no
   ``kadina_cap_func.sdc``    functional constraints                yes
   ``kadina_cap_shift.sdc``   scan shift constraints                yes
   ========================== ===================================== =========

The committed views stand in ``views/`` and sign-off's ``rebuilt`` check
holds them equal to the ones just built. Each Liberty view is written in a
session of its own, from the functional constraints without the input
drivers and with its own corner's SPEF. ``make liberty-readback`` reads
them back and compares them with the routed block (``runs/views.rst``).

The SPEF files and the Liberty views are extracted from the routed DEF
with the fill boxes of the GDS added as grounded shapes, so they hold the
layout as drawn. Grounded fill is an upper bound on its load, because a
floating piece couples a wire to ground only in series with its own
capacitance. With the fill so extracted the block keeps +0.146 ns of
setup and +0.082 ns of hold in the flow's timing and +0.190 ns and
+0.088 ns in sign-off's view, both on the kit's current Liberty
(``runs/fill.rst``, section 6.7).

10. Release 1.2
===============

Release 1.2 is a metal-only ECO of release 1.1.1 on its spare cells
(``runs/eco.rst``). It adds CTRL bit 3, the echo freeze of each line, and
the metal revision in INFO bits 7:4, which reads 1 (port description,
section 5.2). The outline, the pins, the LEF, the cells below Metal1 and
the layers from TopMetal1 up are those of release 1.1.1, and sections 1 to
9 hold for it but for the figures below. Its views are built by ``make
eco`` into ``build/kadina_cap_eco/handoff/``, and the committed ones stand
in ``views/`` (those of release 1.1.1 in ``views/1.1.1/``). Releases
1.2.1 and 1.2.2 build the same layout and views again, and the notes of
this section hold for them unchanged.

The seven new flops (six CTRL bit-3 flops and the sequencer's pass
register) take spare flops on the free-running clk leaves of the
synchronizers, each leaf through one spare buf_8 repeater. They raise the
latest clk insertion, so the views' clock-tree paths at the slow corner now
run from 1.878 to 2.353 ns without derates (1.784 to 2.471 ns with the
block's 5% derates) and from 0.739 to 0.939 ns at the fast corner
(0.702 to 0.986 ns). The port registers are not among the new sinks. The SDC
views name the register clock pin nearest the new mean arrival as the
reference of each port budget, so some reference pins changed.
ring_clk gives 0.758 to 0.812 ns (slow) and 0.322 to 0.351 ns (fast).

The new flops are outside the coarse clock gates, so the idle window
draws 1.09 mW and the two-line window 9.18 mW, 5.2% and 44.0% of the
full load's 20.88 mW (standard cells, typical corner, ``make power``). Of
the 325 spare cells, 66 carry the ECO and 259 stay tied for a later fix,
among them 18 spare flops.

