====================
kadina_cap run table
====================

Every run that decided something is listed in the next table, with the
record that describes it. Slack is at the slow corner in func with 5%
derate and 225 ps setup uncertainty, with ideal clocks before the clock
tree. Overflow is that of the global route that detailed placement runs
for its congestion estimate. No run has been routed yet, so no DRC count
exists.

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

The mutation check of the testbench, with its survivors and the reasons
they are left, is recorded in mutants.rst.
