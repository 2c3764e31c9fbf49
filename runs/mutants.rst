===========================
kadina_cap mutation check
===========================

1. Design
=========

The mutation check of sign-off draws 30 mutants over all modules and 20 in
the control logic, runs every bench run against each, and counts a mutant
as caught when a run fails. The bars are 85% over all modules and 70% in
the control logic. Every survivor was given a better test, or the reason
why no test at the ports can catch it is given in sections 4 to 7. The design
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
     - transmit timing, section 3.1 (every run with paced lines)
   * - ``u_tx_shaper.kill[4]`` stuck at 1 in the clear of the ahead register
       (new after the clean-up)
     - line 4 loses the symbol that waits while its samples are flushed, so
       its later samples are wrong
     - the second ``adapt`` batch pauses 600 cycles before every other pass,
       which makes every line flush about 15 times (``adapt``)

3.1 Transmit timing
-------------------

The testbench holds every transmit sample to its cycle. Phase p of symbol n
is due at edge r + 200 + p x floor(I / 2), where r is the edge that took
receive sample 2n+1 and I the cycles from sample 2n to it. A symbol is
judged once its last phase is due, and only if its line stayed within the
rated load of the port description. The conditions as the testbench reads
them are listed in the next table. k counts the lines in service at some
edge from sample 2n-1 to r + 200, each from the first byte of its enable
frame to 200 cycles after the end of its disable frame or to a core reset.

.. table::

   ================================ ==========================================
   condition                        judged as
   ================================ ==========================================
   receive samples 56 to 1023       every interval between samples 2n-1 to
   cycles apart                     2n+3 that were taken by the last phase
   sample 2n+1 after sample 2n-1    by at least k x W + LANES + 13 (not for
                                    n = 0)
   sample 2n+3 after sample 2n+1    by more than 3 x floor(I / 2), if taken by
                                    the last phase
   line in service                  no disable frame ended and no core reset
                                    fell before the last phase
   ================================ ==========================================

Other symbols keep the checks of order and value and are counted as
unjudged. A run that paces a line within the rated load and judges no
symbol fails. The check replaced the spacing check of the earlier RTL,
which allowed 18 cycles either way. The counts on the RTL of ae532a8 are
given in section 6.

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
The verdict was withdrawn when the mutant survived again on the frozen RTL,
because the register description places the grant one cycle before the
pass's first slot (section 5.2).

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

5. Frozen RTL
=============

The frozen RTL gives a draw of its own. The counts of the sign-off run on
it and of the run after the added tests are given in the next table.

.. table::

   ================ ================ ================ =====================
   run              all modules      control logic    survivors
   ================ ================ ================ =====================
   before           27 of 30 (90%)   20 of 20 (100%)  3
   after            29 of 30 (97%)   20 of 20 (100%)  1
   ================ ================ ================ =====================

The draw was the same in both runs. The run after the tests reported::

   PASS  mutants      2 of 2 items passed, 476 s
   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 2 set aside)

Each survivor is listed in the next table with the check that now catches
it, or with the reason why none can.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - mutant
     - behaviour at the ports
     - check (run) or reason
   * - 7: ``sym_push`` never reset (``kadina_cap.sv`` line 136)
     - none with an rst_n pulse of 100 ns or more
     - survivor, section 5.1 (the earlier check broke the rst_n minimum)
   * - 21: bit 2 of ``slot + 1`` stuck at 1 in ``slot_near_end``
       (``cap_sequencer.sv`` line 394)
     - the next pass is granted three cycles before its first slot, so a
       line that starts to ask one or two cycles later waits a pass
     - ``grant_instant_trials`` (``one_line``), section 5.2
   * - 28: bit 2 of ``buffer_count - 2`` stuck at 0 in the write index of
       line 2 (``cap_sequencer.sv`` line 197)
     - none
     - equivalent, section 5.3

The check of mutant 21 was shown failing on a copy of the RTL with the
mutation applied by hand, and on the mutated netlist form of the sign-off run, and passing
on the RTL. The twelve runs take 7.6 s together in Verilator. Every run
also passes in the simulator (``make sim``), and the two changed runs pass
on the routed netlist.

