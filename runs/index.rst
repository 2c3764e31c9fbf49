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
where sign-off ran.

.. list-table::
   :header-rows: 1
   :widths: 30 10 9 9 9 14 6 13

   * - run (record)
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - placed cells
   * - six lanes, Metal5 core straps, no setup repair (placement.rst)
     - dplace
     - -1.88
     - -30.7
     - not read
     - 3% of the die
     - none
     - not read
   * - six lanes, Metal5 over SRAMs only, no setup repair (placement.rst)
     - dplace
     - -2.48
     - -46.5
     - not read
     - 4 edges by 4
     - none
     - not read
   * - six lanes, setup repair (placement.rst)
     - dplace
     - +0.40
     - 0
     - not read
     - not read
     - none
     - not read
   * - six lanes, repair cells banded by location (placement.rst)
     - dplace
     - -0.23
     - -0.65
     - not read
     - not read
     - none
     - not read
   * - six lanes, repair cells banded by wiring (placement.rst)
     - dplace
     - +0.65
     - 0
     - -0.68
     - 1 edge by 1
     - none
     - 33,874
   * - four lanes, trial (lanes.rst)
     - dplace
     - +0.59
     - 0
     - not read
     - not read
     - none
     - 26,664
   * - seven lanes, trial (lanes.rst)
     - dplace
     - +0.55
     - 0
     - not read
     - not read
     - none
     - 38,261
   * - five lanes, the design (lanes.rst, placement.rst)
     - dplace
     - +0.72
     - 0
     - -0.66
     - 20 edges by 20
     - none
     - 31,137
   * - five lanes, reads padded and one-cell reset bypass, c4b4b7a (placement.rst)
     - dplace
     - +0.62
     - 0
     - -0.69
     - 1 edge by 1
     - none
     - 30,008

The routed runs follow (routing.rst, power.rst, signoff.rst). Slack and
hold are on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 30 10 9 9 9 14 6 13

   * - run (record)
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - placed cells
   * - lane bands kept to the end (routing.rst)
     - groute
     - +0.52
     - 0
     - -0.38
     - 2,911 edges
     - not routed
     - not read
   * - bands released after placement (routing.rst)
     - final
     - +0.28
     - 0
     - +0.06
     - 1 edge by 1
     - 0 (deck 0)
     - not read
   * - RTL of 6b50846 (routing.rst, power.rst)
     - final
     - +0.51
     - 0
     - +0.09
     - none
     - 0
     - not read
   * - frozen RTL of 961bc0b, coarse gates (signoff.rst)
     - final
     - +0.32
     - 0
     - +0.10
     - none
     - 0 (deck 0)
     - 32,737

The mutation check of the testbench, with its survivors and the reasons
they are left, is recorded in mutants.rst.
