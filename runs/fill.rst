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

5. Run time
===========

``flow/fill.py`` took 54 s in the gds stage on four threads, with the
sign-off decks running beside it (22 s on a quiet machine for the first
fill, which had one grid a layer). The ``--densities`` measure adds about
40 s and is not run by the flow. In sign-off the density deck took 10
minutes and the LVS 20.

6. Not covered
==============

The main and extra rules and the LVS of sign-off had not finished on the
final fill when this record was written. For the final fill stand the
check of the fill rules in section 4 and sign-off's density deck, whose
only marker is again TM2.c and whose global figures lie within 0.02 of
the table in section 3. LVS passed on the first fill.

TopMetal2 is left at 0% and fails TM2.c, which the block cannot meet
without TopMetal2 of its own. The rule must be met at the level above,
whose TopMetal2 straps and fill cover the block. The fill is not in the
SPEF, which is extracted from the DEF, so its coupling is not in the
timing. Metal2 is 1.0 point above its global minimum, so a layout with
more Metal2 wiring or less free area can fall under it. The SRAMs' own
density was taken as given.
