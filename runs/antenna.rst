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
stage on this layout.

3. Margin
=========

The decks write markers only, so a further copy of the strict deck with
the limits of Ant.b and Ant.d halved (100 and 10, made by sed in the same
folder and not committed) was run to read the ratios. It marked 42 gate
regions by Metal2, 328 by Metal3 and 565 by Metal4, the same 565 on
every layer above, and none on a via. Their cumulative ratios up to
TopMetal2 are counted in the next table.

.. table::

   ================= ========
   ratio             gates
   ================= ========
   100 to 120        199
   120 to 140        104
   140 to 160        136
   160 to 180         74
   180 to 200         52
   ================= ========

The worst gates, placed by the DEF and named by ``final.v``, follow.

.. code-block:: text

   197.8  Metal3 126.2 + Metal4 66.8   _33893_ sg13g2_nand2_1, A g_lane[1].u_lane.chain_out[28],
                                                              B g_lane[2].u_lane.accumulator[28]
   196.9  Metal3 195.9                 _24491_ sg13g2_inv_1, A _02006_

The worst gate stands 1% under the limit of 200. A longer Metal3 or
Metal4 run on such a net, after a change of placement or routing, will
break the rule in the strict deck first. The gates of ``_33893_`` share
the marker, so which of its two inputs carries the ratio was not read.

3.1 Release 1.0.1
-----------------

The timing ECO of release 1.0.1 resized 30 cells and routed their nets
again. ``make antenna-decks`` on the filled GDS of that layout took
15 minutes 41 seconds at low priority beside two sign-off runs and gave:

.. code-block:: text

   kit deck: 0 markers
   strict deck: 0 markers

The margin copy of section 3 was not run again on this layout.

3.2 Release 1.1.1
-----------------

``make antenna-decks THREADS=4`` on the filled GDS of release 1.1.1 (the
layout with the data slew bound of ``flow/settings.tcl``, 124 input
diodes) took 20 minutes 47 seconds beside a sign-off run and gave:

.. code-block:: text

   kit deck: 0 markers
   strict deck: 0 markers

The margin copy of section 3, the strict deck with the limits of Ant.b
and Ant.d halved (``margin.drc`` beside the strict copy, made by sed and
not committed), took 15 minutes 44 seconds. It marked 14 gate regions by
Metal2, 319 by Metal3 and 510 by Metal4 and every layer above, and none on
a via. The cumulative ratios up to TopMetal2 are counted in the next
table.

.. table::

   ================= ========
   ratio             gates
   ================= ========
   100 to 120        171
   120 to 140        118
   140 to 160        116
   160 to 180         65
   180 to 200         40
   ================= ========

The worst ratio is 197.6 (Metal3 92.7, Metal4 102.2, Metal2 1.8) on a gate
region at (456.9, 414.5) um in lane band 1, beside
``g_lane[1].u_lane.received_entry0[3]`` and ``remap8355``, and the next is
195.8 (Metal3 188.3) at (317.3, 501.3) um. Both stand about 1% under the
limit of 200, as on release 1.0.

4. Not covered
==============

The first run of the target wrote no reports, because the decks take a
relative report path from the GDS's folder. The target failed as it
should, and now passes absolute paths. The SRAMs are read from the kit's
GDS, so their internal gates count as the kit drew them.
