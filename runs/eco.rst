==================================================
kadina_cap releases 1.2 to 1.2.2, metal-only ECO
==================================================

1. Design
=========

Release 1.2 adds the echo freeze bit (CTRL bit 3) and the metal revision
(INFO bits 7:4) to the routed block of release 1.1.1 by a metal-only ECO
on its spare cells, as ``doc/design_review.rst`` section 6 plans it. The
RTL, model and testbench changes are the patches of ``eco/``, which ``make``
applies to a copy of the frozen sources in ``build/kadina_cap_eco/src``.
``make eco`` synthesizes the patched RTL for the reference netlist, runs
``eco/echo_freeze.tcl`` on release 1.1.1's routed database
(``build/kadina_cap/final.odb`` and its extraction) and then the frozen
flow's finish, GDS, fill, views and hand-off stages in
``build/kadina_cap_eco``. Every figure below comes from that folder, built
at eight threads on the sources of this record's commit, unless a trial is
named.

The script finds spares, clock leaves, scan chains, copies of nets, the
gates it rewires and the address decodes by query. The read-back takes the
decodes of the request address (``u_ring_node.frame[1]``) that release
1.1.1's logic already computes: ``~a0``, ``~a2``, lines 2 and 3, CTRL 0x00
to 0x05 and INFO 0x18. ``eco/decodes.py`` reads the netlist that the script
writes from the frozen database, evaluates the cones of all 5,436
registers (24,255 gates) for each of the 256 addresses with eight random
settings of the other 5,384 cone inputs, and keeps each net whose logic
reaches the address bits alone and equals a decode at every address. It
finds 15 nets in about 30 s (``reports/decodes.tcl``), and the script takes the
quietest copy of each decode as before. The six picks (``net1045``,
``_06317_``, ``_07436_``, ``_07439_``, ``net6689``, ``net6753``) are
those of release 1.2, whose script chose them from lists of names read off
the netlist by hand, so the ECO's final DEF and routed netlist are equal
byte for byte to release 1.2's, and the filled GDS differs only in the
1,482 bytes of its records' dates. The hand list for ``~a2`` also held
``_06391_`` and its buffer, which compute ``~a3 & ~a2``; the slack rule
never picked them, and the query does not find them. Run with the address
taken from another frame byte, the query fails on the four decodes that no
net then computes. Spares are taken by kind, the
free one nearest to where the logic goes. A value that the new logic reads
is taken from the copy of its net, through buffers and inverter pairs,
whose driver keeps the most setup slack in release 1.1.1's timing and
whose fanout stays under the Liberty limit of 8. Reset and scan enable are
taken from the nearest such copy. Each used spare loses its ties and its
``dont_touch``, each new flop is renamed as the register of the patched
RTL, and only the nets whose pins changed are routed again, by the
router's incremental global route and detailed route on Metal1 to Metal5.

2. Logic on the spares
======================

The patched RTL's new logic and the spares that carry it are given in the
next table (``reports/echo_freeze.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - function
     - mapping
     - spares
   * - CTRL(l) bit 3, l = 0 to 5
     - spare flop renamed ``u_config.g_line[l].ctrl_bits[3]``, its value held by a ``mux2`` whose select is the enable of ``g_line[l].u_ctrl_gate`` and whose data is a copy of ``req_wdata[3]``; reset from the core reset tree
     - 6 flops, 6 mux2
   * - pass register ``pass_echo_freeze``
     - spare flop held by a ``mux2`` on ``load_pass`` (the enable of ``u_pass_gate``). Its data is the OR over the lines of (cap64 gate enable AND bit 3), since each cap64 gate's enable is ``load_pass`` and the grant decode. Each line's term is a nand2 beside its cap64 gate, each pair of terms is joined in the terms' group (an a21oi with B1 on the group's tie-low net is a NAND), and a pair over 250 um from the pass register drives its net through a spare buffer. Its reset pin is held high by a spare inverter on its group's tie-low net, since the RTL register has none
     - 1 flop, 1 mux2, 7 nand2, 3 a21oi, 1 nor2, 2 inverters, 1 buf, 1 buf_8
   * - ``issued_freeze``
     - ``pass_freeze | (pass_echo_freeze & section[1] & ~section[2])``, as an o21ai of ``~(pass_echo_freeze & section[1])``, ``section[2]`` and ``~pass_freeze``
     - 1 nand2, 1 inverter, 1 o21ai
   * - ``ack_rdata[3]`` read-back
     - CTRL bit 3 of the addressed line by three levels of mux2 on copies of the line index (``~a0``, "line is not 2 or 3", ``~a2``), ANDed with the CTRL decode, into the leg of the last NAND4 with the most slack (4.608 ns before the ECO)
     - 5 mux2, 1 nor2, 1 inverter, 1 a21oi
   * - ``ack_rdata[4]`` read-back
     - the INFO decode into the leg of the last NAND4 with the most slack (4.822 ns before the ECO)
     - 1 inverter, 1 nor2
   * - clocks
     - each new flop on a free-running clk leaf whose sinks are all flops (the synchronizers' leaves, at the registers' insertion delay), through one spare buf_8 per leaf placed nearest the leaf's buffer
     - 3 buf_8
   * - scan
     - each new flop ahead of the nearest flop of its own clk chain, one on each of chains 0 to 6, its link in passing a buffer and an inverter pair for shift hold
     - 7 buffers, 14 inverters

