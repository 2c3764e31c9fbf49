=======================
kadina_cap density fill
=======================

1. Design
=========

The block's GDS is filled in the gds stage of ``flow/stages.mk``. The
merge of the routed DEF with the kit's cells is written to
``merged.gds``, and ``flow/fill.py`` adds the fill to the top cell and
writes ``final.gds``, which sign-off reads. The runs below were made on
the layout built in ``build/fill`` while the repository stood at
commit e016b8e, with
``make BUILD=build/fill LAYOUT_DIR=build/fill THREADS=4 layout``.

For each layer the script takes the free area inside the outline, less
the SRAM outlines and every keep-out grown by the kit's spacing, cuts it
with a grid of cells and keeps each rectangle that is at least the minimum
fill width. Finer grids then fill what the coarse one left. The work runs
in tiles of 300 um on four threads, and the pieces go flat into the top
cell on the kit's fill datatype (22). GatPoly gets no fill, since the
filler cells alone give it 21.6% against a global minimum of 15% and the
kit has no window rule for it. TopMetal2 gets none, since it belongs to
the level above.

2. Fill rules
=============

The rules that set each layer's fill are given in the next table. The
values come from the kit's main and extra DRC decks and its density deck.

.. table::

   ========== ======== ============================== ====================== ===================
   layer      datatype size and gap (um)              keep-out (um)          rules
   ========== ======== ============================== ====================== ===================
   Activ      1/22     3.4 cells on 5.0, width 1 to 5 cells 1.1, NWell 1.0   AFil.a/a1/b/c/d/e
   Metal1     8/22     4.0 x 3.28 on the rows, 1 to 5 Metal1 0.42            M1Fil.a1/a2/b/c
   Metal2-5   n/22     3.5, 2.0 and 1.0 cells         same metal 0.42        MnFil.a1/a2/b/c
   TopMetal1  126/22   9.0 cells on 12.0, 5 to 10     TopMetal1 3.0          TM1Fil.a/a1/b/c
   ========== ======== ============================== ====================== ===================

Every fill keeps the same distance from the block's edge as from its own
layer, and stays out of the SRAM outlines. Placed cells hold all Activ,
Cont and GatPoly, so their outlines grown by 1.1 um stand in for those
layers. The logic cells' outlines likewise stand in for their Metal1, and
the filler cells' rails are read as drawn.

3. Densities
============

The densities before and after fill are compared in the next table, in
percent. Before fill the figures are those of the kit's density deck on
``merged.gds`` (``klayout -b -r .../rule_decks/density.drc``). After fill
they come from ``flow/fill.py build/fill/merged.gds OUT --top kadina_cap
--threads 4 --densities``, which measures as the deck does, over the
outline and in the deck's eight windows of 800 um. Its global figures
agreed with the deck's within 0.03 on the first fill.

.. table::

   ========== ======== ======== ================ ============= =============
   layer      before   after    after, windows   global limit  window limit
   ========== ======== ======== ================ ============= =============
   Activ      35.17    37.13    36.57 to 37.97   35 to 55      25 to 65
   GatPoly    21.56    21.56    20.12 to 22.47   15 or more
   Metal1     29.14    46.43    44.75 to 47.19   35 to 60      25 to 75
   Metal2     17.26    36.02    31.72 to 37.43   35 to 60      25 to 75
   Metal3     22.99    38.95    34.84 to 40.49   35 to 60      25 to 75
   Metal4     16.03    48.03    43.44 to 50.42   35 to 60      25 to 75
   Metal5      8.39    43.12    37.15 to 48.47   35 to 60      25 to 75
   TopMetal1  12.92    34.98    29.23 to 41.06   25 to 70
   TopMetal2   0.00     0.00    0.00             25 to 70
   ========== ======== ======== ================ ============= =============

Before fill the deck gave 38 markers. The global minimum failed on
Metal1 to TopMetal1 and TopMetal2, and the window minimum on Metal2 to
Metal5 (lowest Metal5 window 5.6%). Metal2 binds. Its free area lies in
short gaps between upright wires over the logic, and the SRAMs, a quarter
of the die, cannot take fill.

4. Sign-off with density
========================

The first sign-off run with ``[decks] density = true``
(``signoff run signoff/kadina_cap.toml -j 4 -D layout=build/fill --only
drc,lvs --out build/fill/so_decks``) passed LVS (10 of 10 items, the
SRAMs as black boxes). Its density deck gave one marker, TopMetal2:

