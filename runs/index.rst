====================
kadina_cap run table
====================

Every run that decided something is listed in the next table, with the
record that describes it. Slack is at the slow corner in func with 5%
derate and 225 ps setup uncertainty, with ideal clocks before the clock
tree and propagated clocks after it. Hold is the worst over the slow and
fast corners. For placed runs, overflow is that of the global route that
detailed placement runs for its congestion estimate, and for routed runs
that of the final global route. DRC is the router's count, and the deck's
where sign-off ran. Utilization is standard-cell plus SRAM area over core
area, at the floorplan and after detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 8 9 14 6 12 8

   * - run (record)
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - placed cells
     - utilization
   * - six lanes, Metal5 core straps, no setup repair (placement.rst)
     - dplace
     - -1.88
     - -30.7
     - not read
     - 3% of the die
     - none
     - not read
     - not read
   * - six lanes, Metal5 over SRAMs only, no setup repair (placement.rst)
     - dplace
     - -2.48
     - -46.5
     - not read
     - 4 edges by 4
     - none
     - not read
     - not read
   * - six lanes, setup repair (placement.rst)
     - dplace
     - +0.40
     - 0
     - not read
     - not read
     - none
     - not read
     - not read
   * - six lanes, repair cells banded by location (placement.rst)
     - dplace
     - -0.23
     - -0.65
     - not read
     - not read
     - none
     - not read
     - not read
   * - six lanes, repair cells banded by wiring (placement.rst)
     - dplace
     - +0.65
     - 0
     - -0.68
     - 1 edge by 1
     - none
     - 33,874
     - not read
   * - four lanes, trial (lanes.rst)
     - dplace
     - +0.59
     - 0
     - not read
     - not read
     - none
     - 26,664
     - not read
   * - seven lanes, trial (lanes.rst)
     - dplace
     - +0.55
     - 0
     - not read
     - not read
     - none
     - 38,261
     - not read
   * - five lanes, the design (lanes.rst, placement.rst)
     - dplace
     - +0.72
     - 0
     - -0.66
     - 20 edges by 20
     - none
     - 31,137
     - not read
   * - five lanes, reads padded and one-cell reset bypass, c4b4b7a (placement.rst)
     - dplace
     - +0.62
     - 0
     - -0.69
     - 1 edge by 1
     - none
     - 30,008
     - not read

The routed runs follow (routing.rst, power.rst, signoff.rst). Slack and
hold are on extracted wires. From the spare-cell run on, the flow times
the slow corner on the extraction with its capacitance scaled by 1.12 and
the fast corner on it scaled by 0.88, and sign-off's own figure is given
in parentheses where its slack check ran.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 8 9 14 6 12 8

   * - run (record)
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - placed cells
     - utilization
   * - lane bands kept to the end (routing.rst)
     - groute
     - +0.52
     - 0
     - -0.38
     - 2,911 edges
     - not routed
     - not read
     - not read
   * - bands released after placement (routing.rst)
     - final
     - +0.28
     - 0
     - +0.06
     - 1 edge by 1
     - 0 (deck 0)
     - not read
     - not read
   * - RTL of 6b50846 (routing.rst, power.rst)
     - final
     - +0.51
     - 0
     - +0.09
     - none
     - 0
     - not read
     - not read
   * - frozen RTL of 961bc0b, coarse gates (signoff.rst)
     - final
     - +0.32
     - 0
     - +0.10
     - none
     - 0 (deck 0)
     - 32,737
     - not read
   * - spare cells and input diodes on the frozen RTL, 8dc34e5 (spares.rst)
     - final
     - +0.10 (+0.42)
     - 0
     - +0.05 (+0.08)
     - not read
     - not read
     - 29,865 and 325 spares, 124 diodes
     - not read
   * - fixed transmit timing of ae532a8 in the frozen outline, release candidate (paths.rst, power.rst, fill.rst, antenna.rst)
     - GDS, filled
     - +0.09 (+0.34)
     - 0
     - +0.09 (+0.11)
     - none, 2 edges over the derated capacity by 2
     - 0 (deck: 1, TM2.c)
     - 32,491 and 325 spares, 100 spare ties, 124 diodes (36,568 at sign-off)
     - 55.52 %, 62.26 %
   * - four lanes on the present RTL, frozen outline, trial (lanes.rst)
     - dplace
     - +0.86
     - 0
     - not read
     - not read
     - none
     - 28,979
     - 47.24 %, not read
   * - five lanes on the present RTL, frozen outline, trial (lanes.rst)
     - dplace
     - +0.93
     - 0
     - not read
     - not read
     - none
     - 32,491
     - 55.52 %, not read
   * - release 1.0.1, timing ECO with the fill's allowance, 26e89fd (signoff.rst, fill.rst, paths.rst)
     - GDS, filled
     - +0.32 (+0.44)
     - 0
     - +0.09 (+0.11)
     - as the release candidate
     - 0 (deck 0; density deck: TM2.c)
     - 32,491 and 325 spares, 100 spare ties, 124 diodes (36,568 at sign-off)
     - 55.52 %, 62.26 %
   * - memory test of caea1eb in the frozen outline, placement (mbist.rst)
     - dplace
     - -3.68
     - -102.6
     - -0.66
     - 1 gcell edge over the derated capacity by 1
     - none
     - 32,782 and 325 spares, 100 spare ties
     - 56.00 %, 62.91 %
   * - release 1.1, memory test, timing ECO with the fill's allowance (mbist.rst, signoff.rst, paths.rst, fill.rst)
     - GDS, filled
     - +0.30 (+0.45)
     - 0
     - +0.08 (+0.10)
     - none, 5 edges over the derated capacity by 1
     - 0 (deck 0; density deck: TM2.c)
     - 32,782 and 325 spares, 100 spare ties, 124 diodes (36,668 at sign-off)
     - 56.00 %, 62.91 %
   * - release 1.1 with an ECO allowance of 0.45 ns, trial (fill.rst)
     - GDS, filled
     - +0.46
     - 0
     - +0.08
     - as release 1.1
     - 0
     - as release 1.1, 29 cells resized, 5 hold buffers
     - as release 1.1
   * - release 1.1.1, data slews bounded at 0.75 ns in repair and the timing ECO (fill.rst, signoff.rst, paths.rst)
     - GDS, filled
     - +0.37 (+0.40)
     - 0
     - +0.09 (+0.09)
     - none, 44 edges over the derated capacity by 1
     - 0 (deck 0; density deck: TM2.c)
     - 33,549 and 325 spares, 100 spare ties, 124 diodes
     - 56.00 %, 63.29 %
   * - release 1.2 ECO, trial 6: grant tree across south6 and south7 (eco.rst)
     - ECO, GDS filled
     - +0.37 (+0.40)
     - 0
     - +0.09 (+0.09)
     - not read
     - 0 (router)
     - as release 1.1.1, 64 spares wired
     - as release 1.1.1
   * - release 1.2 ECO, trial 7: grant pairs joined in their groups and buffered (eco.rst)
     - ECO, GDS filled
     - +0.37 (+0.40)
     - 0
     - +0.09 (+0.09)
     - not read
     - 0 (router; deck 0, density deck: TM2.c)
     - 37,481 as release 1.1.1, 66 spares wired
     - as release 1.1.1
   * - release 1.2.1 ECO: address decodes found by function, final DEF equal to trial 7's (eco.rst)
     - ECO, GDS filled
     - +0.37 (+0.40)
     - 0
     - +0.09 (+0.09)
     - not read
     - 0 (router; deck 0)
     - 37,481 as release 1.1.1, 66 spares wired
     - as release 1.1.1
   * - release 1.2.2 ECO: reset term in the patched RTL's latency assertion, same reference netlist and final DEF (eco.rst)
     - ECO, GDS filled
     - +0.37 (+0.40)
     - 0
     - +0.09 (+0.09)
     - not read
     - 0 (router; deck 0)
     - 37,481 as release 1.1.1, 66 spares wired
     - as release 1.1.1