The spares used are counted by group and kind in the next table.

.. table::

   ======== ==== ==== ===== ==== ==== ===== ===== === ===== =====
   group    flop mux2 nand2 nor2 inv  aoi21 oai21 buf buf_8 total
   ======== ==== ==== ===== ==== ==== ===== ===== === ===== =====
   lane0c   1    1    0     0    2    0     0     1   1     6
   lane1b   0    1    0     0    0    0     0     0   0     1
   lane1c   1    1    1     2    2    1     1     1   1     11
   lane2b   0    1    0     0    0    0     0     0   0     1
   lane2c   0    1    0     0    2    0     0     0   0     3
   lane3a   0    1    0     0    0    0     0     0   0     1
   lane4a   1    1    2     0    2    1     0     1   1     9
   lane4b   0    1    0     0    1    0     0     0   0     2
   south3   1    1    0     0    2    0     0     1   1     6
   south4   1    1    2     0    2    1     0     1   0     8
   south5   1    1    2     0    2    1     0     1   0     8
   south6   1    1    1     1    2    0     0     1   0     7
   south7   0    0    0     0    2    0     0     1   0     3
   all      7    12   8     3    19   4     1     8   4     66
   ======== ==== ==== ===== ==== ==== ===== ===== === ===== =====

Of the 325 spares, 66 are used and 259 stay tied, with 18 spare flops
left. ``make check-layout`` on the ECO's DEF (``--eco``) finds the unused
spares still tied with open outputs and every group but the seven that
gave their flop complete.

3. Trials
=========

The script reached its form in seven trials, each a route of the whole
change and an extraction of the result. The figures are the flow's worst
slacks by group (``reports/final.rpt``) and, where sign-off's quick run
was made, its failing items. They are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - trial
     - change and finding
     - bridge setup (ns)
     - clk setup (ns)
     - hold, slow / fast (ns)
     - spares
   * - 1
     - the line index taken from the address flops' own nets, the grant terms in the flops' groups. ``u_ring_node.frame[1][0]``'s net grew to fanout 8 and 0.197 pF with a 1.24 ns slew, and a cap64 gate enable drove 0.068 pF to a group 500 um away. A new flop on lane 4's SRAM leaf delayed that SRAM's clock, and its BIST pins kept 0.007 ns of hold
     - -0.589
     - +0.155
     - 0.037 / 0.007
     - 39
   * - 2
     - the line index from quieter copies and decodes (``~a0`` behind an inverter pair keeps 37.7 ns), the grant terms at the cap64 gates, and flop-only leaves. A scan link into a new flop kept 0.045 ns of hold
     - +0.490
     - +0.366
     - 0.129 / 0.045
     - 39
   * - 3
     - a buffer on each scan link in. The scan shift check then found chains 0 and 4 on two clocks, because the leaf query matched ``clknet_leaf_*_clk``, which ring_clk's leaves also match
     - +0.490
     - +0.366
     - 0.171 / 0.082
     - 47
   * - 4
     - leaves traced through buffers to the clk port. Sign-off found 26 nets with partial parasitics, all at the renamed flops, whose names were written without the escapes of the database's other names, fanout 13 and 12 on a reset net and a write data net, and a clock slew of 162.5 ps (limit 150 ps) at a flop 430 um from its leaf
     - +0.490
     - +0.366
     - 0.162 / 0.080
     - 47
   * - 5
     - escaped names, copies chosen within fanout 8, a buf_8 before each far flop and an inverter pair on its scan link. Parasitics passed. The reset net still had fanout 13, and the leaves' own buf_2 drove the long wires, so seven clock pins reached 183 ps
     - +0.490
     - +0.366
     - 0.145 / 0.066
     - 56
   * - 6
     - one buf_8 per leaf next to the leaf's buffer, reset and scan enable from their nearest copies within fanout 8, an inverter pair on every scan link in. Sign-off's parasitics, electrical, clocks, slack and frozen checks passed
     - +0.477
     - +0.366
     - 0.280 / 0.091
     - 64
   * - 7
     - with the fill extracted (``make fill-timing``), trial 6 missed by 0.104 ns at the pass register: line 5's term, a nand2_1 in group lane4a, drove 0.096 pF to its pair in south7, 570 um away, in 1.17 ns, and the tree went back and forth between south6 and south7. Each pair of terms is now joined in its terms' group and driven by a spare buffer when over 250 um from the pass register, and the granted gate sits beside the pass register
     - +0.477
     - +0.366
     - 0.280 / 0.091
     - 66

