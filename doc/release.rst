========================
kadina_cap release notes
========================

.. contents::
   :local:
   :depth: 1

1. Release 1.2.2
================

1.1 Release
-----------

Release 1.2.2 of kadina_cap is release 1.2.1's layout with a reset term in
the decision-latency assertion of the patched RTL, an own check that holds
the ECO's open equivalence item to its 21 registers, and the planned size
of the locked limits corrected to 31,000 cells. The assertion reaches no
netlist: synthesis of the patched RTL gives the same reference netlist
with and without it, byte for byte. The RTL is not among the ECO
database's inputs, which are those of release 1.2.1, and the six views
built here equal the committed ones, so the views of section 3.3 stand
and the density runs were not repeated. It is handed to chip integration
with those views and the notes of ``doc/integration.rst``, section 10.

The whole run of the ECO's configuration (``signoff run
signoff/kadina_cap_eco.toml -j 6 --record``, 39 minutes beside release
1.1.1's release run) ended on the first line below, with equiv open on its
pending tool row. ``make eco-points`` read the run's unproved points and
passed: the check leaves exactly the 21 ``g_lane[3].u_lane.s3_product``
bits undecided, and no point differs. The run wrote the same 25 figures as
release 1.2.1's, value for value. The release run (``-j 6 --release``,
22 minutes) ended on the second line. Its record check found all 27
figures within their tolerance and its rebuilt check the six committed
views equal to the built ones, and it failed on equiv alone, because a
release run allows no pending item. ``make eco-points`` passed on its
points as well.

