=============================
kadina_cap integration notes
=============================

.. contents::
   :local:
   :depth: 1

1. Block
========

kadina_cap is a flat hard block of 1890 x 945 um (1,786,050 um2) with its
origin at the south-west corner and its long edge south. Signals use
Metal1 to Metal5, the supply straps TopMetal1, and TopMetal2 is left to
the level above. Pins lie on the die edge as given in section 1.2 of
``interface.rst``: south pins on Metal2, west and east pins on Metal3.

2. Supply
=========

VDD and VSS enter on TopMetal1 straps that run north-south over the full
core height. They move with the core origin, which follows the synthesis
area, and are those of the frozen RTL. They are listed in the next table.

.. table::

   ===== ====== ========== ========== ==================================
   net   layer  width (um) pitch (um) centre lines
   ===== ====== ========== ========== ==================================
   VDD   TM1    4.0        60         x = 32.96 + 60 k um, k = 0 to 30
   VSS   TM1    4.0        60         x = 62.96 + 60 k um, k = 0 to 30
   ===== ====== ========== ========== ==================================

The level above is expected to run TopMetal2 straps east-west across the
block, VDD and VSS alternating, and to drop vias where a TopMetal2 strap
crosses a TopMetal1 strap of its own net. The static IR-drop figure of the
block assumes a TopMetal2 pitch of 100 um for each net, with VDD straps at
y = 40 + 100 j um and VSS straps 50 um above them. Each crossing is a feed
point (279 for each net), written by ``make feed-points`` into
``signoff/kadina_cap.power.toml``. A coarser pitch at the top raises the
drop and must be analysed again.

3. Clocks and ports
===================

Both clocks are propagated through the block's own trees. The insertion
delays of the routed block at the slow corner are 1.86 to 2.08 ns for
``clk`` and 0.80 to 0.85 ns for ``ring_clk``. Port budgets (section 1.1
of ``interface.rst``) count from the mean clock arrival at the port
registers, so the level above balances its own registers against these
latencies.

Every input is registered near its pin and every output comes from a
flop, so no path runs combinationally through the block.

4. Test
=======

Scan shift runs both clocks at 40 ns with ``scan_en`` and ``scan_mode`` at
1. Chains 0 to 6 (678 or 679 flops each) run on ``clk`` and chain 7 (69
flops) on ``ring_clk``, each from ``scan_in[i]`` to ``scan_out[i]``. In
functional mode both test pins must be held at 0.

5. Views
========

``make layout`` builds the views of the block under ``build/kadina_cap/``.
They are listed in the next table. The timing views are written one
corner a session from the functional constraints without the input
drivers, so that the level above counts its own drivers once.

.. table::

   ================== ============================================================
   view               file
   ================== ============================================================
   layout             ``final.gds``
   placed and routed  ``final.def``
   netlist            ``final.v``
   parasitics         ``final.spef``
   constraints        ``final.sdc`` (functional mode)
   abstract           ``views/kadina_cap.lef``
   timing             ``views/kadina_cap_slow.lib``, ``_fast.lib``, ``_typical.lib``
   ================== ============================================================