Trial 7 is the release. Its slacks by group equal release 1.1.1's but for
the bridge paths (+0.477 against +0.444 ns, whose worst path no longer
shares its address net with a detour) and the asynchronous group
(+1.685 against +1.788 ns, the reset tree's new loads). With the fill
extracted, no path misses, and the pass register's path is no longer among
the 20 worst.

4. Equivalence
==============

4.1 Reference netlist
---------------------

The reference netlist is the synthesis of the patched RTL
(``build/kadina_cap_eco/synth.v``). Synthesis builds it like release
1.1.1's run, from the record of how that run built each operator
(``tools/README.rst``, section 4): 66 of the 71 operators are built as
release 1.1.1's were, and the other five, whose surroundings the change
touches or whose records no longer fit, are built anew. Without that
record, sign-off's equivalence check left 59 registers of the lanes'
filter products undecided.

4.2 The gate on lane 3's update product
---------------------------------------

Lane 3's update product ``s2_error * operand(s2_entry, s2_form)``
(``rtl/cap_lane.sv``, the 14 x 14 product into ``s3_product``) is built
behind a gate in the reference: each bit of ``s2_error`` is ANDed with a
test that the other operand is non-zero. The same product equals the
plain one for every input, but the undecided registers of section 4.3 are
exactly its 21 stored bits. Synthesis's own records of both builds, whose
lines ``tools/README.rst`` section 7 quotes, locate the gate as follows.

* The design as read holds lane 3's product in both builds as the same
  plain word product of the same registers.
* The gate first appears in 1.2's build in the inner stage where operand
  forms are chosen, after the word-level clean-up and before the sums are
  planned. No other product of either build has it.
* The operator estimate then lists lane 3's product built for speed, with
  its inputs at 1.797 ns, where 1.1.1's build lists all five update
  products built small, with inputs at 0.815 to 0.837 ns.
* The record of operator choices changes in the same line, so the product
  is one of the five operators that the record of release 1.1.1's run
  could not shape (66 of 71 built as recorded).
* The register record and the removed-register list differ only in the
  seven new registers (six ``ctrl_bits[3]`` and ``pass_echo_freeze``),
  with the same fates, polarities and clock gates for all others, so no
  register's fate brings the gate.
* The log of 1.2's build has one warning that 1.1.1's has not: in runs
  from power-up the cells give x at ``dec_valid`` and 55 more outputs
  where the text has a value, with the x coming from
  ``g_lane[4].u_lane.s0_section`` and 13 more. Neither log shows a
  rebuild under the rule on unknown values.

Scratch builds with the release's synthesis script, each changing one
thing, separate the causes. They are listed in the next table, with the
gate, the power-up warning and the operators built as recorded; their
settings by name are in ``tools/README.rst`` section 7.

.. list-table::
   :header-rows: 1
   :widths: 58 10 12 20

   * - source and setting
     - gate
     - power-up warning
     - operators as recorded
   * - 1.1.1's RTL with its own record (netlist equal to 1.1.1's byte for byte)
     - no
     - no
     - 71 of 71
   * - 1.1.1's RTL, INFO read written as ``{8'h00, 4'(0), 4'(LANES)}``, or an unused parameter added (both netlists equal to 1.1.1's)
     - no
     - no
     - 71 of 71
   * - 1.1.1's RTL with the metal revision in INFO alone
     - no
     - no
     - 71 of 71
   * - 1.1.1's RTL with the six ``ctrl_bits[3]`` registers and their read-back alone (no sequencer change)
     - yes
     - yes
     - 66 of 71
   * - 1.1.1's RTL with the sequencer's change alone
     - yes
     - yes
     - 67 of 71
   * - patched RTL without the record
     - yes
     - yes
     - none given
   * - patched RTL with ``pass_echo_freeze`` given a reset
     - yes
     - no
     - 66 of 71
   * - patched RTL, seeds 1 to 4, both other ways of keeping unknown values, derates 1.05 and 1.15
     - yes
     - yes or no
     - 63 to 66 of 71
   * - patched RTL, unknown values not kept (rebuilt with them kept, because the text holds out values of another clock)
     - yes
     - no
     - 66 of 71
   * - patched RTL, the rewrites that are hardest to prove left out
     - no
     - yes
     - 66 of 71, product rebuilt with 1,086 gates
   * - patched RTL, configuration and sequencer kept apart (rebuilt with unknown values kept)
     - on another lane
     - no
     - 62 of 71

The candidate cause, the proof of unknown values failing on the new
``pass_echo_freeze`` register, which has no reset, is ruled out: with a
reset on that register the power-up warning goes, and the gate stays, and
neither build rebuilds under the rule on unknown values. The gate comes
with new registers of the patch, from either half alone, and with no
setting tried but the one that leaves out the rewrites hardest to prove
without hints, which puts the gate among those rewrites. Edits of the
text that add no register leave the products as in 1.1.1. The records
name no more than the stage: which rewrite adds the gate, and why on lane
3, is not in the tool's logs, records or manual.

So the cause is no setting of the reference build and no form that the
patch could drop: the patch stays as reviewed, and the only setting that
removes the gate rebuilds the product without 1.1.1's record, against
which sign-off's check left the same 21 registers undecided (trial of
release 1.2). The reference stays as built for release 1.2.

