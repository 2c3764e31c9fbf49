==========================
kadina_cap release 1.0
==========================

.. contents::
   :local:
   :depth: 1

1. Release
==========

Release 1.0 of kadina_cap is the routed, filled block of commit
b94593f: the RTL of ae532a8 (the frozen RTL of 961bc0b with the
transmit timing fixed against the receive samples), placed and routed in
the outline frozen at 961bc0b, 1890 x 945 um, with 25 groups of spare
cells, a diode on every input and fill on Activ and Metal1 to TopMetal1.
It is handed to chip integration with the views of section 2 and the
notes of ``doc/integration.rst``.

The whole run recorded in ``runs/signoff.csv`` gave SIGNOFF OPEN on this
layout, with 29 checks passed and only the DRC rule TM2.c open
(``runs/signoff.rst``). The release run, ``signoff run
signoff/kadina_cap.toml -j 8 --release``, took 48 minutes on the same
layout and ended in the next line. A release admits no pending row, so
TM2.c counts as a failure there. It left out the kit's extra DRC rules,
as it does above 10,000 cells, and its record check found all 27 figures
within 2% of the recorded ones.

.. code-block:: text

   SIGNOFF FAIL kadina_cap (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

Release 1.0 is therefore not signed off by the command's verdict. It is
handed off with TM2.c open, for the reason given in section 4.

2. Views
========

``make handoff`` builds the views of the next table into
``build/kadina_cap/handoff/`` with ``manifest.txt``. Sizes and SHA-256
sums are those of the release layout. The GDS, the netlist, the SPEF and
the SAIF are built, not committed. The LEF, the Liberty files and the SDCs
are also committed in ``views/``, and sign-off's ``rebuilt`` check holds
them equal to the built ones (the Liberty files within 1%).

.. table::

   ========================== ======================== ========== ================================================================
   file                       view                          bytes SHA-256                                                         
   ========================== ======================== ========== ================================================================
   ``kadina_cap.gds``         filled layout            66,944,466 b026363e5ee66bd510997159acda938cf3cfcc904ca17b375eb5f8111d23f2ce
   ``kadina_cap.lef``         abstract                    106,301 1089d49b505023e56ed8c25706c69563932159731e6158b482669bdf5ea1a2b5
   ``kadina_cap.v``           routed netlist            6,748,989 99ca0e17684988729d0d5f74fea9a055cc46909b3e354ded0d2fc9e929f7b470
   ``kadina_cap_fast.lib``    timing, fast                769,229 706169d37861f74ab9a27689d28a2eadc02f67e3724686f3369efe0dcf559948
   ``kadina_cap_fast.spef``   parasitics, minimum RC   55,570,357 21945a544b9723e6fde65d7425c72704cef0fd443be8c2d9d5e9082c40e0d59c
   ``kadina_cap_full.saif``   activity, full load       9,238,995 5f6603b65cff429a499d9c2f11a878efceea617f49e3df4c125a8a9fcea5040a
   ``kadina_cap_func.sdc``    constraints, func           105,706 478efc0342ffc52678a7138fc85d96ba019d78a34cda1b1a86ed951afaa1eb43
   ``kadina_cap_idle.saif``   activity, idle            8,251,469 5dbcbc57fd877a63cc92e2b15eb906e0affe6b3dc70879db4f92973f0533a004
   ``kadina_cap_shift.sdc``   constraints, shift          105,707 b00ac7ea13fc1b2b4c7e4b14e49c73c11d02a9a93ddc088ff418508bd2bca641
   ``kadina_cap_slow.lib``    timing, slow                761,676 3f6a5fa03ffd0fa6d35e8243dbb216b1f0a9c8d52a737178ea4496e4200626d3
   ``kadina_cap_slow.spef``   parasitics, maximum RC   55,570,357 1a3d982cd758d5db5aa3df9a6e07416a5640a467ae11d9788e0f450b7a8960ac
   ``kadina_cap_two.saif``    activity, two lines       8,985,124 726374de99f0c3a1b07cad8e61c1dcd670ab2d5e6778148492a696633f975d04
   ``kadina_cap_typical.lib`` timing, typical             768,234 4514d91f671cc45c5e9b07736a564dce96a7ce881e17f21c86f66b1f87ef9862
   ========================== ======================== ========== ================================================================

Two builds of this commit on eight threads gave the same sums for every
file but the GDS, whose sum changed while its layout, the DEF it is
streamed from, did not.

3. Figures
==========

The figures of the release are given in the README's table with the run
behind each. The three power figures are standard cells at the typical
corner, from the routed netlist with its typical SPEF and the workload
run's windows, and the SRAMs' share is an estimate from their typical
Liberty. They are given in the next table.

.. table::

   ============ ================== ========= ============ ==============
   window       lines in service   cycles    cells (mW)   share of full
   ============ ================== ========= ============ ==============
   full load    0 to 5             6155      21.03        100%
   two lines    0 and 1            2937      9.16         43.6%
   idle         none               3000      0.98         4.7%
   ============ ================== ========= ============ ==============

The SRAMs add 16.70 mW at full load. Every line runs at 500 kbaud with
adaptation on, lines 0, 2 and 5 in CAP-16 and lines 1, 3 and 4 in CAP-64.

4. Open items
=============

The items below are open at release, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - TopMetal2 global density (TM2.c)
     - the kit's whole-chip minimum of 25% on TopMetal2 fails in the block's DRC, because the requirements leave TopMetal2 to the level above and the block draws none, fill included. It stands in ``signoff/pending`` as a fault of the check for a block, and the level above meets it with its straps and fill over the block. Every other density rule passes
   * - placed cells
     - sign-off counts 36,568 placed cells, or 36,019 without the 325 spares, 100 spare ties and 124 input diodes. That is 16% over the requirement's 31,000 and 10% over the 32,737 of the frozen RTL's layout. The fixed transmit timing added about 450 flops and 2,750 cells after synthesis, and the clock tree and hold repair grew with them. The frozen outline now holds 55.5% at the floorplan
   * - transmit timing outside the rated load
     - the transmit cycles are fixed only within the rated load of the port description. With saturated receive ports (bench runs ``throughput``, ``adapt``, ``feedback``, ``backpressure``) the samples keep their order and values but not their cycles, and can leave before them, since the shaper's per-line storage is bounded
   * - mutants left alive
     - 26 of 30 over all modules and 20 of 20 in control logic are caught, above the bars of 85% and 70%. Mutant 7 (sym_push without reset) cannot be caught inside the 100 ns minimum of rst_n. Mutants 11 and 15 (the shaper's priority for lines near their cycle) survive and are not shown equivalent, and mutant 30 (one bit of a held symbol) is not analysed (``runs/mutants.rst``)
   * - coarse gates of the new shaper
     - the lockstep run and the unit proofs of ``runs/power.rst`` cover the coarse gates of the frozen RTL. The shaper of ae532a8 rests on the testbench, the routed netlist's equivalence with its RTL and the power and gating checks, not on a lockstep run against an ungated copy
   * - antenna margin
     - the worst ratio in the stricter deck is 197.8 against 200, so a rerouted net near it could fail first
   * - Metal2 density margin
     - Metal2 is 36.0% against the global minimum of 35%, because the SRAMs and the upright wiring over the logic leave little free area
   * - fill in the timing
     - the SPEF is extracted from the DEF, so the fill's coupling is not in the timing. The worst setup slack is +0.342 ns
   * - Liberty clock latency
     - the Liberty views give clk a narrower insertion range than the routed block (1.59 to 1.85 ns against 1.51 to 1.95 ns at the slow corner in ``runs/views.rst``), which was not traced
   * - memories in test
     - the SRAMs' BIST ports are tied off, so the memories have no test access from the block's ports (``doc/integration.rst`` section 6)
   * - ring_rst_n pulse
     - pulses shorter than one ring_clk period are not tested, so 40 ns is the stated minimum

5. Reproduction
===============

A clean clone of 1076c00 (the design and scripts of this release, with
the frozen RTL's ``runs/signoff.csv``) with an empty build folder ran
``make signoff THREADS=4`` in 6,072 s (101 minutes) on four threads,
while the release run and CI shared the 15 cores. It rebuilt synthesis,
the layout and the fill and ran the whole sign-off, which gave the
figures of the README to the last digit (setup +0.342 ns, hold +0.109 ns,
28,109 cells after synthesis, 37.44 mW, IR drop 0.10%). Its verdict was
SIGNOFF FAIL on two items besides TM2.c. The rebuilt check found no
hand-off views, because ``make signoff`` did not yet build them, and the
record check compared with the older ``runs/signoff.csv``. The target now
builds the views first (b94593f). In the same clone, ``make handoff``, the
rebuilt check (6 of 6) and the own checks (layout, scan shift, reset,
latency, isolation, power, gating share, clock tree, paths, feed points,
LEF) then passed, with the same power figures. A whole clean run of the
final target was not repeated.