In the release candidate the global route reports that two gcell edges
exceed the capacity left after the layer derating by two tracks, all with
free tracks (``logs/groute.log``), so no edge overflows its real tracks.
Its ``groute_congestion.rpt`` holds markers of an earlier route, as the
router warns, and was not used. The router's count of 0 violations is
from ``droute_drc.rpt``, and the flow's figures from ``final.rpt``,
``dplace.rpt`` and ``floorplan.rpt``. Sign-off's figures are from its
slack check on the same ``final.def`` (``so_slack/report.json``), and the
deck's single marker, TM2.c on TopMetal2, from the whole run of release
1.0. In release 1.0.1 the global route is that of the release candidate,
since the timing ECO runs after detailed routing and resized 30 cells,
and the figures in brackets are those of the whole run of signoff.rst.

The 1.1 placement's setup figure is the recovery of the core reset into
the shaper before the clock tree, through reset buffers that repair left
inside lane band 3. The repair after the tree rebuilt them (+2.37 ns of
recovery), so the figure is as measured and the flow was left unchanged
(mbist.rst, section 2). The 1.1 figures in brackets are those of the
whole run of signoff.rst.

In release 1.1.1 the slew bound added about 630 buffers in the detailed
placement's repair, and the final global route has 44 gcell edges over
the derated capacity by one track, all with free tracks, against 5 in
1.1. Its figures in brackets are sign-off's on the kit's current Liberty,
which release 1.1's were not.

The release 1.2 rows are metal-only ECOs of the release 1.1.1 layout on
its spare cells, routed incrementally; their figures are the flow's
``final.rpt`` and, in brackets, sign-off's whole run of the ECO's
configuration (trial 7) or its quick slack run (trial 6). Trial 6 missed
by 0.104 ns with the fill extracted, and trial 7 keeps +0.204 ns
(eco.rst, section 3). Release 1.2.1 builds trial 7's final DEF and routed netlist
byte for byte from a script that finds its address decodes by function,
and its figures in brackets are those of its own whole run (eco.rst,
sections 1 and 5). Its density deck was not run again, because no layer
of the filled GDS changed against release 1.2's. Release 1.2.2 changes an
assertion alone, and its figures in brackets are those of its own whole
run (eco.rst, section 10.3).

The mutation check of the testbench, with its survivors and the reasons
they are left, is recorded in mutants.rst. The worst path of each timing
group is in paths.rst, the memory test's layout in mbist.rst, the hand-off views in views.rst, the density fill
in fill.rst, the antenna decks on the filled GDS in antenna.rst, the
testbench's build time in bench.rst and the SRAM model's comparison with
the kit's model in sram_model.rst.