.. code-block:: text

   TM2.c  Global Density Violation
          layer_area_um2    : 0.000
          ratio_percent     : 0.000
          limit_percent     : 25.000 (min)

The extra rules gave 819 fill markers:

.. code-block:: text

   370 M2Fil.a1   116 M3Fil.a1   52 M4Fil.a1   8 M5Fil.a1
   197 M2Fil.b     46 M3Fil.b    30 M4Fil.b

The fill then kept every piece that survived an opening by the minimum
width. Where a wire cut a grid cell, that left stepped pieces whose
corners stand closer than 1 um across the step, and the width rule
measures corner to corner. Where the opening removed a narrow neck, two
pieces were left closer than 0.42 um. The script now keeps rectangles
only, drops both pieces of any pair closer than the gap, and fills the
rest with 2.0 and 1.0 um cells. This took Metal2 from 37.8 to 36.0%.

A short KLayout check of the fill rules on the result (width, spacing,
size and keep-out of every fill layer, not committed) then found 4,048
AFil.c markers. The rail taps of the cells in the bottom row reach 0.08 um
below the outline, and the Activ fill below them stood 1.02 um off. The
outlines are now grown by the rail's half width more at top and bottom,
and the same check finds nothing.

4.1 Density configuration
-------------------------

The block's own configuration no longer sets ``density = true``, so its
runs judge the kit's main and extra rules alone. The density deck runs in
``signoff/kadina_cap_density.toml``, which includes the block's
configuration and adds the key. Its one pending row, TM2.c, is named
after that configuration, and ``make signoff`` runs it with ``--only drc``
after the whole run (``make density``). The deck's global densities of
three runs of it are given in the next table, in percent. The first ran on
the release 1.0 layout with the configuration of commit dd8ad8f, the
second (``make density``) on the layout of release 1.0.1, with the timing
ECO of 26e89fd, at commit c1ce4ff, the third (``make density``) on
the layout of release 1.1, built from the RTL of caea1eb with the memory
test, and the fourth (``make density``) on the layout of release 1.1.1,
with the data slew bound.

.. table::

   ========== ============ ============= ============= ============= ==============
   layer      1.0 layout   1.0.1 layout  1.1 layout    1.1.1 layout  global limits
   ========== ============ ============= ============= ============= ==============
   Activ      37.15        37.15         37.24         37.31         35 to 55
   GatPoly    21.56        21.56         21.45         21.37         15 or more
   Metal1     46.44        46.45         46.23         46.39         35 to 60
   Metal2     36.02        36.02         35.92         35.83         35 to 60
   Metal3     38.95        38.94         38.73         38.72         35 to 60
   Metal4     48.03        48.02         48.37         48.48         35 to 60
   Metal5     43.12        43.11         42.05         42.22         35 to 60
   TopMetal1  34.98        34.98         34.98         34.98         25 to 70
   TopMetal2  0.00         0.00          0.00          0.00          25 to 70
   ========== ============ ============= ============= ============= ==============

The fourth run ended on the next lines, the third on the same item after
1,918 s, the second after 2,336 s and the first after 2,797 s. Every other
rule of the main, extra and density decks passed in all four. Metal2
keeps 0.83 points over its minimum on the 1.1.1 layout.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2701 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (945.00, 472.50) in kadina_cap
   SIGNOFF PARTIAL kadina_cap_density (not signed off): 0 passed; open: drc; not run: ...

5. Run time
===========

``flow/fill.py`` took 54 s in the gds stage on four threads, with the
sign-off decks running beside it (22 s on a quiet machine for the first
fill, which had one grid a layer). The ``--densities`` measure adds about
40 s and is not run by the flow. In sign-off the density deck took 10
minutes and the LVS 20.

6. Fill in the timing
=====================

The SPEFs of the finish stage are extracted from the routed DEF, which
holds no fill. The effect of the fill on timing was bounded on the
release layout in ``build/kadina_cap`` in two ways. An added capacitance
per unit length of wire was derived for each layer from the fill's
density and keep-out, and the routed DEF was extracted again with the
fill boxes of ``final.gds``. Both treat the floating fill as grounded.
That is an upper bound on the load, since a floating piece couples a wire
to ground or to its neighbour only in series with its own capacitance.
The figures come from ``make fill-timing THREADS=4`` and ``make
fill-timing-signoff THREADS=4`` (``scripts/fill_timing.mk``, outside CI),
which write ``fill_timing/fill_timing.rpt`` and
``fill_timing/signoff/fill_timing.rpt`` in the layout's build folder.

