===========================
kadina_cap design review
===========================

1. Plan review
==============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Each fault below was shown with a
failing case, and the plan was fixed as stated before the RTL was written.
The next table gives the case, its severity, the fix and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - c(n-1) = 0, x = 1000, e(n-1) = 100, shift 10: the MAC added 98 x 1000 where equation 47 of the reference (D1 = D2 = 1) adds 0
     - the MAC uses the coefficient as read, and the updated one is only written back
     - bench ``adapt`` (large first update), and the bit-exact model in every run
   * - R2
     - serious
     - with k = 2d + c and the previous decision entering d = 1, FB taps 0 and 1 never held a decision (28 of 32 taps fed back)
     - the previous decision enters d = 0, so pair d holds the decision d + 1 symbols back
     - bench ``feedback`` (each of the eight delays contributes)
   * - R3
     - serious
     - symbol pairs stored as codes: an underrun sent a non-zero code, a start pass wrote (-7, -7), and a constellation change re-read stored entries through a new table
     - entries hold two 4-bit signed levels, zero included
     - bench ``symbols`` (start pass, underrun, constellation change in mid-traffic)
   * - R4
     - serious
     - after an odd number of ring writes, a core reset alone cleared the core's last-seen toggle and the held write was repeated on release
     - each domain's reset status is synchronized into the other, and a side holds the bridge idle while its partner is in reset and reloads its toggle at release
     - bench ``core_reset`` and ``ring_reset``, and the crossings check, which lists both reset-status synchronizers
   * - R5
     - serious
     - one in-order symbol FIFO for six lines paced apart: line 1 underran behind an early symbol of line 0
     - a next-symbol register per line behind the FIFO, so a line may be one symbol ahead
     - bench ``symbols`` (lines at different phases, symbols out of due order)
   * - R6
     - serious
     - reloading the 48 shared transmit coefficients over the ring took about five symbols of mixed shaping
     - transmit coefficient writes are refused while any line is enabled or in service
     - bench ``txcoef``
   * - R7
     - serious
     - an input register and a separate add at each hop put the decision 8 cycles after the last accumulate at six lanes
     - each hop is chain flop, wire, 36-bit add and chain flop, and the combiner takes the last lane's chain flop directly (3 cycles at six lanes, 4 at five, see L2)
     - latency assertion in the RTL, and placed timing of the hop
   * - R8
     - minor
     - -e overflowed at e = -8192
     - e saturates to plus or minus 8191; the slicer later turned out to bound the error to plus or minus 5120, so the case cannot arise and the error needs no clip
     - bench ``adapt`` (full-scale samples reach e = 5120 at CAP-16, large exponents)
   * - R9
     - minor
     - dec_ready low for 400 cycles at full load brought 9 decisions for 8 entries
     - passes never wait, and a decision that finds the FIFO full is dropped with a sticky flag
     - bench ``backpressure``
   * - R10
     - minor
     - one line alone cannot reach 144/LANES + 8 cycles a pass because of the interlock
     - the throughput figure is measured with six lines saturated, and the one-line period is stated separately (W + LANES + 10, 47 cycles at five lanes)
     - bench ``throughput`` and ``one_line``
   * - R11
     - minor
     - SRAM hold figures were the address values (B_DIN needs 1.02 ns at the slow corner and 0.40 ns at the fast one)
     - about one delay cell per SRAM input, about 300 cells at six lanes and 250 at five, counted in the estimate
     - hold at both corners in sign-off
   * - R12
     - minor
     - busy-cycle figures used the 32-cycle bound
     - a pass is 26 slots at six lanes (32 at five), so full load is 156 of 266 cycles (192 at five) and two lines 52 (64), and the idle target binds
     - the three power figures
   * - R13
     - minor
     - cell figures too low for a lane and for configuration with the ring
     - about 3,500 placed cells a lane and 1,500 for configuration and ring; the first synthesis gave 3,100 a lane and 2,400, and the lane count was set from it (runs/lanes.rst)
     - cell count at first synthesis
   * - R14
     - minor
     - lane bands at 66% density under each SRAM against 35% overall, with empty side strips
     - SRAM columns flush with the west, north and east edges, and lane bands extended toward the centre (about 55%)
     - placement density and global-route congestion of the first placed run

2. Lane count change
====================