4.3 Sign-off's check
--------------------

Sign-off's equivalence check (whole run of section 5) proves every output,
clock, reset and macro input of the ECO's routed netlist equal to the
reference, and the next state of 5,397 of the 5,418 registers. The 21
``g_lane[3].u_lane.s3_product`` registers stay undecided: their solver
stops at its conflict limit, and the same solver steps on the miter of
an earlier build of the same logic, run for 28 minutes without a time
limit, left them undecided too. Two 14 x 14 multiplier structures meet
in the miter, release 1.1.1's plain product and the reference's gated one.
The item stands pending in ``signoff/pending`` as a tool row, whose
reason names this cause, with the own proofs of section 4.4 in its place
and ``make eco-points`` (section 10.2) holding every other point.

4.4 Own proofs
--------------

``make eco-cone`` (``eco/cone_check.py``) compares the 21 next states of
the reference and of the routed netlist for every value of their cone's
inputs. Both cones end at the same 31 register outputs (``s2_error``,
``s2_entry`` and ``s2_form`` of lane 3), and all 2^31 input values give
equal next states (130 s on eight processes). ``make eco-cone-fault``
swaps the outputs of ``s2_error[0]`` and ``s2_error[1]`` in a copy of the
routed netlist, and the check fails on 19 of the 21 registers.

``make eco-equiv`` proves the routed netlist against the patched RTL
itself. Synthesis writes the design as read in word-level cells beside the
reference netlist (``synth/words.v``), and the equivalence tool reads it
as the reference, with scan held off as in ``make equiv``, both releases'
synthesis stages as hints and a budget of 1,800 s at eight threads
(``tools/README.rst`` sections 5 and 7). It does not prove. The run on
this record's layout ended without an answer after 1,796 s (8.5 GB):
194 compare points stay undecided, and 14 points differ in the checker's
pairing of registers.

The 14 points are the clocks and data of the six new ``ctrl_bits[3]``
flops and the pass register. The word-level design clocks them behind the
configuration's and sequencer's clock gates, as the RTL does, and the ECO
puts them on free-running leaves with a spare ``mux2`` that holds their
value on the same enable (review row R18). The checker pairs registers by
clock as well as data, so these stand as differences, also when clock
gates may stand for enables. The same registers are proved by sign-off's
equivalence check against the reference netlist, whose clock gates are
cells as well, and the patched bench passes on the routed netlist there
(gatesim). The 194 undecided points are the update products'
``s3_product`` bits of every lane and the logic behind them, where the
checker's own build of the word product meets the netlist's radix-4
products. The checker followed the ECO's stages and refused the second
folder, and along those stages too it stopped at the products. Scratch
runs ended the same way, with 193 to 235 points open and the same 14
differing: 1,200 s with both folders, and 1,800 s with clock gates as
enables and the ECO's stages alone or release 1.1.1's alone. A scratch
run without hints was stopped early and decided nothing. ``make eco-equiv``
therefore stays a listed miss, and ``make eco-cone`` is the own proof
that stands in the pending row. Sign-off's rtl check compares the routed
netlist with the patched RTL register by register and settles what it
cannot prove on random runs, and its gatesim check runs the patched bench
on the routed netlist; both pass (section 5).

5. Sign-off
===========