5.1 Symbol port register
------------------------

The mutant cannot show with a reset that the port description allows.
sym_ready is low while the core is in reset, so the first clk edge inside
the reset loads sym_push from a transfer that cannot happen, and the flops
of the shaper are still held in reset at that edge. An rst_n pulse of
100 ns spans at least 13 clk edges in func mode and 2 at the 40 ns shift
clock. The check that caught the mutant pulled rst_n low for half a clk
period in scan mode, below the 100 ns minimum, and it was withdrawn.

Its place in ``core_reset`` is taken by ``reset_after_transfer``, which
keeps the property at the ports within the specification. A symbol for
line 0 is transferred, and rst_n falls a quarter period after that edge
and stays low for 100 ns in func mode. Every output must be low in the
reset, sym_ready must return at the third edge after the release, and
every STAT register must read 0 afterwards. The RTL passes it, and so does
a copy with the reset of sym_push removed by hand, so mutant 7 is a
survivor.

5.2 Arbitration instant
-----------------------

At five lanes an FBQ block has four slots, and the mutant arbitrates from
the first of them instead of the third. The register description grants a
pass one cycle before its first slot, and the specification grants round
robin among the lines that ask. Lines 3 to 5 are put in service without
sessions. Line 3 makes a pass alone, line 5 asks early in it, and line 4,
next in turn after line 3, sends its second sample 29 to 33 cycles after
line 3's (W - 3 to W + 1). A line asks two cycles after its second sample,
and a pass of a line alone starts four cycles after it, so line 4 must
decide before line 5 up to W cycles and after it at W + 1. The RTL meets
all five trials. The mutant lets line 5 go first at W - 1 and W::

   BENCH ERROR at 145401.9 ns (cycle 19340): line 4 31 cycles behind line 3 was granted after line 5 (W = 32)
   BENCH ERROR at 146740.1 ns (cycle 19518): line 4 32 cycles behind line 3 was granted after line 5 (W = 32)

5.3 Receive buffer write index
------------------------------

The argument of section 4.2 still holds. A line asks only with two samples
buffered. Between its grant and the pop in the pass's second slot the count
can only grow, because only the line's own pass pops or clears its buffer,
its passes never overlap, and a reset clears the count and the pass
together. Every pop therefore finds 2 to 4 samples, and bit 2 of the count
less two is 0 wherever the write index uses it. The coarse clock gate of
the buffers opens for every store and every pass take, so it does not
change the count's next state.

The proof is run by ``make write-index-proof`` with PDR on
``rtl/cap_sequencer.sv`` as it stands, here at commit 4478144, unchanged
since 961bc0b. A checker bound into the sequencer
(``formal/write_index_check.sv``) asserts for every line, in every step,
that a pop finds at least two samples and that the count never exceeds 4.
The inputs are free, the reset is low in the first step and the clock gate
cell is modelled as a latch and an AND gate. The sequencer's own concurrent
assertion of the stop rule is cut from the prover's copy, because the
Yosys front end rejects it. Both assertions hold with scan_en at 0 and with
scan_en free. A bound of three on the count and a least count of three at
a pop must fail, so the proof is not vacuous. The target printed:

.. code-block:: text

   sequencer of rtl/ at 4478144, last changed in 961bc0b
   scan_low: PASS in 4 s
   scan_free: PASS in 16 s
   count_three: FAIL, write_index_check.sv:19 at step 12
   pop_three: FAIL, write_index_check.sv:21 at step 14
   write-index-proof: both proofs pass and both bounds of three fail, as they must

The steps are counted from 0, so the two traces are 13 and 15 steps long.
With ``WRITE_INDEX_COMMIT=961bc0b`` the four results are the same. The
mutant is equivalent, and no test can reach it.

6. Fixed transmit cycles
========================

The RTL of ae532a8 sends the transmit samples at the fixed cycles of
section 3.1, and its new shaper gives a draw of its own. The counts of the
sign-off run before and after the two checks added for it are given in the
next table. The first run used the testbench of 859dc29 and the second that
of 0e9f350, on the same RTL.