The lane count was then set to five from the trial synthesis, which
changed the schedule and the floorplan. The change was reviewed the same
way, against the requirements, the plan and the documents of the design.
The next table gives the faults shown and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - with B = 4 for FBI and FBQ, lanes 0 to 3 hold taps 0 to 15 and lane 4 none; if a lane's sum were gated by its slot-valid bits, lane 4 would add its ECQ sum (for example 0x4000 x 7168) into both FB totals
     - every section sum starts afresh at the section's first slot whether or not it holds a tap (as the RTL does), and the specification now says so
     - bench ``feedback`` and every bit-exact run at five lanes
   * - L2
     - minor
     - the last accumulate of a pass is in lane 3 (FBQ tap 12), and the hop through lane 4 makes the decision latency 4 cycles, not 3; the assertion counted from lane 4's empty slot
     - the specification states 4 cycles at five lanes, exactly the limit, and the assertion counts from the last lane that holds an FBQ tap
     - the latency assertion in every bench run, which fails at a bound of 3 cycles
   * - L3
     - minor
     - the entry links were described as read two slots later, where the previous lane reads those entries in its slots 0 and 1, B-2 slots earlier
     - the specification gives the hold of B-1 cycles and the registers at both ends
     - bit-exact bench runs at five lanes
   * - L4
     - minor
     - the south band under the west column is 91 um tall, too small for the configuration and ring that the plan put there, and global routing of the placed design shows 20 edges over by 20 tracks
     - the configuration and ring are left to the placer, which puts them in the centre; after the RTL clean-up the estimate shows one edge over by one track, where the links from lane 1 to lane 2 pass beside the west SRAM column
     - global-route congestion of the placed run (runs/placement.rst) and of the first routed run (open)
   * - L5
     - minor
     - 204 south pins at an even pitch put clk at 840 um of 1890, not at the centre of the edge
     - the specification places clk after line 2 as the pin order gives; the trunk starts there
     - pin check of ``make check-layout``; the clock tree (open)
   * - L6
     - minor
     - this table still carried six-lane figures
     - rows R7, R10 to R13 give both counts
     - this document

3. Second plan review
=====================

Five more cases were raised against the plan just before the RTL freeze,
and each was worked through the RTL as it stands. The next table gives the
case, its severity, the outcome and the run that covers it. A case that the
design already handles is listed with the mechanism that handles it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - minor
     - a ring reset clears the request toggle of an idle node that holds 1, and the core sees the toggle change before the reset status and performs a request whose address and data are changing
     - no change for the toggle, which the core takes only when seen in two consecutive cycles with the ring out of reset, and which resolves at most one cycle apart from the reset status because one reset clears both. The held fields could still change, because the node went on shifting upstream bytes into its frame buffer in reset, and a core whose request synchronizer resolves one cycle late takes the request up to 45 ns after it was sent (a write to EXP(3) landed in CTRL(3) in simulation). The node now takes no byte while in reset
     - unit bench ``bridge``
   * - S2
     - minor
     - rst_n low for two clk cycles gives a core reset of about 30 ns, which the ring node's synchronizer at 40 ns can miss, so the node waits for an acknowledge that never comes
     - no change, already handled by core_in_reset, which stays high six clk edges after the internal reset and so lasts at least 52.6 ns against the 42 ns that the synchronizer needs (every frame was answered in simulation). Short pulses showed another fault, a request sent as the reset begins being performed after it while answered 0x05, which the existing 100 ns minimum of rst_n rules out. The specification derives both figures, and the port description now gives the right reason for the minimum
     - unit bench ``bridge``
   * - S3
     - none
     - a symbol for a line taken out of service waits at the head of the symbol FIFO on that line's full next-symbol register and stops the symbols of every other line
     - no change, already handled by the FIFO, which passes its head on in every cycle and drops a symbol that cannot be stored (sym_drop flag, and no flag for lines 6 and 7), so the head never waits. A symbol left in the register of a line that leaves service is cleared by its next start pass, which the specification now states
     - bench run ``review``
   * - S4
     - none
     - all six lines complete a receive pair in one cycle, so the line granted last starts its pass after its next receive sample, and if a transmit symbol began at a receive sample that line would store symbol n+1 where an idle line stores n, slipping the echo history
     - no change, already handled by the pass, which takes symbol n from the next-symbol register and gives the same pair to ECI and ECQ taps 0 and 1 and to the shaper, so nothing is taken at a receive sample. The specification now states which sample asks for the pass and the longest wait, 5W + 3 cycles (163 at five lanes, 149 seen in the ``throughput`` run), by which the transmit start moves
     - bench run ``review``
   * - S5
     - minor
     - software writes the enable bit of a line 0 and then 1, both writes land while one pass of the line is in flight, the sequencer never sees the bit low at a pass boundary, no start pass runs and the diverged coefficients stay. A line whose samples have stopped must still leave service
     - answered ring writes reach the core at least 15 ring_clk periods apart (592 ns, 78 cycles), longer than a pass of the line (47 cycles from grant to decision). A ring reset that cuts the frame of the first write lets the next one follow 8 periods later (about 42 cycles), and in simulation the line then stayed in service with no start pass. A CTRL write with the enable bit 0 now sends a stop pulse to the sequencer, which holds it as a pending stop, grants the line no pass and takes it out of service as soon as no pass of it is in flight, and an assertion checks this. A line with no pass in flight already left at once
     - bench run ``review``