6.1 Figures per layer
---------------------

The conductor and dielectric figures are those of the kit's OpenRCX
pattern tables, ``platforms/ihp-sg13g2/IHP_rcx_patterns.rules`` under
``$FLOW_HOME``, with which the finish stage and sign-off extract. The
kit's own copy, ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``,
is the same file. Each table ``Metal n OVER a UNDER b`` gives the
capacitance of one side of a wire of the minimum width (0.16 um on
Metal1, 0.20 um on Metal2 to Metal5) against the distance to its
neighbour, between ground planes on layers a and b, where layer 0 is the
substrate. Beyond the minimum spacing the tables fold the coupling into
the fringe column, so one side's capacitance is the sum of both columns.
The technology LEF's CPERSQDIST and EDGECAPACITANCE depend on neither
neighbour nor plane and were not used.

For a wire on layer n the derivation takes the following cases from the
tables:

* the bare wire is the last row of ``Metal n OVER 0`` (no neighbour
  within the table's reach of 2.16 um on Metal1 and 2.52 um above, nothing
  above the wire). It is the least loaded case, so every change taken
  from it is the largest one.
* fill beside the wire is a grounded neighbour at the keep-out of
  0.42 um. Metal1 is interpolated between the rows at 0.36 and 0.45 um.
* fill below and above is a plane on the nearest filled layer, from
  ``Metal n OVER a UNDER b``. Fill on layer n-1 therefore replaces the
  wire's capacitance to the layers further down.
* layer k holds fill at a point with the chance s = (after - before) /
  (100 - before), the fill's share of its free area, from the global
  densities of section 3. The nearest filled layer below is n-1 with
  chance s(n-1), n-2 with chance (1 - s(n-1)) s(n-2), and so on.

The added capacitance is twice the expected capacitance of one side less
the bare side's. The density figure weighs every case with these chances.
The full figure sets every share to 1, so fill stands at the keep-out on
both sides and on both neighbouring layers along the whole wire. Wires on
neighbouring tracks leave no room for fill between them, so the full
figure is a loose bound.

The figures are compared in the next table, in aF/um of wire (both
sides). The last column is fitted to the extraction of section 6.2, by
least squares of each net's added capacitance on its wire length per
layer.

.. table::

   ========== ====== ======== =============== ============== ============ =============== ==========
   layer      share  bare     beside, full    planes, full   added, full  added, density  extracted
   ========== ====== ======== =============== ============== ============ =============== ==========
   Metal1     0.244  85.7     68.7            29.6           75.4         23.7            22.7
   Metal2     0.227  81.5     87.0            76.3           108.9        35.7            16.9
   Metal3     0.207  78.1     89.8            75.9           111.2        37.9            21.5
   Metal4     0.381  75.5     92.0            76.2           116.4        50.5            33.4
   Metal5     0.379  74.4     93.5            49.5           103.2        46.0            33.3
   ========== ====== ======== =============== ============== ============ =============== ==========

The density figure lies above the extraction on every layer, by 4% on
Metal1 and by 1.4 to 2.1 times on Metal2 to Metal5. No signal wire runs
on TopMetal1.

Each net's wire length per layer is read from the NETS section of
``final.def`` (2,097 mm in all, 956 mm of it on Metal3). The net's added
capacitance scales every ground capacitance of the net in ``final.spef``
and ``final_fast.spef`` by one factor, so it is spread along the wire as
the extraction spread its own, and the corners keep their scale of 1.12
and 0.88. The density figures add 83.85 pF and the full figures
230.38 pF to the 351.72 pF of the nominal extraction.

The script stops with an error on a DEF without wires, on a wire on a
layer without a figure, on a routed net that the SPEF lacks and on a net
with wire but no ground capacitance. ``make fill-timing-fault`` damages
two copies of ``final.def`` and gave:

.. code-block:: text

   no_wires: FILL TIMING FAIL: no routed wires in build/fill_timing/faults/no_wires.def
   unknown_layer: FILL TIMING FAIL: net _00001_: wire on Metal9, which has no figure

6.2 Extraction with the fill
----------------------------

The 318,776 fill boxes of ``final.gds`` on Metal1 to TopMetal1 (datatype
22) are added to the routed DEF as shapes of VSS, which the extraction
takes as grounded context. The router then extracts with the same rules
as the finish stage, and the corners are scaled as there. With the boxes
the extraction gives 397.84 pF, 13.1% more than the 351.72 pF of
``final_typical.spef``. OpenROAD, which sign-off extracts with, gives
387.22 pF with the boxes against sign-off's 344.18 pF. Two one-off runs
of the same commands without the boxes checked that the comparison is
like for like. The router's gave 351.722 pF, as ``final_typical.spef``
does, and OpenROAD's SPEF was equal to sign-off's but for the scale line.