.. code-block:: text

   SIGNOFF OPEN kadina_cap_eco (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record
   SIGNOFF FAIL kadina_cap_eco (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

Release 1.1.1's configuration was run again with the corrected lock. Its
whole run (``-j 6 --record``, 40 minutes) ended in ``SIGNOFF PASS
kadina_cap: 30 passed; not applicable: frozen, levels, faults, record``
and wrote its 25 figures unchanged, and its release run (``-j 4
--release``, 29 minutes) ended in ``SIGNOFF PASS kadina_cap: 31 passed;
not applicable: frozen, levels, faults``, with the record check finding
all 27 figures within their tolerance. Release 1.1.1 stays signed off.

Release 1.2.2 is not signed off: the ECO's sign-off stays open on its
pending tool row (section 1.5).

1.2 Changes since 1.2.1
-----------------------

The changes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - decision-latency assertion
     - the patched RTL (``eco/rtl.patch``) disables ``decision_latency`` while the core reset is asserted, because a core reset between a pass's last accumulate and its ``pass_done`` drops the pass. Of the other assertions, the SRAM port-collision check compares one cycle's enables, which the core reset clears with every stage's active bit, and the BIST, stop and shaper checks already have the term. Release 1.1.1's RTL keeps the assertion without it (section 4.5)
   * - reset sweep
     - release 1.2.2's ``core_reset`` cuts a lone line's pass (CTRL 0x0003) by a core reset midway after each edge from its grant G to G + 51, with every assertion of the design on, once an uncut pass has shown its decision at G + 48. After each reset it checks the decision (none before G + 48, one at G + 48 after), the line's registers and, in four states, the bound checker's count of cut passes. The bench and the bound checker no longer switch assertions off. ``make eco-latency-unmended`` runs it on the RTL patch of 34ffe0d, which fails ``decision_latency``, and CI runs that target
   * - unproved points
     - ``make eco-points`` reads ``points.txt`` of the ECO's sign-off run and fails unless the equivalence check leaves exactly the 21 bits of lane 3's ``s3_product`` undecided and no point differs. ``make eco-points-fault`` runs it on three damaged copies. ``make eco-signoff`` runs both after the ECO's whole run, and the pending row names the check
   * - planned size
     - the locked limits plan 31,000 cells (62,000 before), so the size check's bound is 46,500 cells. Release 1.1.1's synthesis holds 27,754 logic cells and release 1.2.2's 27,773
   * - port description
     - when a write's refusal is decided (a memory test start or enable refused up to S + 5,125), the rise of sym_ready after a core reset, the samples that decide the rated load, a stop performed at a grant edge, frames with operation 00 or 11, the decision FIFO's depth, the end of a pass and of service, the edges at the sample, symbol and decision ports, the answer time on the ring and the edge at which each sticky flag is set

1.3 Views
---------

The views are release 1.2's (section 3.3). Every hand-off view built here,
the routed netlist, SPEF and activity files included, has the hash listed
there, but the GDS, whose differing records are the dates of the library
and its structures, and the manifest that lists the GDS's hash.

1.4 Figures
-----------

Release 1.2.2's layout is release 1.2's, so its figures of layout, timing,
power and views are those of section 3.4 and the README's table. The whole
run of section 1.1 measured them again: its 25 recorded figures equal
release 1.2.1's, coverage is 99.6% of lines and 99.2% of branches, and the
mutants check caught 28 of 30 and 20 of 20. The counts of release 1.2.2's
``core_reset`` run that the sweep moves are given in the next table; every
other run is unchanged.

.. table::

   ============================================== ============ ============
   count of ``core_reset``                        1.2.1        1.2.2
   ============================================== ============ ============
   core resets across a lone line's pass          1            52
   passes cut by a core reset (bound checker)     1            4
   ring frames checked                            384          704
   simulated time                                 423,696 ns   728,693 ns
   ============================================== ============ ============

1.5 Open items
--------------

The items below are open at release 1.2.2, each with its reason. The
other items of release 1.2.1 (section 2.5), release 1.2 (section 3.5) and
release 1.1.1 (section 4.5) stand as given there, but for the planned size
of the lock, now corrected, and the decision-latency case in Verilator,
which no longer switches assertions off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - equivalence of lane 3's update products
     - sign-off's equivalence check leaves the 21 ``g_lane[3].u_lane.s3_product`` registers undecided at its conflict limit, behind a gate that the reference synthesis adds (``runs/eco.rst``, section 4.2). The item stands pending as a tool row, ``make eco-cone`` proves the 21 next states equal over all 2^31 input values, and ``make eco-points`` proves that no other point is left open. The ECO's sign-off ends SIGNOFF OPEN, not PASS
   * - proof against the patched RTL
     - ``make eco-equiv`` in word-level cells again ended without an answer at its budget of 1,800 s (36 minutes of wall time beside a clean clone's ``make signoff``): 198 compare points stay undecided and the same 14 points of the seven new flops differ in the checker's pairing (section 2.5). It is listed as a miss and fails ``make signoff`` after every other check
   * - reset sweep at eight lanes
     - the reset sweep runs at five lanes, not at eight
   * - release 1.1.1's assertion
     - release 1.1.1's RTL and bench are frozen, so its assertion keeps no reset term (section 4.5)

1.6 Reproduction
----------------

``.ci/run`` on a clean clone of 8bd911d, whose later commits change
documents alone, with an empty HOME at eight threads beside a clean
clone's ``make signoff``, printed ``ci: 34 passed, 0 failed`` after 606 s
(``eco-bench`` 81 s, ``eco-sim`` 60 s, ``eco-latency-unmended`` 8 s).

A clean clone of 8bd911d ran ``make signoff THREADS=8`` with an empty
build folder and HOME, as one run over both releases. Its synthesized
netlists, final DEFs, routed netlists, ECO database and every hand-off
view of both releases equal this build's byte for byte, but the filled
GDS, whose differing records are the library's and structures' dates
(one BGNLIB and 246 BGNSTR records), and the manifest that lists its
hash. In the order of the target, it completed:

* release 1.1.1's whole run, ``SIGNOFF PASS kadina_cap: 30 passed; not
  applicable: lock, frozen, levels, faults`` (the clone has no lock beside
  it);
* release 1.1.1's density run, open on TM2.c alone, and every own check of
  its routed block with each fault case;
* release 1.2.2's patched sources and bench in four states, the ECO and its
  views, ``make eco-links``, ``make eco-cone``, ``make eco-layers`` and
  their fault cases.

* the ECO configuration's whole run, ``SIGNOFF OPEN kadina_cap_eco (not
  signed off): 30 passed; open: equiv; not applicable: lock, levels,
  faults``, with the same 21 registers undecided;
* the ECO's density run, open on TM2.c alone, the own checks of the ECO's
  routed block, and ``make eco-points`` with its three fault cases.

Its last step, ``make eco-equiv``, was still running when release 1.2.2
was handed over. The same target on this build's identical inputs ended
as section 1.5 gives.

2. Release 1.2.1
================

2.1 Release
-----------

Release 1.2.1 of kadina_cap is release 1.2's layout, rebuilt from a
script that takes no generated name on trust, with the cause of its open
equivalence item found and the testbench's open cases closed. It changes
no RTL, no patch of the RTL and no layer: ``make eco`` gives release 1.2's
final DEF and routed netlist byte for byte, and the filled GDS differs
only in the dates of its records, so the views of section 3.3 stand and
the density runs of release 1.2 were not repeated. It is handed to chip
integration with those views and the notes of ``doc/integration.rst``,
section 10.

The whole run of the ECO's configuration (``signoff run
signoff/kadina_cap_eco.toml -j 4 --record``, 68 minutes beside the other
runs) ended on the first line below, with equiv open on its restated
pending tool row: the same 21 update-product registers of lane 3 are
undecided, and ``make eco-cone`` proves them over every input value
(``runs/eco.rst``, sections 4 and 5). It wrote the same 25 figures as
release 1.2's run, value for value.

.. code-block:: text

   SIGNOFF OPEN kadina_cap_eco (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

The release run (``signoff run signoff/kadina_cap_eco.toml -j 6
--release``, 31 minutes) ended on the line below. Its record check found
all 27 figures within their tolerance, its rebuilt check the six
committed views equal to the built ones, and its mutants check caught 28
of 30 and 20 of 20 on the patched RTL. It fails on equiv, because a
release run allows no pending item.

.. code-block:: text

   SIGNOFF FAIL kadina_cap_eco (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

Release 1.1.1's configuration was run again on its layout, which the
bench's changes test anew. Its whole run (``signoff run
signoff/kadina_cap.toml -j 6 --record``, 59 minutes) ended in
``SIGNOFF PASS kadina_cap: 30 passed; not applicable: frozen, levels,
faults, record`` and wrote its 25 figures, value for value, as before.
Its release run (``-j 4 --release``, 41 minutes) ended in ``SIGNOFF PASS
kadina_cap: 31 passed; not applicable: frozen, levels, faults``, with the
record check finding all 27 figures within their tolerance and the
rebuilt check the six views of ``views/1.1.1/`` equal to the built ones.
A first whole run ended in SIGNOFF FAIL on rebuilt alone (29 passed),
because the build folder held no views of release 1.1.1: ``make handoff``
had not been run in it. Its views, built then, equal the committed ones
byte for byte. Release 1.1.1 stays signed off.

Release 1.2.1 is therefore not signed off: the ECO's sign-off stays open
on its pending tool row, and the proof of the routed netlist against the
patched RTL in word-level cells (``make eco-equiv``) ends without an
answer (section 2.5).

2.2 Changes since 1.2
---------------------

The changes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - address decodes of the ECO
     - ``eco/decodes.py`` finds the nets of the frozen netlist that compute ``~a0``, ``~a2``, lines 2 and 3, CTRL and INFO from the request address alone, by evaluating every register's cone for all 256 addresses and tracing each candidate's logic back to the address bits. ``eco/echo_freeze.tcl`` takes the quietest copy of each as before and names no generated net; the picks are release 1.2's (``runs/eco.rst``, section 1)
   * - cause of the gate on lane 3
     - the reference synthesis gates lane 3's update product whenever the patch's new registers are present; the unreset pass register is ruled out, and no setting but the one that leaves out the rewrites hardest to prove removes the gate (``runs/eco.rst``, section 4.2). The pending tool row names the cause
   * - word-level reference
     - synthesis also writes the design as read in word-level cells (netlists unchanged byte for byte), and ``make eco-equiv`` proves the ECO's routed netlist against it with both releases' stages as hints and an 1,800 s budget (``tools/README.rst``, section 5)
   * - decision latency
     - a check bound into the four-state runs asserts ``pass_done`` within 4 edges of the last accumulate unless a core reset falls between, and ``core_reset`` now drops the core reset one edge after a last accumulate, with the RTL's assertion off for that case (``tb/decision_latency_check.sv``). ``make decision-latency-fault`` holds ``pass_done`` one cycle late, and the check fails first. Sign-off's bench, which may not reach inside the design, prints that the latency is not checked there
   * - grant edge
     - the grant-edge sessions also write CTRL bit 1 at G-1, G and G+1, bit-exact to the model, in both releases; ``one_line`` places 18 writes (12 before) in release 1.1.1's bench and 24 (18) in release 1.2's, whose sessions grow from 36 to 40 passes
   * - echo freeze clears
     - every clear of CTRL bit 3 in release 1.2's vectors is followed by at least eight checked passes of adaptation, and the patched generator stops below eight (``adapt``'s line 2 clears at pass 28, 30 before)
   * - perform edges
     - ``perform_edge`` and ``ring_timed`` count the clk edges as the bench numbers its samples, and the correction ``PERFORM_SKEW`` is gone; every log of both benches in four states is unchanged byte for byte
   * - SRAM model branch
     - the scan-shift and coarse-gates lockstep runs read the kit's SRAM model in its functional branch, the one the SRAM model check compares with; their results are unchanged
   * - specification
     - section 2.3 and the register description say that freeze holds every filter whatever echo freeze holds

CI runs the new ``decision-latency-fault`` beside the other fault cases.
``.ci/run`` on a clean clone of bd42604 with an empty HOME, at eight
threads beside a clean clone's ``make signoff``, printed ``ci: 33 passed,
0 failed`` after 809 s, within the 20-minute aim (``eco-bench`` 104 s,
``eco-sim`` 131 s).

2.3 Views
---------

The views are release 1.2's (section 3.3), built again byte for byte but
for the GDS, whose 1,482 differing bytes are the dates of its records.

2.4 Figures
-----------

Release 1.2.1's layout is release 1.2's, so its figures of layout,
timing, power and views are those of section 3.4 and the README's table.
The whole run of section 2.1 measured them again: the 25 recorded figures
equal release 1.2's value for value, coverage is 99.6% of lines and 99.2%
of branches, and the mutants check caught 28 of 30 and 20 of 20. The
testbench's counts that the changes of section 2.2 move are given in the
next table; every other count of every run is unchanged.

.. table::

   ========================================= ======= ============ ============
   run and count                             release before       1.2.1
   ========================================= ======= ============ ============
   ``core_reset``, ring frames checked       1.1.1   379          382
   ``core_reset``, ring frames checked       1.2     381          384
   ``one_line``, grant-edge writes placed    1.1.1   12           18
   ``one_line``, ring frames checked         1.1.1   232          238
   ``one_line``, grant-edge writes placed    1.2     18           24
   ``one_line``, decisions checked           1.2     274          286
   ``one_line``, transmit samples checked    1.2     1,088        1,136
   ``one_line``, symbols' timing judged      1.2     209          221
   ``one_line``, ring frames checked         1.2     238          244
   ``adapt``, passes after line 2's clear    1.2     6            8
   ========================================= ======= ============ ============

2.5 Open items
--------------

The items below are open at release 1.2.1, each with its reason. The
other items of release 1.2 (section 3.5) and of release 1.1.1 (section
4.5) stand as given there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - equivalence of lane 3's update products
     - sign-off's equivalence check leaves the 21 ``g_lane[3].u_lane.s3_product`` registers undecided at its conflict limit. The reference synthesis of the patched RTL gates that product's first operand whenever the patch's new registers are present, and the gate cannot be left out without rebuilding the product away from release 1.1.1's structure (``runs/eco.rst``, section 4.2). It stands pending as a tool row with that cause, ``make eco-cone`` proves the 21 next states equal over all 2^31 input values, and the ECO's sign-off ends SIGNOFF OPEN, not PASS
   * - proof against the patched RTL
     - ``make eco-equiv`` in word-level cells ends without an answer after 1,796 s: 194 compare points of the lanes' update products stay undecided, and 14 points of the seven new flops differ in the checker's pairing, because the RTL clocks them behind clock gates and the ECO holds them by a multiplexer on a free-running clock (``runs/eco.rst``, section 4.4). It is listed as a miss and fails ``make signoff`` after every other check
   * - decision latency in Verilator
     - sign-off's bench may not reach inside the design, so the check with the reset term runs in the four-state runs alone. Verilator switches every assertion off at ``$assertoff``, whatever the scope, so in sign-off's bench all RTL assertions are off for about 46 cycles around the reset case
   * - clean clone's ``make signoff``
     - a clean clone's ``make signoff`` of 075736d over both releases passed everything up to and including the ECO configuration's whole run (SIGNOFF OPEN on equiv, as here) and was in the ECO's density run when the release was handed over, so its last parts were not completed (section 2.6)

2.6 Reproduction
----------------

A clean clone of 075736d, whose later commits change documents and the
wording of the pending row's reason alone, ran ``make signoff THREADS=8``
with an empty build folder and HOME, as one run over both releases. Its
synthesized netlists, final DEFs, routed netlists and ECO database equal
this build's byte for byte, and every hand-off view of both releases
equals this build's but the GDS (1,482 date bytes) and the manifest that
lists its hash. In the order of the target, it completed:

* release 1.1.1's whole run, ``SIGNOFF PASS kadina_cap: 31 passed; not
  applicable: frozen, levels, faults``, with the record check finding all
  27 figures within their tolerance;
* release 1.1.1's density run, on TM2.c alone, and every own check of its
  routed block with each fault case;
* release 1.2.1's patched sources and bench in four states, the ECO and
  its views, ``make eco-links``, ``make eco-cone`` (2^31 values in 99 s),
  ``make eco-layers`` and their fault cases;
* the ECO configuration's whole run, ``SIGNOFF OPEN kadina_cap_eco (not
  signed off): 31 passed; open: equiv; not applicable: levels, faults``,
  with the record check finding all 27 figures within their tolerance and
  the same 21 registers undecided.