4. Closure review
=================

A review of the signed-off layout of the frozen RTL, before hand-off,
raised the seven cases below. Each was settled by the test or run named.
Case C1 changed the RTL after the freeze (ae532a8), and the outline
frozen at 961bc0b was kept. The next table gives the case, its severity,
the outcome and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - six lines in service and line 5 granted after the other five: its pass takes symbol n up to 5W + 3 = 163 cycles after receive sample 2n+1, against 3 cycles with free lanes, and its transmit samples followed the pass, so the transmit phase against the line's own receive samples moved by up to 0.6 of a symbol with the other lines' load and the cancelled echo moved with it. The port description left the transmit cycles open
     - fixed. Phase p of symbol n now leaves at edge r + 200 + p x floor(I / 2) after receive sample 2n+1 (edge r), for every line, symbol and load within the rated load that the port description states. The shaper holds each line's taken symbols and release times, computes each sample ahead of its cycle and raises the valid at the cycle itself. 28,114 cells after synthesis against 25,356, filling the frozen core to 55.5%
     - every transmit sample of every run is judged against its cycle (1,221 symbols within the rated load over the twelve runs), bench run ``tx_timing`` with mixed paces, phases and lines entering and leaving, and ``make tx-timing-unfixed``, which fails on the frozen RTL
   * - C2
     - moderate
     - a fix after release must be made in metal alone, and the layout had no spare cell to connect
     - fixed. 25 groups of 13 spare cells (inverters, NAND2, NOR2, AOI21, OAI21, MUX2, buffers, one scan flop), 1.0% of the placed cells, along the lane bands and the periphery band, inputs tied low, outputs open, named ``spare_<group>_<cell>_<index>``. They are counted apart from the placed cells, and the gating share counts only flops with a live clock, so the tied-off spare flops are outside it. Sign-off needs no entry for them
     - ``make check-layout`` (spares check) and its damaged copy with a cut spare input
   * - C3
     - moderate
     - the GDS had no fill and sign-off's DRC ran without the kit's density rules
     - fixed but for TopMetal2. The gds stage fills Activ and Metal1 to TopMetal1 in the block's own GDS (``flow/fill.py``), and sign-off runs the kit's density rules. Global densities are 35.0 to 48.0% on the metals and 37.2% on Activ, GatPoly needs none at 21.6%, and every window rule holds. TM2.c, the whole-chip minimum of 25% on TopMetal2, fails, because TopMetal2 is left to the level above. It stands in the pending list for the level above to meet
     - sign-off's drc with density, ``runs/fill.rst``
   * - C4
     - moderate
     - check_antennas passes nets that the kit's antenna deck, or its stricter copy, would flag, and nets into the block can break the rule at the top
     - already handled for the block's own nets. The kit's antenna deck and the stricter copy found no marker on the filled GDS, the worst ratio being 197.8 against 200. Nets into the block were open to the top, so every input now has an ``sg13g2_antennanp`` beside its first gate, placed before global routing, and the LEF carries the pins' antenna areas
     - ``make antenna-decks`` (outside CI), ``runs/antenna.rst``, ``make lef-check``
   * - C5
     - minor
     - the run record named only one worst path, a ring-to-core bound, and no margin of the other path groups was on record
     - fixed. ``make paths`` reports the worst setup path of each group at the slow corner in func (SRAM read, MAC, accumulate, LMS update, SRAM write, gate enables, each port group, both bridge bounds, reset recovery) and the worst hold in func and shift at the fast corner, with slack and end points, and fails on a group that matches nothing
     - ``runs/paths.rst``, ``make paths-fault``
   * - C6
     - minor
     - two run records cited runs whose set-up was not committed (the lockstep simulation of the coarse gates and the write-index proof), and the sym_push mutant test drove a scan-mode reset shorter than the 100 ns minimum of rst_n
     - fixed. Both runs are make targets with fault cases (``coarse-gates-lockstep``, ``write-index-proof``). The sym_push test now uses a 100 ns reset in functional mode, and the mutant survives it, because the first clk edge of any legal reset reloads sym_push from a transfer that the low sym_ready forbids. It is listed as a survivor
     - ``runs/power.rst`` section 2, ``runs/mutants.rst``
   * - C7
     - minor
     - the clock-tree and power figures ran in the open timer where the place-and-route tool might serve
     - fixed for the clock tree, which now runs in the place-and-route tool with the same figures. The power figures stay in OpenROAD, because the place-and-route tool puts flop internal power about a third lower than OpenROAD and sign-off. The comparison stands in ``tools/README.rst``
     - ``make clock-tree``, ``make power``