6.3 Slacks
----------

OpenSTA reads ``final.v``, the kit's slow and fast Liberty of the cells
and the SRAM (``flow/settings.tcl``), a pair of SPEFs and one mode's
constraints with the clock trees built and the test pins held. This is
how the finish stage times, and its figures before fill are those of
``runs/paths.rst``. Sign-off extracts the DEF again in OpenROAD and times
on the flow platform's copy of the cell Liberty. The same script on
sign-off's SPEFs and that Liberty gives sign-off's figures exactly. Of
the 0.249 ns between the two setup figures in func, 0.239 ns comes from
the Liberty copy (+0.332 ns on ``final.spef`` with the platform's
Liberty, ``make fill-timing FILL_TIMING_DIR=build/fill_timing/platform
FILL_LABELS=before`` with the platform's files as ``FILL_SLOW_LIBS`` and
``FILL_FAST_LIBS``) and 0.010 ns from the extraction.

The worst slacks in ns are listed in the next table. Setup is at the slow
corner and hold at the fast corner, and "failing" counts the endpoints
with negative setup slack in func.

.. table::

   ============================ ============ ============= =========== ============ =========
   timing                       setup, func  setup, shift  hold, func  hold, shift  failing
   ============================ ============ ============= =========== ============ =========
   flow, no fill                +0.093       +0.421        +0.089      +0.089       0
   flow, density figures        -0.482       -0.482        +0.100      +0.100       69
   flow, full figures           -1.933       -1.933        +0.088      +0.088       357
   flow, extracted with fill    -0.085       +0.132        +0.084      +0.084       8
   sign-off, no fill            +0.342       +0.440        +0.109      +0.109       0
   sign-off, density figures    -0.493       -0.493        +0.114      +0.114       19
   sign-off, extracted w. fill  +0.177       +0.177        +0.110      +0.110       0
   ============================ ============ ============= =========== ============ =========

Hold keeps at least +0.084 ns in every case. In the flow's timing the
worst hold path moves with the fill from the write data of lane 3's SRAM
to scan inputs (SCD) of other registers.

6.4 Paths that lose the margin
------------------------------

With the fill extracted, the flow's own timing misses setup in func on
eight endpoints of the transmit shaper's accumulator, all from
``u_tx_shaper.engine_phase[0]``, by up to 0.085 ns (TNS -0.316 ns). On
the worst path, to ``accumulator[21]``, the launch clock arrives
0.329 ns later and the capture clock 0.300 ns later, and the
reconvergence credit grows by 0.027 ns. The data path grows by 0.175 ns,
spread over its 30 stages, of which ``_29438_`` gains the most
(0.023 ns). Lines of
the two reports (``build/fill_timing/sta/before_func_setup_slow.rpt`` and
``extracted_func_setup_slow.rpt``) show the clock and the weakest
stages:

.. code-block:: text

   no fill
      2.193    2.193   clock network delay (propagated)
   7  0.051    0.328    0.446    3.822 ^ fanout6553/X (sg13g2_buf_1)
   5  0.062    0.398    0.418    4.861 ^ _29309_/X (sg13g2_or2_1)
   3  0.040    0.540    0.535    5.680 ^ _29438_/Y (sg13g2_xnor2_1)
      1.916    9.434   clock network delay (propagated)
                        0.093   slack (MET)
   with the fill extracted
      2.522    2.522   clock network delay (propagated)
   7  0.052    0.333    0.455    4.171 ^ fanout6553/X (sg13g2_buf_1)
   5  0.066    0.424    0.433    5.233 ^ _29309_/X (sg13g2_or2_1)
   3  0.042    0.566    0.558    6.092 ^ _29438_/Y (sg13g2_xnor2_1)
      2.216    9.734   clock network delay (propagated)
                       -0.085   slack (VIOLATED)

Sign-off's timing with the fill extracted keeps +0.177 ns of setup, on the
ring-to-core bridge path from ``u_ring_node.frame[1][2]`` to
``u_config.ack_rdata[6]`` under its 7.518 ns bound.