It was in the ECO's density run when release 1.2.1 was handed over, so
that run, the own checks of the ECO's routed block and ``make
eco-equiv`` were not completed in the clean clone. In this build those
own checks were last run on release 1.2's identical layout, the density
deck likewise, and ``make eco-equiv`` ended as section 2.5 gives.

3. Release 1.2
==============

3.1 Release
-----------

Release 1.2 of kadina_cap is release 1.1.1's routed, filled block with a
metal-only ECO on its spare cells (``make eco``, ``runs/eco.rst``). It
adds CTRL bit 3, the echo freeze: while it is set, no LMS update is
written to the echo canceller's taps of the line, and the receive filters
and feedback taps adapt as before. It also adds the metal revision, 1, in
INFO bits 7:4. The RTL change is a patch (``eco/rtl.patch``) to a copy of
the RTL held by the lock, so the RTL of release 1.1.1 stays as it is and
release 1.1.1 stays buildable from the same commit. Every cell below
Metal1, every cell placement and every layer from TopMetal1 up is that of
release 1.1.1, and the LEF is the same file. It is handed to chip
integration with the views of section 3.3 and the notes of
``doc/integration.rst``, section 10.

The whole run of the ECO's configuration recorded in
``runs/signoff.csv`` (``signoff run signoff/kadina_cap_eco.toml -j 8
--record``, 43 minutes) ended on the first line below, with equiv open on
its pending tool row: the 21 update-product registers of lane 3 are
undecided there, and ``make eco-cone`` proves them over every input value
(``runs/eco.rst``, section 4). The density configuration of the ECO's GDS
ended on TM2.c alone.