5. Review after release 1.0
===========================

The plan's additions after release 1.0, the block sign-off scope of release
1.0.1 and the memory test of release 1.1, were reviewed once by reading,
against the requirements, the plan, the macro's model and Liberty and the
sign-off command's documentation. The three cases below were shown and
the plan fixed before the specification of the memory test was written.
The next table gives the case, its severity, the fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R15
     - moderate
     - with the density rules left out of the block's configuration, no sign-off step judges Activ, GatPoly or Metal1 to TopMetal1, which only the block can fill, and a release run leaves out the extra rules too
     - fixed. The block's configuration leaves density out. ``signoff/kadina_cap_density.toml`` includes it, sets density on, holds TM2.c alone as pending for the requirement's reason, and runs with ``--only drc`` after every whole run. Any other density marker fails ``make signoff``
     - ``make density`` on every new layout, the per-layer densities in ``runs/fill.rst`` section 4.1 (1.1: OPEN on TM2.c alone, Metal2 35.92%), the block's whole and release runs
   * - R16
     - serious
     - ``B_BIST_BM`` tied low as in 1.0: the macro writes only the bits under the mask, so the test writes nothing and fails in every lane. The live BIST address, control and data pins also carry the macro's full hold requirement, about 0.34 to 0.38 ns at the fast corner, uncounted in the plan
     - fixed. ``B_BIST_BM`` is tied high and the unused BIST inputs low, data and expected word are carried as an even and an odd net. ``make bist-pins`` checks the ties and the drivers of the live pins and counts their cells: 156 hold cells on the BIST pins, against about 100 planned, and 1,000 in the block against 908 in 1.0.1
     - the clean memory test in every lane (bench runs ``registers``, ``one_line``, ``core_reset``, ``ring_reset``), sign-off's hold at the fast corner (+0.105 ns), ``runs/mbist.rst`` section 5
   * - R17
     - minor
     - a ring reset in mid-test had a stated outcome, that the test goes on, and no test
     - fixed by test. A test is started, ``ring_rst_n`` is asserted with a read of ``MBIST`` in the bridge, and the first frame the node takes after the release reads ``MBIST``. It gets exactly one answer, shows the test running, and done follows on time with no fail bit
     - bench run ``ring_reset``

6. Review of the echo freeze plan
=================================