The whole run of the ECO's configuration at release 1.2.1 (``signoff run
signoff/kadina_cap_eco.toml -j 4 --record``) took 68 minutes beside release
1.1.1's whole run and a clean clone's ``make signoff``, and ended on the
verdict below. It wrote the same 25 figures into ``runs/signoff.csv`` as
release 1.2's run, value for value, so the file is unchanged. Its summary
lines are given in the next excerpt (lines longer than 100 characters
cut).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 7 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  placement    3 of 3 items passed, 184 s
   PASS  antenna      1 of 1 items passed, 260 s
   PASS  frozen       7 of 7 items passed, 385 s
   PASS  grid         7 of 7 items passed, 417 s
   PASS  crossings    7 of 7 items passed, 525 s
   PASS  bench        16 of 16 items passed, 659 s
   PASS  macros       7 of 7 items passed, 673 s
   PASS  electrical   19 of 19 items passed, 813 s
   PASS  parasitics   3 of 3 items passed, 815 s
   PASS  slack        39 of 39 items passed, 816 s
   PASS  corners      12 of 12 items passed, 816 s
   PASS  exceptions   3 of 3 items passed, 1116 s
   PASS  constrained  19 of 19 items passed, 1117 s
   PASS  clocks       16 of 16 items passed, 1117 s
   PASS  sdc          21 of 21 items passed, 1118 s
   OPEN  equiv        5 of 6 items passed, 1273 s
   PASS  routing      6 of 6 items passed, 1312 s
   PASS  coverage     3 of 3 items passed, 1326 s
   PASS  power        4 of 4 items passed, 1380 s
   PASS  rtl          7 of 7 items passed, 1711 s
   PASS  lvs          10 of 10 items passed, 1987 s
   PASS  ir           2 of 2 items passed, 2768 s
   PASS  gatesim      24 of 24 items passed, 3596 s
   PASS  drc          3 of 3 items passed, 3884 s
   PASS  mutants      2 of 2 items passed, 4094 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kadina_cap_eco (not signed off): 30 passed; open: equiv; not applicable: levels, fau...

Every check passed but equiv, which stands open on its pending tool row
with the same 21 registers undecided as at release 1.2 (section 4). The
patched bench passed on the RTL (bench, 16 items, 32 cycles a line
symbol, every transmit sample judged on time) and on the routed netlist
from four start states each (gatesim, 24 items). Coverage is 99.6% of
lines (1,019 of 1,023) and 99.2% of branches (364 of 367) on the patched
RTL, and the mutants check caught 28 of 30 and 20 of 20 control mutants,
with mutants 8 and 12 surviving as in release 1.1.1. Setup keeps +0.402 ns
in func and +0.462 ns in shift at the slow corner, hold +0.085 ns at the
fast corner, and the IR drop is 0.117% on VDD and 0.101% on VSS. Port
registers lie within 0.140 ns of their mean arrival.

The release run on the same layout (``signoff run
signoff/kadina_cap_eco.toml -j 6 --release``) took 31 minutes beside the
other runs and ended on the line below. Its record check found all 27
figures within their tolerance and its rebuilt check the six committed
views equal to the built ones; equiv fails there, because a release run
allows no pending item.