.. table::

   ================ ================ ================ =====================
   run              all modules      control logic    survivors
   ================ ================ ================ =====================
   before           25 of 30 (83%)   19 of 20 (95%)   6
   after            26 of 30 (87%)   20 of 20 (100%)  4
   ================ ================ ================ =====================

The run after the checks reported::

   PASS  mutants      2 of 2 items passed, 1095 s
   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 2 set aside)

The two survivors that were caught are listed in the next table with the
check that now fails on them. Each check fails on a copy of the RTL with the
mutation applied by hand, with the line shown.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - mutant
     - behaviour at the ports
     - check (run)
   * - 29: ``flushing`` at two held symbols instead of three
       (``cap_tx_shaper.sv`` line 259, line 1)
     - at the 56-cycle minimum a line holds two symbols behind the one it
       sends, and the mutant sends the rest of that symbol at once
     - lines 0 and 1, and line 2 earlier, paced at 56 cycles (``tx_timing``)
   * - 103: ``valid_bit`` of line 5 never reset (``cap_tx_shaper.sv``
       line 643)
     - tx5_valid stays high through a core reset that falls while a sample
       is presented
     - rst_n falls for 100 ns in a cycle with a sample of each line in turn,
       every output low at the next edge (``core_reset``)

The lines that the two checks print on the hand-made copies are::

   BENCH ERROR at 131982.2 ns (cycle 17555): transmit timing: line 1 session 1 symbol 31 phase 2 left at edge 17500, due at 17525 (receive sample 63 at edge 17269, I = 56)
   BENCH ERROR at 352079.2 ns (cycle 46831): tx_valid 100000 in reset

The survivors are listed in the next table with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - mutant
     - behaviour at the ports
     - reason
   * - 7: ``sym_push`` never reset (``kadina_cap.sv`` line 136)
     - none with an rst_n pulse of 100 ns or more
     - section 5.1
   * - 11: ``urgent`` stuck at 1 (``cap_tx_shaper.sv`` line 258)
     - the engine computes for the lowest line with room instead of the
       lines near their cycle first
     - every judged symbol still leaves at its cycle, also in a trial with
       the six lines aligned at 105 cycles, the pair bound at six lines; not
       shown equivalent (order left free since, section 7.1)
   * - 15: the urgent choice in ``pick_mask`` never taken
       (``cap_tx_shaper.sv`` line 294)
     - as mutant 11
     - as mutant 11 (caught since, section 7.1)
   * - 30: bit 5 of the third held symbol of line 2 inverted
       (``cap_tx_shaper.sv`` line 531)
     - a third held symbol is sent with a wrong code
     - a line holds a third symbol only outside the rated load, and the
       mutant passes every run, so none sends such a symbol of line 2 with
       that bit changed; not analysed further (caught since, section 7.2)

The transmit timing judged and left unjudged the symbols given in the next
table, from ``make sim`` on ae532a8. Every run passes there and in
sign-off.

.. table::

   ============== ======== ==========
   run            judged   unjudged
   ============== ======== ==========
   workload       188      0
   throughput     0        300
   core_reset     36       44
   ring_reset     4        140
   adapt          0        386
   feedback       0        576
   symbols        200      0
   tx_timing      185      3
   backpressure   0        144
   one_line       29       50
   registers      108      0
   review         471      59
   ============== ======== ==========

The runs that drive saturated or surging lines judge no symbol. The 4 of
``ring_reset`` are symbol 0 of its four lines paced at 60 cycles, to which
the pair condition does not apply, and the pair bound for k = 4 (146
cycles) rules out every later one.
``registers`` now ends with the transmit coefficient sequence, so that the
bench stays within the twelve runs that sign-off allows. The twelve runs
take 18.2 s together in Verilator on a loaded machine. Line coverage is
99.4% (935 of 941) and branch coverage 99.4% (336 of 338), and the branch
missed in the shaper is the choice of a flushing line in ``pick_mask``.

7. Shaper survivors
===================

Two of the three survivors of section 6 in the transmit shaper now fail a
check, and the third is shown to change no output that the port
description fixes. The RTL is that of ae532a8, unchanged since, and the
draw is the same as in section 6. The counts of the mutation check before
and after the two checks are given in the next table.