The plan of release 1.2, an echo freeze bit made as a metal-only ECO on
the spare cells of release 1.1.1, was reviewed in the same way before its
patch was written. Row R21 is a fault of the register description of
release 1.1 and is fixed in release 1.1.1. The other rows are fixed in the
plan and covered in release 1.2. The next table gives the cases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - serious
     - 99.7% of the clk sinks are behind coarse gates. Line 0's bit-3 flop on the nearest leaf, one of lane 2, gets no edge when CTRL(0) = 0x0009 is written with every line out of service, so CTRL(0) reads 0x0001 and the echo canceller adapts. Once lane 2 is busy, the flop loads whatever bit 3 the ring data holds. A leaf under the configuration's gate loads bit 3 of every frame
     - each new flop takes a free-running leaf at the registers' insertion delay with fewer than eight sinks, and holds its value through a spare ``mux2`` selected by the existing enable (the enable of the line's CTRL gate, ``load_pass``). The pass register's reset is held inactive through a spare inverter on a tie-low net
     - release 1.2: equivalence of the ECO'd netlist with the patched RTL, the echo freeze runs on the ECO'd netlist, sign-off's clock and slew checks
   * - R19
     - moderate
     - a spare flop renamed as its new register counts as one cell removed and one added, so a frozen table that allows no added or removed cell fails for seven flops, and no sign-off figure counts the spare cells used, so a goal on them cannot be judged
     - the renamed flops stand under ``except`` with the reason. Goals bound ``cells_added`` and ``cells_removed`` at the number renamed and ``cells_moved`` and ``cells_resized`` at zero. Spare use is counted by the ECO script's own report
     - release 1.2: the ECO configuration's whole run
   * - R20
     - moderate
     - ``ack_rdata[3]`` and ``[4]`` already end the transmit coefficient and exponent multiplexers, and the ring-to-core paths into ``ack_rdata`` keep 0.456 ns (0.177 ns with the fill on 1.0.1). An inverter and a NAND from a spare group over 100 um away, with the old driver also driving the detour, add about 0.6 ns, and a metal-only ECO cannot resize
     - the two read-back terms enter the earlier-arriving leg of the multiplexer's last gate, timed on the kit's current Liberty with the fill extracted. No exception without a written reason and an assertion
     - release 1.2: sign-off's slack on the ECO'd layout, ``make fill-timing``
   * - R21
     - moderate
     - line 3 alone in service and a CTRL(3) write setting bit 2 performed at grant edge G. ``pass_freeze`` loads at G+1 through ``load_pass``, so the pass is frozen, while the register description said that a pass granted at the write's edge uses the old value. The specification's rule, sampled at the start of each pass, agrees with the RTL. A new bit 3 would copy the wrong rule
     - the register description and the table of requests that meet state that CTRL and EXP are taken when the pass registers load, one edge after the grant, and give the grant edge of a line that asks alone (doc/interface.rst section 5.2). The RTL is unchanged
     - bench run ``grant_edge``: CTRL bits 1 and 2 and an EXP field written one edge before, at and one edge after a grant, bit-exact to the model (bit 1 from release 1.2.1)
   * - R22
     - minor
     - a new flop left out of the scan chains relaxes full scan, and three nearby flops put on one chain break the chains' balance
     - every new flop joins a clk chain, one on each of the seven chains, by rewiring scan data in metal, with shift hold checked on each rewired link
     - release 1.2: the scan shift simulation through every chain, the layout check's chain balance

Release 1.2 was built to these rows, and the runs behind the rows of
release 1.2 are those of ``runs/eco.rst``. R18: the seven new flops sit on
the synchronizers' free-running leaves through spare buf_8 repeaters and
hold their values through spare ``mux2`` cells; the patched bench passes
on the routed netlist (sign-off's gatesim check) and sign-off's clock and
electrical checks pass. Sign-off's equivalence check proves all but the 21
update-product registers of lane 3, which the reference synthesis builds
with another multiplier structure; ``make eco-cone`` proves those over
every input value, and the item stands pending as a tool row. R19: the
frozen table excepts the seven renamed flops, and its goals passed
(``runs/eco.rst``, section 6). R20: the read-back terms enter the legs with
the most slack, and no path misses in sign-off's timing or with the fill
extracted. R22: each new flop joins one of the seven clk chains, ``make
eco-links`` times the shift hold of all 14 rewired links, and the scan
shift simulation passes through every chain of the routed netlist.

Release 1.2.1 keeps release 1.2's layout byte for byte and changes how
the rows are covered. R18: the cause of lane 3's undecided products is
found in the reference synthesis (``runs/eco.rst`` section 4.2), and the
routed netlist's proof against the patched RTL in word-level cells
(``make eco-equiv``) stays open on the new flops' gated clocks and the
lanes' products, so ``make eco-cone`` remains the proof of those
registers. R20: the ECO script finds the address decodes that the
read-back takes by their function in the frozen netlist, no longer by
name, and picks the same nets. R21: the grant-edge sessions also write
CTRL bit 1 at G-1, G and G+1 in both releases, and release 1.2's echo
freeze clears each keep eight checked passes of adaptation.

Release 1.2.2 keeps the same layout. The patched RTL's decision-latency
assertion is disabled while the core reset is asserted, and the patched
bench cuts a lone line's pass by a core reset after every edge from its
grant to past its decision with every assertion on (``runs/eco.rst``
section 10.1). R18: ``make eco-points`` fails unless sign-off's
equivalence check leaves exactly lane 3's 21 product bits unproved, so
the pending row covers those registers alone.
