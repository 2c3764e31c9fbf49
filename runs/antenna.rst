==========================
kadina_cap antenna decks
==========================

1. Design
=========

Sign-off's antenna check reads the routed database, and the kit's
KLayout deck passes most gates that a diode protects only through a
higher metal. Both decks were therefore run on the filled GDS of
``build/fill`` (the layout built while the repository stood at commit
e016b8e, 125 ``sg13g2_antennanp``
cells in its DEF) with
``make BUILD=build/fill LAYOUT_DIR=build/fill THREADS=4 antenna-decks``.
The target runs the kit's ``antenna.drc`` and a stricter copy of it side
by side, four threads each. The copy is made by sed in
``build/fill/antenna/`` and is not committed. In it no gate counts as
protected as a whole, and each layer's ratio is counted unless a diode
of more than 0.16 um2 is already joined to the gate at that layer.

2. Results
==========

The markers of each deck are given in the next table. Both decks ran to
their report over all 31 rules (Ant.a to Ant.i, with Ant.b and Ant.e for
each metal and Ant.d and Ant.f for each via).

.. table::

   ========= ========= ================================ =============
   deck      markers   limits (Ant.b, Ant.d)            run time
   ========= ========= ================================ =============
   kit       0         200 (metal), 20 (via)            14.6 minutes
   strict    0         200 (metal), 20 (via)            14.6 minutes
   ========= ========= ================================ =============

The target printed:

.. code-block:: text

   kit deck: 0 markers
   strict deck: 0 markers

No net breaks either deck, so no diode is asked of the global-route
stage on this layout. The decks write markers only, not the ratio of
every net, so the worst ratio is not known from them.

3. Not covered
==============

The first run of the target wrote no reports, because the decks take a
relative report path from the GDS's folder. The target failed as it
should, and now passes absolute paths. The SRAMs are read from the kit's
GDS, so their internal gates count as the kit drew them.