.. table::

   ================ ================ ================ =====================
   run              all modules      control logic    survivors
   ================ ================ ================ =====================
   before           26 of 30 (87%)   20 of 20 (100%)  4
   after            28 of 30 (93%)   20 of 20 (100%)  2
   ================ ================ ================ =====================

The sign-off run of the mutants alone after the checks reported::

   PASS  mutants      2 of 2 items passed, 1176 s
   93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 2 set aside)

The survivors are mutant 7, which keeps the reason of section 5.1, and
mutant 11 (section 7.1).

7.1 Urgent samples first
------------------------

Mutant 15 drops the preference for lines whose next sample is due within
32 cycles, so the engine computes for the lowest line with room, whatever
the cycles of the lines' next samples. Within a symbol a line sends one
sample every half interval, at least 28 cycles apart, but phase 3 of one
symbol and phase 0 of the next leave on adjacent edges when sample 2n+3
follows sample 2n+1 by exactly 3 x floor(I / 2) + 1 cycles, which the
rated load allows. Every sample sent frees a place in the port or the
stage, so such a line asks the engine for two samples at once.

The check sets up this boundary on all six lines in the same cycle. Each
line alternates a symbol with I = 180 and a shorter one, and every pair
ends 271 cycles after the one before. The short symbol has I = 120 on
lines 0 to 4 and I = 56 on line 5. At every boundary into a short symbol,
lines 0 to 4 ask for ten samples, whose next phases are 60 cycles away,
and line 5 asks for phase 1, which is due 28 cycles after its phase 0.
Ten samples take the engine 30 cycles. The RTL computes line 5's sample
first, because it is due within 32 cycles, and every line keeps its
cycles. Mutant 15 serves lines 0 to 4 first, and phases 1 to 3 of line
5's short symbol leave 7 cycles late. Every line stays within the rated
load at k = 6, with pairs 271 cycles apart (at least 210), samples 56 to
215 cycles apart, and 271 > 3 x 90.

The boundaries run at the end of ``tx_timing`` (``symbol_boundaries``),
with the six sessions of ``workload.hex`` started again, and the run
fails if fewer than 100 symbols are judged there. The sign-off run of the
unmutated RTL judged 188 of them and passed. A copy of the testbench with
every line's pairs 156 cycles apart, below the pair bound, judged 1 and
failed on that count in the simulator. The mutation run reports::

   BENCH ERROR at 216815.4 ns (cycle 28839): transmit timing: line 5 session 5 symbol 1 phase 1 left at edge 28790, due at 28783 (receive sample 3 at edge 28555, I = 56)
   BENCH ERROR at 216815.4 ns (cycle 28839): transmit timing: line 5 session 5 symbol 1 phase 2 left at edge 28818, due at 28811 (receive sample 3 at edge 28555, I = 56)

Mutant 11 is not the same. The draw sets the urgent bit of line 5 alone,
so line 5 is preferred to lower lines that are not near their cycle, and
it still comes after every lower line that is. It can take a pick from a
lower line only while that line's next sample is 32 or more cycles away,
and at most two picks before it must send. The lower line may then enter
its last 32 cycles with its sample still to compute, where the RTL might
have computed it earlier, but within those cycles line 5 comes after it.
No case within the rated load was found in which that makes a sample
late. The order in which the samples of different lines are computed is
not visible at the ports, so doc/interface.rst, section 2, now states it
free as long as every sample leaves at its cycle, with this case as its
example.