The density figures take that bridge path to -0.482 ns in the flow's
timing (+0.421 ns before) and -0.493 ns in sign-off's, in both modes.
Its read-back multiplexer drives long wires from single-strength complex
gates (``_43004_`` a221oi_1 at 0.041 pF and 0.860 ns slew, ``_43017_``
nor3_1 at 0.035 pF and 0.775 ns), and 0.88 ns of its 0.90 ns loss is in
the data path. The density figures charge the full chance of fill to
every wire, so they overstate the load of the extraction by about 1.8
times, and the bridge path keeps its margin in both extractions.

The figures of sections 6.1 to 6.4 are those of the release 1.0 layout,
before the fill was given an allowance in the timing ECO (section 6.5).
Three ways to restore the margin were weighed:

* extract with the fill in the finish stage, as in section 6.2. The fill
  is cut from the routed GDS, so the repair would have to run on the fill
  of an earlier pass.
* keep the fill further from the clock wires, whose tree arrives 0.3 ns
  later at the slow corner with the fill. Their routing rule already
  doubles their spacing to other wires, but the fill keeps 0.42 um from
  them as from any wire.
* move the fill back from every wire. This lowers the density, and
  Metal2 is only 1.0 point above its minimum.

The paths were acted on instead, and the fill was kept as it is.

6.5 Fill allowance in the timing ECO
------------------------------------

With the fill extracted, the largest loss of setup on a path was 0.289 ns
(the bridge path, +0.421 to +0.132 ns), and the shaper's path lost
0.178 ns. The timing ECO of ``flow/eco.tcl`` now repairs every path under
0.3 ns of setup on the fill-free extraction. The stage had also timed the
nominal SPEF at both corners, where it read +0.318 ns for the finish
stage's +0.093 ns, and it now scales the extraction for each corner as the
finish stage does. On the release 1.0.1 layout the ECO resized 30 cells
(26 up, 4 down) and inserted none, and the router left no violation:

.. code-block:: text

   setup before                      0.093 ns
   hold before (test pins free)      0.089 ns
   setup after                       0.316 ns
   hold after (test pins free)       0.089 ns

``make fill-timing THREADS=4`` on that layout gave the flow's slacks of
the next table, in ns, with the same reading as in section 6.3.

.. table::

   ============================ ============ ============= =========== ============ =========
   timing                       setup, func  setup, shift  hold, func  hold, shift  failing
   ============================ ============ ============= =========== ============ =========
   flow, no fill                +0.316       +0.421        +0.089      +0.089       0
   flow, density figures        -0.482       -0.482        +0.100      +0.100       27
   flow, full figures           -1.933       -1.933        +0.088      +0.088       350
   flow, extracted with fill    +0.132       +0.132        +0.084      +0.084       0
   sign-off, no fill            +0.439       +0.440        +0.109      +0.109       0
   sign-off, density figures    -0.493       -0.493        +0.114      +0.114       10
   sign-off, extracted w. fill  +0.177       +0.177        +0.110      +0.110       0
   ============================ ============ ============= =========== ============ =========

The sign-off rows come from ``make fill-timing-signoff THREADS=4`` on the
SPEFs of the whole run of ``runs/signoff.rst``.

With the fill extracted, every path keeps its setup, and the worst is the
bridge path at +0.132 ns. The density figures still take the bridge path
to -0.482 ns, because the ECO left it at +0.421 ns, above the allowance.
They overstate the extraction's load by about 1.8 times (section 6.1), and
the allowance is set from the extraction.

6.6 Release 1.1
---------------

``make fill-timing`` and ``make fill-timing-signoff`` (the latter on the
SPEFs of the whole run of ``runs/signoff.rst``) on the 1.1 layout gave the
slacks of the next table, in ns.

.. table::

   ============================ ============ ============= =========== ============ =========
   timing                       setup, func  setup, shift  hold, func  hold, shift  failing
   ============================ ============ ============= =========== ============ =========
   flow, no fill                +0.303       +0.456        +0.075      +0.075       0
   flow, density figures        -0.449       -0.379        +0.088      +0.088       16, 4
   flow, extracted with fill    -0.094       +0.243        +0.056      +0.056       1, 0
   sign-off, no fill            +0.450       +0.509        +0.105      +0.105       0
   sign-off, density figures    -0.429       -0.319        +0.082      +0.082       7, 4
   sign-off, extracted w. fill  +0.009       +0.315        +0.088      +0.088       0
   ============================ ============ ============= =========== ============ =========