.. code-block:: text

   SIGNOFF FAIL kadina_cap_eco (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

6. Frozen layout
================

The frozen check compares the ECO's final DEF with release 1.1.1's
(``build/kadina_cap/final.def``). Ports, pins, their order, the outline,
every placement and the base layers show no change, and the seven renamed
spare flops are the only cells that count as removed and added. The goals
hold these figures, as given in the next table.

.. table::

   ================ ====== ======
   figure           value  bound
   ================ ====== ======
   cells_added      7      7
   cells_removed    7      7
   cells_moved      0      0
   cells_resized    0      0
   nets_rerouted    167
   ================ ====== ======

The ECO script's report counts 150 nets routed again or new, where the
frozen check counts 167 rerouted nets; the two counts were not traced to
each other net by net.

The density deck on the ECO's filled GDS
(``signoff/kadina_cap_eco_density.toml``, 39 minutes 50 seconds at four
threads) passed every rule but TM2.c, which stands pending as for release
1.1.1.

The layers of the ECO's filled GDS were compared with release 1.1.1's by
``make eco-layers`` (``eco/layer_changes.py``, 10.6 minutes), and only
Metal1 to Metal5, their vias and their fill changed, as the next excerpt
shows (changed area in um2, and the box around the changes in um;
datatype 22 is fill). ``make
eco-layers-fault`` holds the ECO's GDS against release 1.1.1's GDS before
its fill, and the check fails on the fill of Activ and TopMetal1.

.. code-block:: text

   layer        type  changed um2                    extent of the change (um)
   Activ           0         0.00                                             
   Activ          22         0.00                                             
   GatPoly         0         0.00                                             
   Cont            0         0.00                                             
   Metal1          0       421.44                   418.7 20.9 to 1552.7 894.7
   Metal1          2         0.00                                             
   Metal1         22      2738.76                   468.0 19.5 to 1525.0 895.2
   Metal1         25         0.00                                             
   Metal1         29         0.00                                             
   Metal2          0       718.68                   417.5 13.3 to 1548.6 897.7
   Metal2          2         0.00                                             
   Metal2         22      2615.93                   416.2 12.9 to 1549.4 898.1
   Metal2         25         0.00                                             
   Metal2         29         0.00                                             
   pSD             0         0.00                                             
   Via1            0        11.80                   470.8 20.9 to 1547.1 894.7
   Via2            0        28.37                   418.0 15.9 to 1548.6 897.6
   Metal3          0      1418.33                   417.9 15.9 to 1548.6 897.6
   Metal3          2         0.00                                             
   Metal3         22      3236.76                   417.5 15.6 to 1552.2 897.4
   Metal3         25         0.00                                             
   Metal3         29         0.00                                             
   NWell           0         0.00                                             
   Via3            0        11.44                   418.5 24.3 to 1547.6 892.2
   Metal4          0      2343.20                   418.5 24.2 to 1547.6 892.2
   Metal4          2         0.00                                             
   Metal4         22     10472.69                   417.2 27.0 to 1546.5 895.0
   Metal4         25         0.00                                             
   Via4            0        11.80                   418.5 29.7 to 1546.7 889.2
   Metal5          0      2967.11                   418.4 29.7 to 1546.7 889.2
   Metal5         22     10542.02                   418.5 29.9 to 1547.1 890.1
   TopVia1         0         0.00                                             
   TopMetal1       0         0.00                                             
   TopMetal1       2         0.00                                             
   TopMetal1      22         0.00                                             
   TopMetal1      25         0.00                                             
   LAYER CHANGES: only Metal1 to Metal5 changed


7. Scan links
=============

``make eco-links`` (``eco/scan_links.tcl``) times the shift hold and
setup of every rewired scan link on the ECO's extraction in the shift
mode, and fails unless there are exactly 14 such links, each meeting hold.
Its report is given in the next excerpt. ``make eco-links-fault`` runs it
on release 1.1.1's layout, which has no such links, and it fails with
``Error: 0 links, not 14``.

.. code-block:: text

   from                                           to                                               hold ns  setup ns
   u_sequencer.address\[0\]$_DFFE_PN0P_/CLK       u_config.g_line\[2\].ctrl_bits\[3\]$_DFF_PN0_/SCD     0.185    38.721
   u_config.g_line\[2\].ctrl_bits\[3\]$_DFF_PN0_/CLK g_lane\[0\].u_lane.s3_product\[16\]$_DFF_P_/SCD     0.322    37.997
   g_lane\[1\].u_lane.received_entry0\[11\]$_DFF_P_/CLK u_config.g_line\[3\].ctrl_bits\[3\]$_DFF_PN0_/SCD     0.309    38.045
   u_config.g_line\[3\].ctrl_bits\[3\]$_DFF_PN0_/CLK g_lane\[1\].u_lane.received_entry0\[12\]$_DFF_P_/SCD     0.408    37.658
   g_lane\[4\].u_lane.chain_out\[5\]$_DFF_P_/CLK  u_config.g_line\[4\].ctrl_bits\[3\]$_DFF_PN0_/SCD     0.306    38.134
   u_config.g_line\[4\].ctrl_bits\[3\]$_DFF_PN0_/CLK g_lane\[4\].u_lane.chain_out\[10\]$_DFF_P_/SCD     0.307    37.933
   u_tx_shaper.g_line\[4\].stage_bits\[6\]$_DFF_P_/CLK u_config.g_line\[5\].ctrl_bits\[3\]$_DFF_PN0_/SCD     0.347    37.903
   u_config.g_line\[5\].ctrl_bits\[3\]$_DFF_PN0_/CLK u_tx_shaper.g_next\[3\].next_bits\[1\]$_DFF_P_/SCD     0.495    37.370
   u_combiner.g_line\[5\].held_decision\[7\]$_DFF_P_/CLK u_config.g_line\[0\].ctrl_bits\[3\]$_DFF_PN0_/SCD     0.251    38.451
   u_config.g_line\[0\].ctrl_bits\[3\]$_DFF_PN0_/CLK u_sequencer.g_buffer\[5\].g_entry\[1\].value\[3\]$_DFF_P_/SCD     0.335    37.944
   u_tx_shaper.g_line\[1\].stage_bits\[13\]$_DFF_P_/CLK u_config.g_line\[1\].ctrl_bits\[3\]$_DFF_PN0_/SCD     0.231    38.359
   u_config.g_line\[1\].ctrl_bits\[3\]$_DFF_PN0_/CLK u_tx_shaper.g_line\[0\].stage_bits\[7\]$_DFF_P_/SCD     0.304    38.092
   u_tx_shaper.g_line\[5\].countdown_bits\[2\]$_DFF_PN0_/CLK u_sequencer.pass_echo_freeze$_DFF_P_/SCD           0.202    38.465
   u_sequencer.pass_echo_freeze$_DFF_P_/CLK       u_tx_shaper.g_line\[5\].countdown_bits\[3\]$_DFF_PN0_/SCD     0.394    37.781
   14 links, worst shift hold 0.185 ns at the fast corner

The scan shift simulation of the routed netlist (``make scan-shift``)
shifts through all eight chains (764 flops on six clk chains, 765 on one
and 69 on the ring_clk chain), and the layout check finds the chains'
lengths within the plan's balance.

8. Timing and fill
==================

The flow's timing of the ECO's layout (``reports/final.rpt``) gives the
slacks of the next table by group. With the fill extracted as grounded
shapes (``make fill-timing``) the worst setup path keeps +0.204 ns, on the
ring-to-core bridge of release 1.1.1 (``u_config.ack_rdata[7]``), and the
worst hold +0.083 ns; no path misses in either mode. Release 1.1.1 kept
+0.146 and +0.082 ns there (``runs/fill.rst``, section 6.7); its worst
path with the fill was not compared path by path with the ECO's. The read-back of
``ack_rdata[4]`` keeps +0.417 ns with the fill, and that of
``ack_rdata[3]`` and the pass register are not among the 20 worst paths.
In sign-off's view (sign-off's own extraction with the fill added, on the
kit's current Liberty, ``make fill-timing-signoff``) the worst setup path,
the same bridge path, keeps +0.254 ns and the worst hold +0.088 ns, in
func and shift alike.

.. table::

   ============ ============ ============ ============ ============
   group        slow setup   slow hold    fast setup   fast hold
   ============ ============ ============ ============ ============
   asynchronous +1.685       +1.673       +5.146       +0.559
   path delay   +0.477                    +4.884
   clk          +0.366       +0.280       +2.449       +0.091
   ring_clk     +16.474      +0.456       +19.233      +0.152
   ============ ============ ============ ============ ============

9. Other own checks
===================

The own checks of the routed block ran on the ECO's layout with the ECO's
variables and passed: the layout check (``--eco``: 10 checks, the spare
groups with the used spares and renamed flops allowed), scan shift, the
four-state reset bench and the latency, isolation and power checks on the
patched sources, gating share, clock tree, worst paths, feed points, LEF
check and read-back of the Liberty views (72 figures), the SRAM BIST pins
(213 buffers on the live pins, 149 of them hold cells), the LEF's pins
against release 1.1.1's (4686f6a, 244 pins equal) and the memory test's
power and IR drop. Their figures are given in the next table.

.. table::

   ===================== =====================================================
   check                 figure
   ===================== =====================================================
   gating share          99.4% (5,388 of 5,418 flops; the seven new flops
                         and their leaves are outside the coarse gates)
   power, typical        full 20.88 mW, two lines 9.18 mW (44.0%), idle
                         1.09 mW (5.2%)
   clock tree, slow      clk 1.886 to 2.242 ns, skew 0.356 ns, against 1.884
                         to 2.105 ns and 0.222 ns on release 1.1.1's layout
                         in the same build; the only changes to the tree
                         are the seven new sinks, the three spare repeaters
                         and their load on three leaves
   memory test window    26.3 mW counted, IR drop 0.071% on VDD, 0.070% on VSS
   decision latency      4 cycles over 194 and 306 measured passes
   antenna decks         0 markers from the kit's deck and from its stricter
                         copy on the ECO's filled GDS (``make antenna-decks``,
                         18 min 52 s beside other runs)
   ===================== =====================================================