.. code-block:: text

   SIGNOFF OPEN kadina_cap_eco (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

The release run (``signoff run signoff/kadina_cap_eco.toml -j 8
--release``) ran on the same layout for 20 minutes, beside CI and a clean
clone's build of release 1.2, and ended on the line below. Its record
check found all 27 figures within their tolerance, its rebuilt check the
six committed views equal to the built ones, and its mutants check caught
28 of 30 and 20 of 20 on the patched RTL. It fails on equiv, because a
release run allows no pending item.

.. code-block:: text

   SIGNOFF FAIL kadina_cap_eco (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

Release 1.2 is therefore not signed off. Every other check of the ECO, in
sign-off and of the project's own, passes but the proof of the routed
netlist against the patched RTL (``make eco-equiv``), which ends without
an answer and is listed as a miss (section 3.5).

3.2 Changes since 1.1.1
-----------------------

The changes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - CTRL bit 3
     - echo freeze of line l: no tap write of sections 2 and 3 of its passes while set. It reads back, is 0 after a core reset, and is taken one edge after the grant like bits 1 and 2 and EXP; a start pass initializes every word whatever bits 2 and 3 hold (port description, section 5.2; specification, the echo freeze)
   * - INFO bits 7:4
     - the metal revision, 1 in release 1.2 and 0 in releases 1.1.x
   * - RTL, model and bench
     - patches of ``eco/`` to copies of the frozen files in ``build/kadina_cap_eco/src``: the RTL (``rtl.patch``), the bit-exact model (``model.patch``) and the bench, with runs of echo freeze in mid-traffic, bits 2 and 3 together, bit-3 writes at G-1, G and G+1, read-back, reset and INFO, and their vectors written again by the patched generator (``bench.patch``)
   * - layout
     - ``eco/echo_freeze.tcl`` on release 1.1.1's routed database: 66 of the 325 spare cells, 7 of them spare flops renamed as the new registers, 150 nets routed again or new on Metal1 to Metal5, and 14 scan links rewired so that each new flop joins a clk chain (``runs/eco.rst``, sections 2 and 3)
   * - reference netlist
     - synthesis of the patched RTL, built like release 1.1.1's run so that 66 of its 71 operators keep their structure (``tools/README.rst``, section 4)
   * - sign-off
     - ``signoff/kadina_cap_eco.toml`` judges the ECO's layout with a frozen table against release 1.1.1's final DEF, and ``signoff/kadina_cap_eco_density.toml`` the density deck on its filled GDS. ``make signoff`` builds and signs off both releases
   * - own checks
     - ``make eco-links`` (shift hold of each rewired scan link), ``make eco-cone`` (lane 3's update products over every input value), ``make eco-layers`` (only Metal1 to Metal5 changed), each with its fault case; the own checks of the routed block run on the ECO's layout too
   * - design review
     - rows R18 to R22 of ``doc/design_review.rst`` section 6 are built and covered as that section states
   * - CI
     - adds sign-off's design and bench checks of the ECO's configuration and the patched bench in four states. ``.ci/run`` on a clean clone of 221fc3e printed ``ci: 32 passed, 0 failed`` after 1,043 s, with a clean clone's build of release 1.2 beside it (737 s on 6f15796 beside the release run)

3.3 Views
---------

``make eco`` builds the views of the next table into
``build/kadina_cap_eco/handoff/`` with ``manifest.txt``. The LEF, the
Liberty files and the SDCs are also committed in ``views/``, and the ECO
configuration's ``rebuilt`` check holds them equal to the built ones.

.. table::

   ========================== ======================== ========== ================================================================
   file                       view                          bytes SHA-256
   ========================== ======================== ========== ================================================================
   ``kadina_cap.gds``         filled layout            68,052,624 a3e57e8389c9267b6e5a698340f56afcbae0f694318df299874124cd5c6f356a
   ``kadina_cap.lef``         abstract                    107,062 e917dc43628a76be34b48d8bd1c7f49965f6234d5900d5da5dd0541150d3e7f8
   ``kadina_cap.v``           routed netlist            6,806,922 ab0658d4afdfd4603518a7fee8d164b33c5a47a63dc7e69a9518cdbad2a01734
   ``kadina_cap_fast.lib``    timing, fast                805,380 4cb77487beb816dab7e0c1c111bdbfca847f34d2822ad5e9d7757a066f7d8215
   ``kadina_cap_fast.spef``   parasitics, minimum RC   58,691,483 3266cdc59fb7117cf6c12e123ed65dc04d803c97c29e3eec0d4e18a5bae869ef
   ``kadina_cap_full.saif``   activity, full load       9,608,786 ce64f401ddfc88e0e17b5b5a82a4fc9b3dfddc8e8862e4b72515101ffdf65434
   ``kadina_cap_func.sdc``    constraints, func           108,522 ed3ff9d8813af203182d7f3e4628312803f6d9412560621ae2b96de39ed716b2
   ``kadina_cap_idle.saif``   activity, idle            8,604,585 03cf98caac6cc514eabd04c5eb5afe7f0e748781f2192f45bd8307886d4c2f2f
   ``kadina_cap_shift.sdc``   constraints, shift          108,523 a4cfd1a4a33de55b2acbfe348d712fd2cb7bd01a01a1cafc1c1023ecfc85e6b0
   ``kadina_cap_slow.lib``    timing, slow                781,986 31cd72e95c8c0a278c90f23ace606c254ada7ef83ee7de7c77b11802f8f040ea
   ``kadina_cap_slow.spef``   parasitics, maximum RC   58,691,483 f444456b82fe81c8229f2da069dd611dad624b0cdcb518a757d908ab24720d29
   ``kadina_cap_two.saif``    activity, two lines       9,352,265 0f5b6d53ab6fa19e0ac8128a05d22cf37bce3bf5625ef4861308058911dd7a42
   ``kadina_cap_typical.lib`` timing, typical             802,123 409c4b1f4ea98de994f4cc94afb540ffa04d55d0f0bc41bf7711985606a537b8
   ========================== ======================== ========== ================================================================

The LEF is release 1.1.1's. The views of release 1.1.1 stay in
``views/1.1.1/``.

3.4 Figures
-----------

The figures of the release are given in the README's table with the run
behind each. The three power figures are standard cells at the typical
corner, from the ECO's routed netlist with its typical SPEF and the patched
bench's workload windows (``make power`` with the ECO's variables, as
``make signoff`` runs it), as given in the next table.

.. table::

   ============ ================== ========= ============ ==============
   window       lines in service   cycles    cells (mW)   share of full
   ============ ================== ========= ============ ==============
   full load    0 to 5             6155      20.88        100%
   two lines    0 and 1            2937      9.18         44.0%
   idle         none               3000      1.09         5.2%
   ============ ================== ========= ============ ==============

Against release 1.1.1 (20.76, 9.07 and 0.98 mW), each window draws about
0.11 mW more: the seven new flops and their three clock repeaters run on
free-running leaves, outside the coarse gates. A memory test window
draws 26.3 mW with the SRAMs' power counted from their port states, with
a static IR drop of 0.07% on each rail (``make mbist-power``).

3.5 Open items
--------------

The items below are open at release 1.2, each with its reason. Those of
release 1.1.1 (section 4.5) stand as well, but for the figures the table
restates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - equivalence of lane 3's update products
     - sign-off's equivalence check leaves the 21 ``g_lane[3].u_lane.s3_product`` registers undecided at its conflict limit, because the reference synthesis gates that multiplier's first operand by a zero test of the second and builds it around the gated operand, where release 1.1.1's build does not (``runs/eco.rst``, section 4). It stands pending as a tool row, ``make eco-cone`` proves the 21 next states equal over all 2^31 input values, and the ECO's sign-off therefore ends SIGNOFF OPEN, not PASS. Release 1.2 is not signed off until the check decides them
   * - proof against the patched RTL
     - ``make eco-equiv`` (the routed netlist against the patched RTL) ends without an answer within its 1,200 s budget, on multiplier and read-back cones, and fails ``make signoff`` after every other check has run. A run of 2,400 s with both releases' synthesis stages as hints left 204 compare points open
   * - clock insertion and skew
     - the seven new flops hang on the synchronizers' free-running leaves behind three spare buf_8 repeaters, so the clk tree's latest arrival rises from 2.105 to 2.242 ns and its skew from 0.222 to 0.356 ns (``make clock-tree``), and the views' latest insertion from 2.019 to 2.353 ns at the slow corner. Timing passes with it in both releases' checks
   * - power margins
     - the new flops and repeaters run outside the coarse gates: the two-line window is 44.0% of full load against 45%, one point of margin (43.7% in release 1.1.1), and idle 5.2%
   * - spare cells left
     - 66 spares carry the ECO; 259 stay tied, among them 18 spare flops, for a later fix. Groups south4 to south7 and lane4a, near the sequencer, have few cells left
   * - planned size in sign-off
     - the size check compares 27,773 logic cells with a plan of 62,000 from the lock, which the specification's planned 32,491 placed cells at five lanes do not state; the check passes either way
   * - items of release 1.1.1
     - TM2.c, the transmit timing outside the rated load, mutants 8 and 12, the memory test's late done, the fill extraction's upper bound, the SRAM power figures and model, the shaper's coarse gates, the Metal2 density and antenna margins, the routing, the Liberty clock latency, the ring_rst_n pulse and the grant edge of CTRL bit 1 stand as section 4.5 gives them

3.6 Reproduction
----------------

A clean clone of 1029477 with an empty build folder and HOME built
release 1.1.1's layout (``make
THREADS=8 build/kadina_cap/final.gds build/kadina_cap/final.def``) and then
ran ``make signoff THREADS=8``. Its synthesized netlist and final DEF equal
those of the build behind this release byte for byte, its whole run of
release 1.1.1 ended in ``SIGNOFF PASS kadina_cap: 31 passed; not
applicable: frozen, levels, faults`` with the record check finding all 27
figures of release 1.1.1 within their tolerance, the density configuration
ended on TM2.c alone, and every own check of the routed block and each
fault case passed. Its build of release 1.2 at that commit was stopped,
because the ECO changed after it.

The same clone, updated to 221fc3e with its release 1.2 folder removed,
then ran ``make eco-signoff THREADS=8``, the part of ``make signoff`` that
builds and checks release 1.2. Its reference netlist, ECO database, final
DEF and routed netlist equal this build's byte for byte, and every
hand-off view of release 1.2 equals this build's in size and SHA-256 but
the GDS. The GDS has the same size; its 1,482 differing bytes lie within
its first 1,015,168 bytes, where the library and cell headers with their
write dates stand, and were not checked record by record. The patched
bench in four states, ``make eco-links``, ``make eco-cone`` and their
fault cases passed there, and so did the layer comparison and its fault
case. Its whole run of the ECO's configuration ended in ``SIGNOFF OPEN
kadina_cap_eco (not signed off): 31 passed; open: equiv; not applicable:
levels, faults``, with the record check finding all 27 figures of
``runs/signoff.csv`` within their tolerance (setup +0.401968 ns and hold
+0.085457 ns, as in this build) and the rebuilt check the six committed
views equal to the built ones. Its density run, the own checks of the
routed block and the proof against the patched RTL were still running
when release 1.2 was handed over, so the clean clone's reproduction of
release 1.2's ``make signoff`` is not complete.

4. Release 1.1.1
================

4.1 Release
-----------

Release 1.1.1 of kadina_cap is the routed, filled block of commit
4686f6a. It changes no RTL: the RTL is that of caea1eb, now held by the
lock, in the outline, pins and modes frozen at 961bc0b. It signs off the
layout as it is built. Sign-off times on the kit's current Liberty of the
cells and the SRAM, the one that the layout is built and repaired with,
in place of the flow platform's older copy. Repair and the timing ECO
bound data slews at 0.75 ns, so that no path misses with the fill
extracted, and the hand-off SPEF and Liberty views are extracted with the
fill. The register description states that CTRL and EXP are taken one
edge after a pass's grant (review row R21), and the bench tests it. A
committed bench compares the testbench's SRAM model with the kit's
functional model, and the testbench builds in under a minute, which
brings CI to its aim: ``.ci/run`` on a clean clone of afea023, alone on
the machine at eight threads, printed ``ci: 30 passed, 0 failed`` after
451 s. It is handed to chip integration with the views of
section 4.3 and the notes of ``doc/integration.rst``.

The whole run recorded in ``runs/signoff.csv`` (``signoff run
signoff/kadina_cap.toml -j 8 --record``, 45 minutes) ended on the first
line below, and the density configuration on TM2.c alone
(``runs/fill.rst``, section 4.1).

.. code-block:: text

   SIGNOFF PASS kadina_cap: 30 passed; not applicable: frozen, levels, faults, record

The release run (``signoff run signoff/kadina_cap.toml -j 8 --release``)
ran on the same layout at commit 4686f6a for 22 minutes, beside the
density runs and a clean clone's ``make signoff``, and ended on the line
below. Its record check found all 25 figures of ``runs/signoff.csv``
within their tolerance, its rebuilt check the six committed views equal
to the built ones, and its mutants check caught 28 of 30 and 20 of 20,
with mutants 8 and 12 surviving as in release 1.1.

.. code-block:: text

   SIGNOFF PASS kadina_cap: 31 passed; not applicable: frozen, levels, faults

Release 1.1.1 is signed off. The commits after 4686f6a up to release
1.2's change documents and nothing that sign-off or the layout reads.
Release 1.2's commits move its views to ``views/1.1.1/`` and let the
synthesis script record its choices of structure, which leaves the
netlist unchanged byte for byte; a clean clone of 1029477 rebuilt release
1.1.1 from nothing and its whole run ended in SIGNOFF PASS (section 3.6).

4.2 Changes since 1.1
---------------------

The changes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - sign-off Liberty
     - ``[[corner]]`` entries for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C name the kit's current Liberty of the cells and the SRAM's Liberty as the flow reads it. On the 1.1 layout this cost 0.095 ns of setup and 0.026 ns of hold, and every figure passed (``runs/signoff.rst``, section 3.1)
   * - slew bound
     - ``data_slew_limit`` of 0.75 ns in every repair of the flow and in the timing ECO, which now also starts on a slew over the bound. Weak gates no longer drive long wires, and with the fill extracted the worst path keeps +0.146 ns in the flow's timing, where release 1.1 missed by 0.094 ns (``runs/fill.rst``, section 6.7)
   * - fill in the views
     - the hand-off SPEF and the Liberty views are extracted with the fill boxes of the GDS as grounded shapes. ``make fill-timing`` fails on any miss with the fill extracted, and ``make fill-timing-signoff`` times sign-off's extraction on the kit's current Liberty. Both run in ``make signoff``
   * - register description
     - CTRL bits 1 and 2, and EXP, are taken when the pass registers load, one edge after the grant, and a line that asks alone is granted two edges after its sample 2n+1 (port description, section 5.2). The RTL always behaved so
   * - testbench
     - one ring agent process sends every frame and each run is a process of its own, so a build takes 40 s instead of about 26 minutes with every run's results unchanged (``runs/bench.rst``). The one_line run ends with CTRL bit 2 and EXP writes one edge before, at and one edge after a grant, bit-exact to the model
   * - own checks
     - ``make sram-model`` compares the SRAM model with the kit's functional model (``runs/sram_model.rst``), in CI and ``make signoff``. ``make lef-pins`` compares with release 1.1
   * - design review
     - rows R18 to R22 of the echo freeze plan in ``doc/design_review.rst`` section 6. R21 is fixed here, the others in release 1.2
   * - layout
     - the same outline, pins, modes and flow but for the slew bound, which added about 630 buffers. 33,549 cells placed before the trees (32,782 in 1.1), 37,481 at sign-off (36,668)

4.3 Views
---------

``make handoff`` builds the views of the next table into
``build/kadina_cap/handoff/`` with ``manifest.txt``. The LEF, the Liberty
files and the SDCs are also committed in ``views/``, and sign-off's
``rebuilt`` check holds them equal to the built ones.

.. table::

   ========================== ======================== ========== ================================================================
   file                       view                          bytes SHA-256
   ========================== ======================== ========== ================================================================
   ``kadina_cap.gds``         filled layout            68,013,122 9c519c1a85985914308945afa08247b0f147174b9df56cfc99f85a593c6b2493
   ``kadina_cap.lef``         abstract                    107,062 e917dc43628a76be34b48d8bd1c7f49965f6234d5900d5da5dd0541150d3e7f8
   ``kadina_cap.v``           routed netlist            6,802,554 224cab91139b009feee9a50981985a56941e22b18d8cc0640db85a26e05eecbb
   ``kadina_cap_fast.lib``    timing, fast                805,175 e5dff268f596b24543e32ba8f018b46a1df6bd40c3cea3ad3a7de43a7f740c42
   ``kadina_cap_fast.spef``   parasitics, minimum RC   58,421,075 edbbd3c44cc4aebb685490e219c8e43d52bc732d68d172d2014854e6885ac4f3
   ``kadina_cap_full.saif``   activity, full load       9,601,269 77bad2dade8d1e0e2210e310ecb80873c08c3ed44f65681ad7a7712d8a6e0c58
   ``kadina_cap_func.sdc``    constraints, func           105,470 1234bf0390c897f5d145966ecb4e54fdaa91a0fd0f4a6f38029f25c7a6a96fa9
   ``kadina_cap_idle.saif``   activity, idle            8,597,686 67858c2ca1a29637504985ead941bad59ea50b40f38b9776444a999cdb145cc0
   ``kadina_cap_shift.sdc``   constraints, shift          105,471 76e2eca593a4697251868a7b40c8ad7e4c37174b2e0551b6d13f82c3d318ce41
   ``kadina_cap_slow.lib``    timing, slow                781,972 eae4f38c2b23023248ecabccc15c9418509ad4b0e2550f3296961e18708843cb
   ``kadina_cap_slow.spef``   parasitics, maximum RC   58,421,075 d38a6356722ce1072e92985d8b0b7154faadb85360fec46b03109dd56c74748d
   ``kadina_cap_two.saif``    activity, two lines       9,345,084 67078b8670ea34c9ed35b3fb4006f08c674856610cc043d3330ec8d2bd1d8086
   ``kadina_cap_typical.lib`` timing, typical             801,798 b4a0e31e4c913d8caf88fdf96009a773acf5930995ef03d29b73260006375b31
   ========================== ======================== ========== ================================================================

The SPEF files now hold the fill as grounded shapes, so they are larger
than those of release 1.1, and the LEF's pins equal those of release 1.1.

4.4 Figures
-----------

The figures of the release are given in the README's table with the run
behind each. The three power figures are standard cells at the typical
corner, from the routed netlist with its typical SPEF and the workload
run's windows (``make power``), as given in the next table.

.. table::

   ============ ================== ========= ============ ==============
   window       lines in service   cycles    cells (mW)   share of full
   ============ ================== ========= ============ ==============
   full load    0 to 5             6155      20.76        100%
   two lines    0 and 1            2937      9.07         43.7%
   idle         none               3000      0.98         4.7%
   ============ ================== ========= ============ ==============

The idle window and the two-line share rose with the new clock tree, which
has more buffers ahead of the coarse gates (``runs/power.rst``, section 7).
A memory test window draws 26.17 mW with the SRAMs' power counted from
their port states, 21.26 mW of it in the SRAMs, with a static IR drop of
0.07% on each rail.

4.5 Open items
--------------

The items below are open at release 1.1.1, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - TopMetal2 density (TM2.c)
     - the kit's whole-chip minimum of 25% on TopMetal2 cannot hold in the block, because TopMetal2 belongs to the level above. It is pending in the density configuration, and the level above must meet it with its straps and fill over the block
   * - transmit timing outside the rated load
     - the transmit cycles are fixed only within the rated load of the port description. With saturated receive ports the samples keep their order and values but not their cycles
   * - mutants left alive
     - mutant 8 (sym_push without reset) cannot be caught inside the 100 ns minimum of rst_n. Mutant 12 changes only a computing order that the port description leaves free, shown by a lockstep simulation, not by a proof
   * - memory test timing
     - a done that comes one to four edges late (S + 5,125 to S + 5,128) cannot be seen from the ring, because no read is performed between S + 5,124 and S + 5,129 (``runs/mutants.rst``, section 8). An early done is caught
   * - fill extraction
     - floating fill was extracted as grounded shapes, an upper bound on its load. Sign-off's own extraction holds no fill, and its view of the fill comes from ``make fill-timing-signoff``. Three paths into coarse gate enables lose 0.35 to 0.49 ns to the fill, more than the ECO's 0.3 ns allowance, and keep 0.59 to 0.79 ns (``runs/fill.rst``, section 6.7)
   * - power margins
     - the two-line share is 43.7% against 45%, and the idle window 4.7% against 15%. Both follow the number of clock tree buffers ahead of the coarse gates, which the tree builder sets
   * - grant edge of the constellation bit
     - the bench writes CTRL bit 2 and EXP at the grant edge. CTRL bit 1, taken by the same pass registers, is not written there. The bench's shared perform-edge helpers count one edge later than its sample times, which the grant-edge sessions correct by one edge; the memory test reads use them only relative to S
   * - SRAM power figures
     - the timer weighs each SRAM port state by the product of its strobes' duty cycles, and each port drives its enable and strobe from one net, so the timer's SRAM power is low. The standard-cell targets are not affected
   * - SRAM model
     - the comparison with the kit's functional model leaves out two writes of one word at one edge, unknown addresses or controls, A_DLY and B_DLY at 0 and timing (``runs/sram_model.rst``). The scan shift and lockstep checks read the kit's model without its FUNCTIONAL branch
   * - coarse gates of the new shaper
     - the lockstep run and the unit proofs of ``runs/power.rst`` cover the coarse gates of the frozen RTL, not the shaper of ae532a8
   * - Metal2 density margin
     - Metal2 is 35.83% against the global minimum of 35% (``runs/fill.rst``, section 4.1)
   * - antenna margin
     - the worst antenna ratio is 197.6 against the limit of 200 (``runs/antenna.rst``, section 3.2)
   * - routing
     - the final global route has 44 gcell edges over the derated capacity by one track, all with free tracks, against 5 in release 1.1. The router ends with 0 violations
   * - Liberty clock latency
     - the views give the underated clock insertion, and the top's derates do not act on it, so a budget built from the insertion is optimistic by the derate's share (``views/README.rst``)
   * - ring_rst_n pulse
     - pulses shorter than one ring_clk period are not tested, so 40 ns is the stated minimum
   * - decision-latency assertion
     - the RTL's ``decision_latency`` assertion has no reset term, so a legal core reset that falls between a pass's last accumulate and its ``pass_done`` trips it (G + 43 to G + 46 after a lone line's grant at five lanes). The frozen RTL keeps it, and release 1.1.1's bench switches the design's assertions off around its one reset case. Release 1.2.2's patched RTL carries the term (section 1.2)

4.6 Reproduction
----------------

A clean clone of 7a56ee0 (the sources and views of 4686f6a, without its
record of ``runs/signoff.csv``) with an empty build folder ran ``env -i
PATH=... HOME=<empty folder> make signoff THREADS=8``, with no other
variable set, beside the whole run, the release run and the density run
of the release build. It rebuilt synthesis, the layout, the fill, the
extraction with the fill and the views, and its whole run ended in
``SIGNOFF PASS kadina_cap: 31 passed; not applicable: frozen, levels,
faults``. Of its 118 figures, every one equals the release build's but
the bench's simulation time (25.8 against 25.1 s): setup +0.402601 ns,
hold +0.085463 ns, 28,363 cells after synthesis, 37,481 placed,
37.381 mW, IR drop 0.117%. The density configuration then ended on TM2.c
alone after 2,630 s, and every own check of the routed block and each of
their fault cases passed, with the power windows at 20.760, 9.070 and
0.980 mW and no miss with the fill extracted in either view. The whole
``make signoff`` took 121 minutes 32 seconds on eight threads.

Every view of the clone equals the one of the release build in size and
SHA-256 but the GDS. Its 988 differing bytes all lie in the library and
structure headers (one BGNLIB and 246 BGNSTR records), whose date fields
record the time the GDS was written.

5. Release 1.1
==============

5.1 Release
-----------

Release 1.1 of kadina_cap is the routed, filled block of commit ad8f029.
It adds a memory test of the five SRAMs through the macros' BIST inputs,
started from the ring by register MBIST (port description, section 5.3).
This is the second RTL change after the freeze at 961bc0b, and its reason
is the open item of release 1.0.1 that no test reached the memories. The
RTL is frozen again at caea1eb. The
outline (1890 x 945 um), the pins, the modes and every flow setting are
those of release 1.0.1, and the layout was built again from the new RTL.
It is handed to chip integration with the views of section 5.3 and the
notes of ``doc/integration.rst``.

The whole run recorded in ``runs/signoff.csv`` (``signoff run
signoff/kadina_cap.toml -j 8 --record``, 101 minutes) ended on the first
line below, and the density configuration on TM2.c alone
(``runs/fill.rst``, section 4.1).

.. code-block:: text

   SIGNOFF PASS kadina_cap: 30 passed; not applicable: frozen, levels, faults, record

The release run (``signoff run signoff/kadina_cap.toml -j 8 --release``)
ran on the same layout at commit ad8f029, with the bench of 7052f61, for
89 minutes beside CI and a clean clone's ``make signoff``, and ended on the
line below. Its record check found all 27 figures within 2% of the
recorded ones, and its rebuilt check the six committed views equal to the
built ones. Its mutants check, on the new bench, caught 28 of 30 and 20 of
20. The survivors are 8 and 12, the mutants 7 and 11 of release 1.0.1
(``runs/mutants.rst``, section 8).

.. code-block:: text

   SIGNOFF PASS kadina_cap: 31 passed; not applicable: frozen, levels, faults

Release 1.1 is signed off. The commits after ad8f029 change CI's unit and
history benches (c35b7c7), the make include's default paths (5c9b07d) and
documents, and nothing that sign-off or the layout reads.

5.2 Changes since 1.0.1
-----------------------

The changes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - memory test
     - ``cap_mbist`` runs March C- on a solid and an alternating-column background in all five SRAMs at once through their BIST inputs, in 5,124 cycles. Each lane registers the command beside its SRAM pins and compares the read data on its capture flops into a sticky fail bit. Register MBIST at 0x19 starts it and reads running, done and the fail bits. A start is refused while a line is enabled, starting or in service, and a line enable while a test runs
   * - RTL
     - new ``rtl/cap_mbist.sv``; ``cap_sram_2p`` drives the BIST inputs (``B_BIST_BM`` high, unused inputs low, ``*_BIST_CLK`` on the clock net, enables held low by ``scan_mode``); ``cap_lane`` holds the column registers and the compare; ``cap_config`` holds MBIST and the refusals. 28,363 cells after synthesis against 28,109, and 32,782 placed against 32,491
   * - testbench
     - an SRAM simulation model of the macro with faults that the bench sets through a package, named in the sign-off configuration. Four runs test the memories: a clean test in every lane with the done edge judged, one fault of each class in one lane, refused starts and enables, a core reset and a ring reset in mid-test, and traffic after a test
   * - own checks
     - ``make bist-pins`` (BIST pin drivers, ties and hold cells), ``make lef-pins`` (LEF pins against 1.0.1), ``make mbist-power`` (power and IR drop of a test window), the SRAM BIST enables in ``make reset-x``, the memory test groups in ``make paths``, each with its fault case
   * - layout
     - the same outline and flow. The test registers sit in the lane bands under the SRAM pins and the controller in the centre channel. 156 hold cells stand on the live BIST pins (``runs/mbist.rst``)
   * - views
     - the LEF's pins are those of release 1.0.1 (``make lef-pins`` compares names, directions, uses, layers and rectangles with the view committed at c52ab36). Every view changed with the new layout

5.3 Views
---------

``make handoff`` builds the views of the next table into
``build/kadina_cap/handoff/`` with ``manifest.txt``. The LEF, the Liberty
files and the SDCs are also committed in ``views/``, and sign-off's
``rebuilt`` check holds them equal to the built ones.

.. table::

   ========================== ======================== ========== ================================================================
   file                       view                          bytes SHA-256
   ========================== ======================== ========== ================================================================
   ``kadina_cap.gds``         filled layout            67,550,254 41af4936d6b13d2189d368ad81fedbef69f385cfdf0b72b4a308779cda54779c
   ``kadina_cap.lef``         abstract                    106,584 f7bc526184dbd8d479f3b82e9817b5d2975e1c006acd68d945b3cfc332e0efdf
   ``kadina_cap.v``           routed netlist            6,763,869 6a66ac76f3361846177ff9b2c098bc4dfd30928008fc6e50d7ad254b0282149e
   ``kadina_cap_fast.lib``    timing, fast                762,137 f91ad84c7466c78adcd0e06360b255861b3d683ccb797d9cdb537989d97a44d0
   ``kadina_cap_fast.spef``   parasitics, minimum RC   56,402,288 4c90eccff835ddb8be715b6d378815e44ab0b9e6a4f8bb9bd416c958a598bda3
   ``kadina_cap_full.saif``   activity, full load       9,456,905 917bbb63feb48aba85f6914ecb4a11895d6c5b46540a10b51b5e2270d81958ce
   ``kadina_cap_func.sdc``    constraints, func           103,686 c80183faf5a22be1cd31777d1beebbfdaf30ad13deef824b3c74f80a483dfbb5
   ``kadina_cap_idle.saif``   activity, idle            8,467,577 773306ae889a4a114a71ad1a1dad0e8e9f36e2555a958e61ef60482a5144ade9
   ``kadina_cap_shift.sdc``   constraints, shift          103,687 0418c73c24de7490c50eef3e980cfaec7d989d819971267fd2600529480f58ad
   ``kadina_cap_slow.lib``    timing, slow                767,223 044e507576e9dcf7dc8d6bcd1c646fbe6cce33799a4805600ab391b700160ec4
   ``kadina_cap_slow.spef``   parasitics, maximum RC   56,402,288 fbe33f8280e91792d164241ddce17642b1424d61de6ae8fd4ecbb87c9f2e2034
   ``kadina_cap_two.saif``    activity, two lines       9,202,916 0403091cb7f4617857eb11a9758a7e2aca3d7956ece46e5ecc13bc158568708c
   ``kadina_cap_typical.lib`` timing, typical             768,611 ce09df821da7f5162310478deac51c3daaddbfa16b900b0b6629c8ac0d2ce7ee
   ========================== ======================== ========== ================================================================

5.4 Figures
-----------

The figures of the release are given in the README's table with the run
behind each. The three power figures are standard cells at the typical
corner, from the routed netlist with its typical SPEF and the workload
run's windows (``make power``), as given in the next table.

.. table::

   ============ ================== ========= ============ ==============
   window       lines in service   cycles    cells (mW)   share of full
   ============ ================== ========= ============ ==============
   full load    0 to 5             6155      20.95        100%
   two lines    0 and 1            2937      8.94         42.7%
   idle         none               3000      0.69         3.3%
   ============ ================== ========= ============ ==============

A memory test window draws 25.88 mW with the SRAMs' power counted from
their port states, 21.26 mW of it in the SRAMs, with a static IR drop of
0.08% on each rail (integration notes, section 6).

5.5 Open items
--------------

The items below are open at release 1.1, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - TopMetal2 density (TM2.c)
     - the kit's whole-chip minimum of 25% on TopMetal2 cannot hold in the block, because TopMetal2 belongs to the level above. It is pending in the density configuration, and the level above must meet it with its straps and fill over the block
   * - fill in the timing
     - the hand-off SPEF holds no fill. Extracted with the fill as grounded shapes, one path (the sequencer to the configuration's coarse gate enable) misses by 0.094 ns in the flow's timing and keeps 0.009 ns in sign-off's, because two weak gates drive its long wires and the fill raises their slews. A larger ECO allowance (0.45 ns, trial) left it at -0.009 ns. The fix, a slew or wire-length bound on such drivers in the timing ECO, is for the next layout (``runs/fill.rst``, section 6.6). Floating fill was not extracted
   * - transmit timing outside the rated load
     - the transmit cycles are fixed only within the rated load of the port description. With saturated receive ports the samples keep their order and values but not their cycles
   * - mutants left alive
     - mutant 8 (sym_push without reset) cannot be caught inside the 100 ns minimum of rst_n. Mutant 12 changes only a computing order that the port description leaves free, shown by a lockstep simulation, not by a proof
   * - memory test timing
     - a done that comes one to four edges late (S + 5,125 to S + 5,128) cannot be seen from the ring, because with the clocks' 7.518 and 40 ns periods no read is performed between S + 5,124 and S + 5,129 (runs/mutants.rst, section 8). An early done is caught
   * - SRAM power figures
     - the timer weighs each SRAM port state by the product of its strobes' duty cycles, and each port drives its enable and strobe from one net, so the timer's SRAM power is low (16.7 against 25.1 mW counted at full load). The standard-cell targets are not affected
   * - coarse gates of the new shaper
     - the lockstep run and the unit proofs of ``runs/power.rst`` cover the coarse gates of the frozen RTL, not the shaper of ae532a8
   * - antenna margin
     - sign-off's antenna check passes on the 1.1 layout. The kit's antenna deck and its stricter copy were last run on the 1.0.1 GDS and not on this one
   * - Metal2 density margin
     - Metal2 is 35.92% against the global minimum of 35%
   * - Liberty clock latency
     - the views give the underated clock insertion, and the top's derates do not act on it, so a budget built from the insertion is optimistic by the derate's share (``views/README.rst``)
   * - ring_rst_n pulse
     - pulses shorter than one ring_clk period are not tested, so 40 ns is the stated minimum
   * - CI time
     - ``.ci/run`` on a clean clone of c35b7c7 with an empty HOME printed ``ci: 28 passed, 0 failed`` after 3,202 s, with the release run and a clean clone's ``make signoff`` beside it on the same 15 cores. Sign-off's checks of the sources set the time (bench 1,711 s, mutants 2,048 s, coverage 3,198 s), while the other steps ended after about 15 minutes. The testbench's main process compiles into one C++ function of about 200,000 lines, whose single-threaded compile dominates each of those checks. Splitting the runs into separate processes is the remedy, and CI stays over its 20-minute aim until then

5.6 Reproduction
----------------

A clean clone of 5c9b07d (the sources of ad8f029 with CI's bench fixes
and the make include's default paths) with an empty build folder ran
``env -i PATH=... HOME=<empty folder> make signoff THREADS=8``, with no
other variable set, beside the release run and CI for its first hour. It
rebuilt synthesis, the layout, the fill and the views, and its whole run
ended in ``SIGNOFF PASS kadina_cap: 31 passed; not applicable: frozen,
levels, faults`` after about 100 minutes, its record check finding all 27
figures within 2% of ``runs/signoff.csv``. Every figure of the README came
out the same to the last digit (setup +0.449694 ns, hold +0.104623 ns,
28,363 cells after synthesis, 36,668 placed, 37.401 mW, IR drop 0.0995%,
coverage 99.61% and 99.18%), and its mutants check caught 28 of 30 as the
release run did. The density configuration then ended on TM2.c alone
after 2,110 s, and every own check of the routed block and each of their
fault cases passed, with the power windows at 20.950, 8.940 and
0.693 mW and the memory test window as in section 4.4. The whole
``make signoff`` took 148 minutes 38 seconds on eight threads.

Every view of the clone equals the one of the release build in size and
SHA-256 but the GDS. Its 1,976 differing bytes all lie in the library
and structure headers (one BGNLIB and 246 BGNSTR records), whose date
fields record the time the GDS was written, as in release 1.0.1.

6. Release 1.0.1
================

6.1 Release
-----------

Release 1.0.1 of kadina_cap is the routed, filled block of commit
c52ab36. Its RTL is that of release 1.0 (ae532a8) in the outline
frozen at 961bc0b, 1890 x 945 um. The layout differs from 1.0 only by the
timing ECO's allowance for the fill, which resized 30 cells. It is handed
to chip integration with the views of section 6.3 and the notes of
``doc/integration.rst``.

Release 1.0.1 is signed off. The whole run recorded in
``runs/signoff.csv`` (``signoff run signoff/kadina_cap.toml -j 8
--record``, 63 minutes) and the release run (``signoff run
signoff/kadina_cap.toml -j 8 --release``, 49 minutes, with a clean
clone's ``make signoff`` beside it) ended on the next lines. The release
run's record check found all 27 figures within 2% of the recorded ones,
and its rebuilt check the six committed views equal to the built ones.

.. code-block:: text

   SIGNOFF PASS kadina_cap: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS kadina_cap: 31 passed; not applicable: frozen, levels, faults

The block's configuration, ``signoff/kadina_cap.toml``, judges the kit's
main and extra DRC rules, and the release run its main rules, as it does
above 10,000 cells. The kit's density deck holds whole-chip rules beside
the block's own, and its minimum of 25% on TopMetal2 (TM2.c) cannot hold
in a block that leaves TopMetal2 to the level above. The deck is therefore
run by ``signoff/kadina_cap_density.toml``, which includes the block's
configuration and sets ``density = true``, with TM2.c as its one pending
row. ``make signoff`` runs it after the whole run with ``--only drc``, and
any other marker fails the target. On this layout it passed every rule
but TM2.c (``runs/fill.rst``, section 4.1).

6.2 Changes since 1.0
---------------------

The changes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - change
   * - density rules
     - judged by ``signoff/kadina_cap_density.toml`` and ``make density``, not by the block's own runs. The pending row of TM2.c now states that TopMetal2 belongs to the level above, and the block's runs are not affected by it
   * - fill in the timing
     - the routed layout extracted with its fill boxes as grounded shapes lost up to 0.29 ns of setup on a path. The timing ECO now times on the corner-scaled extraction and repairs every path under 0.3 ns, which resized 30 cells and took the flow's setup from +0.093 to +0.316 ns. With the fill extracted, setup keeps +0.132 ns and hold +0.084 ns (``runs/fill.rst``, section 6)
   * - surviving mutants
     - the bench catches mutants 15 and 30 (the shaper's urgent pick and a bit of a third held symbol) with a new section of ``tx_timing`` and a third session of ``one_line``. Mutant 11 changes only the order in which lines' samples are computed, which ``doc/interface.rst`` now states as free, and ``make priority-lockstep`` compares it with the RTL at every fixed port (``runs/mutants.rst``)
   * - Liberty clock latency
     - the views' clock-tree paths hold the underated insertion, which the top's derates do not act on. The read-back now compares the latency at every corner with the derates removed on both sides and fails outside 2 ps, and the integration notes give the effect on a top-level budget (``runs/views.rst``, section 5)
   * - planned size
     - the specification's size derivation gives each unit's share on the present RTL and a planned size of 32,491 placed cells at five lanes. Four lanes would place 28,979, further from 31,000 (``runs/lanes.rst``, section 5)
   * - CI
     - ``make ci`` keeps to the sources and the placed design. The checks of the routed block and their fault cases run under ``make signoff``
   * - views
     - the Liberty views take the resized cells, and the LEF's antenna figures change on two pins whose nets were routed again. Pins and obstructions are unchanged

6.3 Views
---------

``make handoff`` builds the views of the next table into
``build/kadina_cap/handoff/`` with ``manifest.txt``. The LEF, the Liberty
files and the SDCs are also committed in ``views/``, and sign-off's
``rebuilt`` check holds them equal to the built ones. Every file but the
two SDCs changed since 1.0.

.. table::

   ========================== ======================== ========== ================================================================
   file                       view                          bytes SHA-256                                                         
   ========================== ======================== ========== ================================================================
   ``kadina_cap.gds``         filled layout            66,957,544 35d88ec338fa2f4c5263ee62ba3e73daaf39acc8ece5f92c11163d36324000e8
   ``kadina_cap.lef``         abstract                    106,410 16db954ab1c6d7c1b9d53d841742032730eec7a1f4d59790bee8edf0d5851e22
   ``kadina_cap.v``           routed netlist            6,748,719 f30ce1171f085a413b9677d0881fc9f280d74dfb9a28bebca0ee726bb268af1e
   ``kadina_cap_fast.lib``    timing, fast                769,253 943297cadedf2b0f62085712444ef2ca367326b9eb9c0c20ec122f7e2cf25389
   ``kadina_cap_fast.spef``   parasitics, minimum RC   55,574,784 cf041dc1cd5bcd75fc56d06183324c730074d47fdfe622d759d651cea94f95d5
   ``kadina_cap_full.saif``   activity, full load       9,238,995 d0d106ff015b0fb6153d802f21df81e9c5a9580aff4d22a6f79b54cf7ad946fa
   ``kadina_cap_func.sdc``    constraints, func           105,706 478efc0342ffc52678a7138fc85d96ba019d78a34cda1b1a86ed951afaa1eb43
   ``kadina_cap_idle.saif``   activity, idle            8,251,469 e202558d96925ef02e75812b86902b120ccd10314fe7ae02c18349c7fb89bcc8
   ``kadina_cap_shift.sdc``   constraints, shift          105,707 b00ac7ea13fc1b2b4c7e4b14e49c73c11d02a9a93ddc088ff418508bd2bca641
   ``kadina_cap_slow.lib``    timing, slow                761,929 31e63670513a20e3fd88ccf1253ad210ec979899df1accba5747fdc28b2135c8
   ``kadina_cap_slow.spef``   parasitics, maximum RC   55,574,784 4b9abfd8299c10b13a8b57571545391861aa7b4b59001d7f2322ef8c98090077
   ``kadina_cap_two.saif``    activity, two lines       8,985,124 49a7aa3f871cd19e27199d685225ba63a8fc8687cdd42593c53ac93fa68dd941
   ``kadina_cap_typical.lib`` timing, typical             767,894 6485c25df4f8fb7b00cb33c064c6a285d5bc0b577f121fb636ab62efecd97239
   ========================== ======================== ========== ================================================================

6.4 Figures
-----------

The figures of the release are given in the README's table with the run
behind each. The three power figures are standard cells at the typical
corner, from the routed netlist with its typical SPEF and the workload
run's windows (``make power``), as given in the next table.

.. table::

   ============ ================== ========= ============ ==============
   window       lines in service   cycles    cells (mW)   share of full
   ============ ================== ========= ============ ==============
   full load    0 to 5             6155      21.04        100%
   two lines    0 and 1            2937      9.16         43.5%
   idle         none               3000      0.98         4.6%
   ============ ================== ========= ============ ==============

The SRAMs add an estimated 16.70 mW at full load, from their typical
Liberty.

6.5 Open items
--------------

The items below are open at release 1.0.1, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - TopMetal2 density (TM2.c)
     - the kit's whole-chip minimum of 25% on TopMetal2 cannot hold in the block, because TopMetal2 belongs to the level above. It is pending in the density configuration, and the level above must meet it with its straps and fill over the block
   * - transmit timing outside the rated load
     - the transmit cycles are fixed only within the rated load of the port description. With saturated receive ports the samples keep their order and values but not their cycles
   * - mutants left alive
     - mutant 7 (sym_push without reset) cannot be caught inside the 100 ns minimum of rst_n. Mutant 11 changes only a computing order that the port description leaves free, shown by a lockstep simulation over 159,116 cycles, not by a proof
   * - coarse gates of the new shaper
     - the lockstep run and the unit proofs of ``runs/power.rst`` cover the coarse gates of the frozen RTL, not the shaper of ae532a8
   * - fill in the timing
     - the hand-off SPEF holds no fill. The bound rests on the fill extracted as grounded shapes, and floating fill was not extracted as floating. The per-layer estimate from density, 1.8 times the extraction's load, takes the bridge path to -0.48 ns
   * - antenna margin
     - the kit's antenna deck and its stricter copy give 0 markers on the 1.0.1 GDS (``make antenna-decks``). The worst ratio of 197.8 against 200 was read on the 1.0 layout and not again, so a rerouted net near it could fail first
   * - Metal2 density margin
     - Metal2 is 36.0% against the global minimum of 35%
   * - Liberty clock latency
     - the views give the underated clock insertion, and the top's derates do not act on it, so a budget built from the insertion is optimistic by the derate's share (89 ps for setup at the slow corner, ``views/README.rst``)
   * - memories in test
     - the SRAMs' BIST ports are tied off, so the memories have no test access from the block's ports (``doc/integration.rst`` section 6)
   * - ring_rst_n pulse
     - pulses shorter than one ring_clk period are not tested, so 40 ns is the stated minimum
   * - CI time
     - ``make ci`` took 1,774 s on a clean clone on eight threads with nothing else running, about 10 minutes over the 20-minute aim. Sign-off's checks of the sources set it (1,769 s, the testbench's build and runs 792 s and the mutants the rest), while every other step ended within about 16 minutes beside them

6.6 Reproduction
----------------

A clean clone of c52ab36 with an empty build folder and an empty HOME ran
``make signoff THREADS=8`` in 112 minutes 10 seconds. For its first 50
minutes the release run (eight threads), the antenna decks and the fill
timing of sign-off's view ran beside it on the 15 cores. It rebuilt
synthesis, the layout, the fill and the views, and its whole run ended in
``SIGNOFF PASS kadina_cap: 31 passed; not applicable: frozen, levels,
faults``, its record check finding all 27 figures within 2% of
``runs/signoff.csv``. Every figure of the README came out the same to the
last digit (setup +0.43948 ns, hold +0.10861 ns, 28,109 cells after
synthesis, 37.436 mW, IR drop 0.10%, the three power windows at 21.040,
9.160 and 0.978 mW). The density configuration then ended on TM2.c alone
after 2,068 s, with the densities of ``runs/fill.rst``, and every own
check of the routed block and each of their fault cases passed.

Every view of the clone equals the one of the release build in size and
SHA-256 but the GDS. Its sum differs, and the 1,488 differing bytes all
lie in the date fields of the library and structure headers, which record
the time the GDS was written.

7. Release 1.0
==============

7.1 Release
-----------

Release 1.0 of kadina_cap is the routed, filled block of commit
b94593f: the RTL of ae532a8 (the frozen RTL of 961bc0b with the
transmit timing fixed against the receive samples), placed and routed in
the outline frozen at 961bc0b, 1890 x 945 um, with 25 groups of spare
cells, a diode on every input and fill on Activ and Metal1 to TopMetal1.
It is handed to chip integration with the views of section 7.2 and the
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
handed off with TM2.c open, for the reason given in section 7.4.

7.2 Views
---------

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

7.3 Figures
-----------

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

7.4 Open items
--------------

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

7.5 Reproduction
----------------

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