The failing column counts setup endpoints in func and in shift. With the
fill extracted one path misses in the flow's timing, by
0.094 ns, and keeps 0.009 ns in sign-off's. It runs from the sequencer's
``pass_line_held`` to the enable of the configuration's coarse gate
``u_config_gate``, about 1 mm, through two weak gates that each drive a
long wire (an ``sg13g2_nor2b_1`` into 0.10 pF and an ``sg13g2_nand3_1``
into 0.084 pF, slews of 1.29 and 1.15 ns with the fill). The fill's
coupling raises those slews, and the path loses 0.44 ns, against 0.29 ns
for the worst path of release 1.0.1. It already keeps +0.450 ns in
sign-off's view without fill, so the ECO's 0.3 ns allowance did not touch
it.

A trial in a copy of the repository with an allowance of 0.45 ns
(``eco_setup_margin``) resized 29 cells and inserted 5 hold buffers, took
the flow's setup without fill to +0.456 ns, and left this path at
-0.009 ns with the fill, because repair acts on slack and not on the two
drivers' slews. The allowance was therefore kept at 0.3 ns and the path
stands as an open item. Its fix is a bound on the slew or wire length of
the drivers of long nets in the timing ECO, which the next layout must
take with its own sign-off run.

6.7 Release 1.1.1
-----------------

The path of section 6.6 lost 0.44 ns because two weak gates drove long
wires at slews of 1.1 to 1.3 ns, and the fill's load raised those slews
most. The layout of release 1.1.1 bounds data slews at 0.75 ns in every
repair and in the timing ECO (``data_slew_limit`` in
``flow/settings.tcl``), with the Liberty limit unchanged for the rest. The
detailed placement's repair then found 389 slews over the bound and
inserted 918 buffers in 893 nets (285 in 1.1), and the ECO found 3 over
the bound on the routed extraction and left none. The timing of the next
table, in ns, is ``make fill-timing`` and ``make fill-timing-signoff`` on
that layout, both on the kit's current Liberty, the latter on the SPEFs of
sign-off's own extraction.

.. table::

   ============================ ============ ============= =========== ============ =========
   timing                       setup, func  setup, shift  hold, func  hold, shift  failing
   ============================ ============ ============= =========== ============ =========
   flow, no fill                +0.366       +0.444        +0.091      +0.091       0
   flow, density figures        -0.366       -0.366        +0.094      +0.094       4, 4
   flow, full figures           -1.680       -1.680        +0.081      +0.081       187, 15
   flow, extracted with fill    +0.146       +0.146        +0.082      +0.082       0
   sign-off, no fill            +0.403       +0.421        +0.085      +0.085       0
   sign-off, density figures    -0.393       -0.393        +0.084      +0.084       7, 7
   sign-off, extracted w. fill  +0.190       +0.190        +0.088      +0.088       0
   ============================ ============ ============= =========== ============ =========

With the fill extracted, no setup or hold path misses in either view, and
``make fill-timing`` now fails on any such miss. The configuration gate's
enable keeps +0.787 ns with the fill (+1.250 ns without). The worst path
with the fill is the bridge's request into ``u_config.ack_rdata[7]``,
which loses 0.298 ns, within the ECO's allowance.

Per endpoint, three paths still lose more than the 0.3 ns allowance, all
into coarse gate enables: ``u_tx_shaper.u_pacing_gate`` 0.489 ns (keeps
+0.594 ns), ``u_config.u_config_gate`` 0.463 ns (+0.787 ns) and
``u_tx_shaper.u_shaper_gate`` 0.348 ns (+0.700 ns). None has a driver
over the bound. The pacing gate's path has 16 stages from
``u_sequencer.pass_line_held[0]`` and loses 0.02 ns at each. Its launch
clock passes two coarse gates in series and arrives 0.332 ns later with
the fill, while the gate's own clock, near the root, arrives 0.180 ns
later. The slew bound is the fix for the drivers, and these paths keep
more than their loss again, so nothing further was changed.

7. Not covered
==============

TopMetal2 is left at 0% and fails TM2.c, which the block cannot meet
without TopMetal2 of its own. The rule must be met at the level above,
whose TopMetal2 straps and fill cover the block. Sign-off extracts
the routed DEF, which holds no fill. The hand-off SPEF and the Liberty
views of release 1.1.1 are extracted with the fill as grounded shapes,
and both timing views keep every path with the fill (section 6.7).
Floating fill was not extracted as floating. Metal2 is 0.83 points above its global minimum
on the 1.1.1 layout, so a layout with more Metal2 wiring or
less free area can fall under it. The SRAMs' own density was taken as
given.