10. Release 1.2.2
=================

10.1 Decision-latency assertion
-------------------------------

The RTL's ``decision_latency`` assertion requires ``pass_done`` within
four edges of a pass's last accumulate and had no reset term. A legal
core reset that falls in that window clears the chain and the combiner
before ``pass_done``, so the assertion failed although the reset only
discards the pass. Release 1.2.1's bench hid it by switching the design's
assertions off around its one reset case, and under Verilator that
switched off every assertion of the design. Release 1.2.2's
``eco/rtl.patch`` disables the assertion while ``core_rst_n`` is not high.
Synthesis of the patched RTL gives the same reference netlist with and
without the term, byte for byte, so the layout stands.

The patched bench's ``core_reset`` run now sweeps the reset across a lone
line's pass, with every assertion of the design on: line 2 (CTRL 0x0003,
EXP 0x2468) takes sample 2n at edge r - 19 and 2n+1 at r, is granted at
G = r + 2, and rst_n falls midway after each edge from G to G + 51 and
stays low for 100 ns. An uncut pass first shows its decision at G + 48,
the edge at which it leaves the port. ``make eco-latency-unmended`` runs
the same bench on the RTL patch of 34ffe0d. The results are given in the
next table.

.. table::

   ================= ==========================================================
   RTL patch         result of ``core_reset``
   ================= ==========================================================
   34ffe0d (before)  ``decision_latency`` fails 4 times, for resets after G + 43
                     to G + 46, each reported at edge G + 47; the run fails
   1.2.2             BENCH PASS: 52 resets, 4 decisions kept (G + 48 to
                     G + 51), 4 passes cut between last accumulate and
                     ``pass_done``, 704 ring frames checked
   ================= ==========================================================