``make priority-lockstep`` (tb/priority.mk, needing no layout) shows it
in simulation. It takes the RTL from git, makes a copy with line 5's
urgent bit set by a one-line edit, and runs both side by side in the
simulator under pacing within the rated load on six lines
(``tb/priority_lockstep_tb.sv``). The pacing is 160 rounds of the
boundaries above with short intervals drawn from 56 to 140 and up to 3
cycles added, then 240 random pairs per line, each checked against the
rated load as it goes out. Every transmit sample of the RTL is held to its
cycle, and the copy must equal the RTL at txN_valid in every cycle, at
txN_sample while txN_valid is high, and at sym_ready, the decision stream
and the ring output. ``make priority-lockstep-fault`` runs the same with
the urgent choice of mutant 15 removed and must stop on a difference. At
c1ce4ff the targets printed::

   variant:       urgent[l]       = (l == 5) | ((compute_phase == 2'd0) ? head_near : pace_near) | hurry[l];
   lockstep: 159116 cycles, 13440 transmit samples and 3360 decisions compared, 13440 samples of the RTL at their cycles
   priority-lockstep: line 5 always urgent matches the RTL

   variant:     if (1'b0) begin
   LOCKSTEP ERROR at cycle 13016: tx5_valid 0, RTL 1
   priority-lockstep-fault: the lowest-line pick fails, as it must

A separate testbench also ran the mutant beside the RTL in 360 variants of
the boundary case (lower lines at I = 56, 80 or 120, line 4 and line 5
each on its own pattern, offsets of up to 6 cycles) and 1.8 million cycles
of random boundaries, with no difference at tx_valid. These runs are no
proof. Mutant 11 stays a survivor, whose only effect is an order that the
port description leaves free.

7.2 Third held symbol
---------------------

Mutant 30 inverts bit 5 of held slot 2 of line 2, which fills only while
the line holds three symbols. A copy of the testbench that reads
``held_count`` showed that no run brought any line past two held symbols.
The release timers stand in the way. A pair that finds both timers in use
makes the older symbol untimed, which is sent as soon as it is computed,
and a symbol whose phases would run past the next symbol's phase 0 is
hurried. A line holds three symbols only when three passes take symbols
between the edge at which its current symbol leaves phase 0 and the edge
at which it computes phase 3, after phase 1 has left, and neither rule
acts. The passes of one line are at least W + LANES + 10 = 47 cycles
apart, so this needs a half interval near 49.

The check makes line 2 alone take three symbols that way in each of four
rounds. Symbol 4k has I = 98, and the next three pairs end 152, 198 and
243 cycles after sample 8k+1. Passes 4k+1 to 4k+3 carry no symbol,
because the framer sends a line's next symbol only after its last
decision, which would hold the passes apart. A sweep of the second pair's
end in a separate testbench gave three held symbols from 197 to 199
cycles and none at 200 or later. The third held symbol is a zero-level
pair, and the mutant turns it into level 4 on the I rail, so the
transmit samples of the next six symbols differ from the model.

The session is session 3 of ``one_line.hex`` (16 passes), run by
``held_three`` in ``one_line``. Every transmit sample is checked against
the model, as in every run. A line holding three symbols sends its
current symbol at once (specification, section 2.5), so the bench also
fails the run unless phase 2 of symbol 4k leaves more than 20 cycles
ahead of its paced cycle in every round. A change of timing that loses the
case then fails instead of passing unseen. The unmutated RTL passed with
phase 2 ahead in 4 of 4 rounds. A copy of the testbench with the second
pair ending 200 cycles after sample 8k+1 failed in the simulator, as it
must::

   line 2 sent phase 2 ahead of its cycle in 0 of 4 rounds with three symbols taken
   BENCH ERROR at 176394.8 ns (cycle 23463): line 2 did not send at once on holding three symbols, so its third held symbol went unused

The mutation run reports::

   BENCH ERROR at 145995.8 ns (cycle 19419): line 2 session 3 symbol 3 phase 0: transmit sample -77, model 0
   BENCH ERROR at 146033.4 ns (cycle 19424): line 2 session 3 symbol 3 phase 1: transmit sample -362, model 0

7.3 Figures
-----------

The transmit timing judged and left unjudged the symbols given in the next
table in the two changed runs, from the sign-off bench run.

.. table::

   ============== ======== ==========
   run            judged   unjudged
   ============== ======== ==========
   tx_timing      373      3
   one_line       29       66
   ============== ======== ==========

The twelve runs take 18.8 s together in Verilator on a loaded machine,
the longest being ``registers`` at 3.0 s, and the two changed runs also
pass in the simulator. Line coverage is 99.6% (937 of 941) and branch coverage 99.4%
(336 of 338), and the branch missed in the shaper is still the choice of a
flushing line in ``pick_mask``.

8. Release 1.1
==============

The memory test changed the RTL, so sign-off drew new mutants. The whole
run of ``runs/signoff.rst``, with the bench of 7339da0, caught 27 of 30
and 20 of 20 in control logic. Two others were proved equivalent and one
was set aside by rule (a column read flop stuck at 1 on ``A_BIST_REN``
alone, an idle pin). The three survivors are listed in the next table.

.. table::

   ======= =========================================== ======================================
   mutant  change                                      answer
   ======= =========================================== ======================================
   8       ``sym_push`` never reset                    mutant 7 of release 1.0.1 (section 5.1)
   12      line 5 always urgent in the shaper          mutant 11 of release 1.0.1 (section 7.1)
   13      ``second`` set at the start of a memory     caught by the bench of 7052f61
           test in ``cap_mbist``
   ======= =========================================== ======================================

Mutant 13 starts the first read-write element one operation late, so the
test skips one read and sets done at S + 5,123 instead of S + 5,124. With a
fault-free memory nothing else differs, and the bench then judged each
read of MBIST with one edge of doubt on S and on its own perform edge, so
a read at S + 5,123 or S + 5,124 could show either. The port description
now states that an access is performed at exactly the fifth clk edge when
no clk edge comes within 3 ns of the ring edge that ends its frame. The
bench sends a read near the end of three tests (runs ``registers``,
``one_line`` and ``core_reset``) from such an edge, performed at exactly
S + 5,124, where it must show running. On a copy of the RTL with the
mutation made by hand, the three runs fail, and the bench of 7339da0
passes them:

.. code-block:: text

   BENCH ERROR at 497793.3 ns (cycle 66214): read before done: MBIST reads 0802, performed at S + 5124, expected running

The release run draws the same mutants on the bench of 7052f61 (release
notes, section 1.1). A done that comes one to four edges late cannot be
caught this way, because with the clocks' 7.518 and 40 ns periods a read
ends only at S + 5,124 or S + 5,129 near the end of a test.

8.1 Release 1.1.1
-----------------

The RTL is that of release 1.1, so the draw is the same. On the
restructured testbench, with the grant-edge sessions at the end of the
one_line run, the whole run and the release run both caught 28 of 30 and
20 of 20 in control logic, with mutants 8 and 12 surviving for the
reasons of section 8. The mutants check took 1,278 s in the whole run and
1,246 s in the release run, against 5,673 s in release 1.1's whole run,
because the bench's build no longer takes minutes (``runs/bench.rst``).

9. Not checked
==============

A disable write that lands at the arbitration edge still lets the granted
pass start one edge later, where the register description says a pass that
starts after the write uses the new value. The ports cannot show the write's
edge, because the bridge latency is not specified, so no test covers it.

The ``access_done`` mutant is caught only where a toggle seen by the ring
node lines up with the two ring edges before it sees the core reset, 5 of
the 96 rounds at the specified clocks. A change of clock phases could move
those rounds.

The grant-instant trials take the two cycles from a line's second sample to
its request from the bench's own timing of a line alone, which the
specification does not give. A design with another input latency would
move the expected boundary and fail the trials without a fault in the
arbitration. The proof of section 5.3 leaves out the sequencer's concurrent
assertion of the stop rule, which is checked only in simulation.

The transmit timing reads three points that the port description leaves
open. Condition 1 covers the intervals of samples 2n-1 to 2n+3 taken by the
last phase, k counts the lines in service from sample 2n-1 to r + 200, and
the pair condition does not apply to symbol 0. A line's service is taken
from the bench's own frames with 200 cycles of margin after a disable, so a
symbol within the rated load can stay unjudged near a disable. The saturated
and surging runs judge no symbol.

Mutant 11 is shown harmless only by the lockstep runs of section 7.1,
which cover the pacing they draw and are no proof. The case of section 7.1
was found with a separate testbench that ran the RTL and a copy with
mutant 15 applied by hand side by side and compared tx_valid. Random
pacing within the rated load on six lines had shown no difference in 4.5
million cycles before the symbol boundary was tried.
The case of section 7.2 holds three symbols only for a window of three
cycles at the end of the second pair, so a change of the shaper's timing
can lose it. The check then fails on its reach condition, which reads a
cycle outside the rated load that the port description leaves open and
takes it from the flush rule of the specification.
