===========================
kadina_cap mutation check
===========================

1. Design
=========

The mutation check of sign-off draws 30 mutants over all modules and 20 in
the control logic, runs every bench run against each, and counts a mutant
as caught when a run fails. The bars are 85% over all modules and 70% in
the control logic. Every survivor was given a better test, or the reason
why no test at the ports can catch it is given in section 4. The design
was not changed for any of them.

2. Results
==========

The counts before and after the added tests are given in the next table.
The draw is the same in both runs except for one mutant, because the RTL
was cleaned up in between (arrays read through padded copies).

.. table::

   ================ ================ ================ =====================
   run              all modules      control logic    survivors
   ================ ================ ================ =====================
   before           26 of 30 (87%)   16 of 20 (80%)   8
   after            28 of 30 (93%)   19 of 20 (95%)   3
   ================ ================ ================ =====================

The eleven runs take 7.4 s together in Verilator (7.2 s before), the
longest being ``registers`` at 1.5 s. Line coverage is 99.5% (837 of 841)
and branch coverage 99.3% (305 of 307). Every run also passes in the
simulator (``make sim``).

3. Tests added
==============

The next table gives each caught survivor, the behaviour it breaks at the
ports and the check that now fails on it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - mutant
     - behaviour at the ports
     - check (run)
   * - ``u_ring_node.ack_seen`` stuck at 0
     - the node answers a frame as soon as it is issued whenever the core's
       acknowledge toggle stands at 1, so a read cut by a core reset comes
       back done with the previous access's data
     - a transfer cut by a core reset before the core can take it comes back
       with status 0x05, at the second core reset and in 96 more resets
       that cut a read at swept clock phases (``core_reset``)
   * - ``u_config.access_done`` stuck at 1
     - the acknowledge toggle flips every core cycle, so the node answers
       whenever the synchronized toggle differs from its last-seen value in
       two cycles running, and can answer done to a read that a core reset cut
     - the same check; the rounds that release the reset while the read is
       on its way catch it in 5 of 96 rounds (``core_reset``)
   * - ``u_config`` coefficient 30 also written by address 0x3C
     - a write to TXQ(4) also lands on TXQ(6)
     - the coefficient bank is written a second time from the top address
       down and read back (``registers``)
   * - pacing counters of lines 4 and 5 (``since_bits``, ``countdown_bits``)
     - transmit samples leave 3 or about 34 cycles apart where half the
       receive interval is 66
     - spacing of transmit samples, section 3.1 (every run with paced lines)
   * - ``u_tx_shaper.kill[4]`` stuck at 1 in the clear of the ahead register
       (new after the clean-up)
     - line 4 loses the symbol that waits while its samples are flushed, so
       its later samples are wrong
     - the second ``adapt`` batch pauses 600 cycles before every other pass,
       which makes every line flush about 15 times (``adapt``)

3.1 Transmit spacing
--------------------

Each span from phase 0 of a symbol to phase 1, 2 or 3 must lie within 18
cycles of that many half receive intervals. A sample takes the shaper three
cycles and the six lines share it, so 3 x 6 = 18 cycles are allowed for
contention. A span is judged only while the receive interval holds steady
and before the second sample of the line's next pass is sent, because that
pass cannot start earlier and would flush the rest. Intervals under 24
cycles are not judged. Over all runs 1,873 spans were judged, and each
lay 0 to 11 cycles above its number of half intervals rounded down (11 in
the flushing ``adapt`` batch, at most 6 elsewhere). A run that paces a line
at 24 cycles or more and judges no span fails.

4. Survivors left
=================

4.1 Arbitration instant
-----------------------

``slot_near_end`` with bit 2 of ``slot + 1`` stuck at 1 arbitrates at the
first FBQ slot of a pass instead of the third, two cycles earlier. The
grant is still round robin among the lines that ask, and passes still run
back to back. The specification does not fix the cycle at which the asking
lines are sampled before the pass boundary, so a line that starts to ask in
those two cycles may be served one pass later. Only the order of passes of
different lines changes, and each line's decisions and samples stay the
same. The mutant is harmless by the specification, and no test was added.

4.2 Receive buffer write index
------------------------------

Bit 2 of ``buffer_count - 2`` stuck at 0 in the write index of line 2
matters only for a pop with fewer than two samples buffered. A pass is
granted only with two samples buffered, and only the line's own pass takes
them, so the count is 2 to 4 at every pop and bit 2 is 0. A PDR run of the
sequencer with free inputs and ``scan_en`` at 0 proves that no pop finds
fewer than two samples and that the count never exceeds 4. The same run
with a bound of three fails at step 18. The mutant is equivalent.

4.3 Lane 2 slot-1 flag
----------------------

``s1_second`` stuck at 1 in lane 2 opens its outgoing and incoming slot-1
links on every slot. Lane 3 captures the outgoing link at the same edge
that the extra write lands on, so it still takes the slot-1 entry. Lane 1
writes its outgoing link next at slot 1 of the following section, B cycles
later, and lane 2's last extra capture before the use samples it at that
same edge. The entry used for the block's lowest tap is therefore unchanged
for every block size. The argument holds whenever ``scan_en`` is 0, as it
must be in functional operation, so the mutant is equivalent in function.

5. Not checked
==============

A disable write that lands at the arbitration edge still lets the granted
pass start one edge later, where the register description says a pass that
starts after the write uses the new value. The ports cannot show the write's
edge, because the bridge latency is not specified, so no test covers it.

The ``access_done`` mutant is caught only where a toggle seen by the ring
node lines up with the two ring edges before it sees the core reset, 5 of
the 96 rounds at the specified clocks. A change of clock phases could move
those rounds.