The log lines of the mended run (``make eco-sim``) and of the unmended one
follow.

.. code-block:: text

   reset sweep: line 2 granted at edge 56090 (G), decision at G + 48
   reset sweep: 52 core resets after edges G + 0 to G + 51, 4 decisions kept (from G + 48)
   decision latency: 4 passes cut by resets after edges G + 43 to G + 46
   decision latency: 165 passes within 4 edges of their last accumulate, 4 cut by a core reset
   eco-latency-unmended: the RTL of 34ffe0d fails decision_latency first, 4 times, as it must

A reset after G + 47 comes when ``pass_done`` has already been sampled,
so the unmended assertion holds there. The sweep ran at five lanes, not at
eight. The other assertions of the RTL were read for the same fault: the
SRAM port-collision assertion compares one cycle's enables, which the
core reset clears with every stage's active bit, and the BIST, stop and
shaper assertions already carry the term. ``core_reset`` simulates
728,693 ns against 423,696 ns before.

10.2 Unproved points
--------------------

Sign-off's equivalence check lists every point it did not prove in
``points.txt`` of its folder. ``make eco-points`` (``eco/equiv_points.py``)
reads that file of the ECO's sign-off run and fails unless it names
exactly the 21 bits of ``g_lane[3].u_lane.s3_product`` as undecided
registers and nothing else. ``make eco-signoff`` runs it after the ECO's
whole run, and ``make eco-points-fault`` runs it on three damaged copies
(another lane's bit, a bit left out, a register that differs), each of
which fails. On the whole run of section 10.3 it printed these lines.

.. code-block:: text

   equiv_points: 21 of 21 bits of g_lane[3].u_lane.s3_product undecided, 0 other unproved points
   equiv_points: PASS, every other point of the check is proved

10.3 Sign-off
-------------

The whole run of the ECO's configuration (``signoff run
signoff/kadina_cap_eco.toml -j 6 --record``) took 39 minutes and ended in
``SIGNOFF OPEN kadina_cap_eco (not signed off): 30 passed; open: equiv;
not applicable: levels, faults, record``. Every figure it wrote equals
release 1.2.1's, so ``runs/signoff.csv`` is unchanged. The size check
reads ``27773 cells (at most 46500), buffers and ties aside; 31000
planned`` with the corrected lock. The equiv item lists the same 21
registers as before: ``21 of 5418 registers' next states are undecided``,
with every output, clock, reset and macro input proved. The patched bench
passed on the RTL and on both netlists from four start states each
(bench, gatesim), coverage is 99.6% of lines and 99.2% of branches, and
the mutants check caught 28 of 30 and 20 of 20. The release run (``-j 6
--release``, 22 minutes) ended in ``SIGNOFF FAIL kadina_cap_eco (not
signed off): 31 passed; failed: equiv; not applicable: levels, faults``,
with the record check finding all 27 figures within their tolerance and
the rebuilt check the six views equal. ``make eco-points`` passed on the
points of both runs.

10.4 Equivalence row tried again
--------------------------------

The pending tool row was tried again on a build from an empty build
folder (``make THREADS=8 eco``, 8 min 11 s) at 3ed832b, whose code is
8bd911d's. ``signoff run signoff/kadina_cap_eco.toml -j 8 --only equiv``
took 653 s for the check and ended as before:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 653 s
           error registers: 21 of 5418 registers' next states are undecided: g_lane[3].u_lane.s3_product[0], ...
   equiv_points: 21 of 21 bits of g_lane[3].u_lane.s3_product undecided, 0 other unproved points
   equiv_points: PASS, every other point of the check is proved

The check's solver runs with a fixed conflict limit of 50,000 (its command
line in the check's folder). A scratch copy of the configuration with
``patience = 4`` gave the same command line, so patience, which scales
time-outs, does not reach that limit, and that run was stopped. The row
stays.
