==========================================
kadina_cap six-line CAP data pump
==========================================

.. contents::
   :local:
   :depth: 1

1. Design
=========

kadina_cap is the receive and transmit signal processing of six symmetric
carrierless AM/PM (CAP) lines of a DSL line card. Each line has adaptive
in-phase and quadrature receive filters, an echo canceller over the
transmitted symbols, decision feedback, a CAP-16 or CAP-64 slicer and a
passband transmit shaper. The receiver structure follows the CAP
transceiver of *Design Tools and Architectures for Dedicated DSP
Processors*, section 5.1.3 (figure 21). Coefficients adapt by the relaxed
lookahead LMS of section 5.5 of the same report (equation 47) with
D1 = D2 = 1, a lookahead factor of 1 and no compensation filter.

The block is hardened flat on IHP SG13G2 and runs at 133 MHz (7.518 ns)
at the slow corner. The tap arithmetic is time-shared over ``LANES`` tap
lanes, each owning one two-port 256x32 SRAM. ``LANES`` is 5, the count
that brings the placed design nearest the required 31,000 cells, and the
design is correct for any value from 4 to 8. The ports, registers and the
ring are specified in the port and register description (interface.rst). This document gives the function,
the number formats, the schedule and the physical plan.

2. Function
===========

2.1 Tap sections
----------------

Each line has six tap sections, 144 taps in all. They are numbered in the
order of the next table, which is also the order in which a pass
processes them.

.. table::

   ======= ======= ==== ============================= ====== ===============
   section name    taps delay-line entry              rail   contributes
   ======= ======= ==== ============================= ====== ===============
   0       RXI     32   receive sample, T/2 spaced    I      +RXI to yI
   1       RXQ     32   receive sample, T/2 spaced    Q      +RXQ to yQ
   2       ECI     24   transmitted symbol pair       I      -ECI to yI
   3       ECQ     24   transmitted symbol pair       Q      -ECQ to yQ
   4       FBI     16   decided symbol pair           I      +FBI to yI
   5       FBQ     16   decided symbol pair           Q      +FBQ to yQ
   ======= ======= ==== ============================= ====== ===============

Every section shifts by two entries per symbol, and the two new entries
enter taps 0 and 1. Tap k of a section receives the old entry of tap k-2.

* RXI and RXQ each keep their own copy of the receive delay line. For the
  pass of symbol n, tap 0 takes receive sample 2n+1 and tap 1 takes
  sample 2n, so tap k holds sample 2n+1-k.
* In ECI and ECQ, tap k = 2d + c holds the transmitted pair of d symbols
  back and multiplies its component c (0 is I, 1 is Q). Taps 0 and 1 take
  the pair transmitted in the current symbol period.
* In FBI and FBQ, tap k = 2d + c holds the decision of d + 1 symbols back
  and multiplies its component c. Taps 0 and 1 take the line's decision
  of the previous pass.

The 2x2 cross-coupling between the rails is therefore modelled in both the
echo canceller and the feedback.

2.2 Number formats
------------------

All values are two's complement. The formats are listed in the next table.

.. table::

   ===================== ====== ============================================
   quantity              bits   format
   ===================== ====== ============================================
   receive sample        14     integer, -8192 to 8191
   transmit sample       14     integer, -8192 to 8191
   coefficient           16     two integer bits (Q2.14), -2.0 to 2.0-2^-14
   symbol level          4      odd values -7 to 7, or 0
   multiplier operand    14     sample, or level x 1024
   section sum           36     sum of coefficient x operand products
   rail output y         14     sample units
   error e               14     -5120 to 5120
   ===================== ====== ============================================

A symbol travels on the streams as a 3-bit code v for each rail, and its
level is 2v + 1. Codes -4 to 3 give the levels -7 to 7. Inside the block a
symbol pair is stored as two 4-bit levels, I in bits 7:4 and Q in bits
3:0, so the zero level of an underrun or of a start pass can be stored,
and a stored entry keeps its meaning across a constellation change. A
level enters a multiplier as level x 1024, the level scale.

Rounding is half up everywhere: a right shift by s of value p gives
floor((p + 2^(s-1)) / 2^s). Saturation to b bits clips to
[-2^(b-1), 2^(b-1) - 1].

2.3 One pass
------------

A pass processes one symbol of one line through all six sections. For
tap k of a section in the pass of symbol n, let c be the coefficient read
from the tap's word, x_old the entry read from it and x_new the entry
that the shift gives the tap (section 2.1). Then the pass

1. adds c x x_new to the section sum (the coefficient as read, not the
   updated one), and
2. writes back the word {c_new, x_new}, where

   c_new = sat16(c + sat16(round((e' x x_old) >> (S + exp)))).

Here x_old and x_new stand for their operand values (the sample, or the
level of component c times 1024), S = 8 is the alignment shift and exp is
the line's exponent for the section's filter (RX-I for RXI, RX-Q for RXQ,
EC for ECI and ECQ, DFE for FBI and FBQ), 0 to 15. The error e' is the
line's error of the previous pass on the section's rail (eI for RXI, ECI
and FBI; eQ for RXQ, ECQ and FBQ), negated for the echo canceller
sections, whose estimate is subtracted. The product e' x x_old has 28
bits. With freeze (CTRL bit 2) set, c_new = c in every section, whatever
echo freeze holds, and the entries still shift. With echo freeze (CTRL
bit 3, release 1.2) set and freeze clear, c_new = c in ECI and ECQ alone,
and the other four sections adapt.

The combiner forms the rail outputs from the 36-bit section sums and
rounds and saturates once per rail:

    yI = sat14(round((RXI - ECI + FBI) >> 14))

    yQ = sat14(round((RXQ - ECQ + FBQ) >> 14))

72 products of at most 2^13 x 2^15 each cannot overflow 36 bits.

2.4 Slicer and error
--------------------

The slicer decides each rail on its own. With a = y >> 11 (arithmetic),
the code is v = clip(a, -4, 3) for CAP-64 and v = clip(a, -2, 1) for
CAP-16. The decided level is d = 2v + 1, so the thresholds lie at the
multiples of 2048 and a value on a threshold decides upward. The error is

    e = d x 1024 - y

The slicer keeps e within plus or minus 1024 for CAP-64 and 5120 for CAP-16 (y at full
scale against the outer level 3), so e fits 14 bits without saturation
and its negation for the echo canceller always fits too.

The decision pair {dI, dQ} and the errors eI and eQ are kept per line
until its next pass. The decision leaves on the decision stream as
{vI, vQ}.

2.5 Transmit shaper
-------------------

The transmit shaper is a polyphase pair of 24-tap filters at four samples
per symbol. Its 48 coefficients hI[0..23] and hQ[0..23] are in Q2.14 and
are shared by all lines. With a(n-m) the line's transmitted pair m symbols
back, output phase p = 0..3 of symbol n is

    acc = sum over m = 0..5 of (hI[4m+p] x aI(n-m) - hQ[4m+p] x aQ(n-m))

    tx = sat14(round(acc >> 4))

which is the level scale of 1024 applied to Q2.14 coefficients. The four
samples of symbol n leave in phase order.

The symbol transmitted in period n is the one that the pass of symbol n
takes from the line's next-symbol register. The same pair enters taps 0
and 1 of ECI and ECQ and the shaper's history. A line with an empty
next-symbol register at that moment transmits the zero-level pair and
sets its underrun flag.

The pass of symbol n is asked for when the second sample of receive pair n
(sample 2n+1) is buffered, and it takes the symbol in its second slot. No
receive sample takes a symbol or starts one, so the echo canceller and the
shaper hold the same pair whatever the pass waits for the lanes. From
asking to taking its symbol, a line waits 3 cycles when the lanes are free
and at most 5W + 3 cycles (163 at five lanes) with six lines in service,
when the other five lines are granted first.

The transmit samples do not follow the pass. Phase 0 of symbol n leaves
TX_DELAY = 200 cycles after sample 2n+1 is taken at the port, and the
other phases follow at half the pair's receive interval, as
doc/interface.rst section 2 states with the rated load in which these
cycles hold. The per-line state that keeps these cycles is listed in the
next table.

.. table::

   ================== ===========================================================
   state              use
   ================== ===========================================================
   release timers     two, each loaded at a pair's second sample with the wait to
                      phase 0 and the pair's half interval
   held symbols       up to three taken symbols that wait for the window
   port and stage     two computed samples that wait for their cycles
   phase spacing      countdown and half interval of the symbol being sent
   ================== ===========================================================

The engine computes a line's samples as soon as the port or the stage has
room, first for lines whose next sample is due within 32 cycles, and
txN_valid rises at the sample's cycle. Within the rated load a symbol is
taken at most 164 cycles after its sample 2n+1, which leaves about 30
cycles to compute its phase 0 ahead of the other lines' later samples.

Outside the rated load the samples keep their order and values, but three
rules may send them early. A pair that finds both timers in use takes the
older one, and that symbol is sent as soon as it is computed. A symbol whose
last phase would not leave before the next symbol's phase 0 sends its
remaining phases at once. A line holding three symbols sends its current
symbol at once, so its next pass, at least W + LANES + 10 cycles later,
finds room.

2.6 Start pass, service and freeze
----------------------------------

A line enters service when its enable bit is set. The sequencer first runs
a start pass, which writes every word of the line in every lane with the
start coefficient and a zero entry, clears the line's errors, decision,
receive buffer, next-symbol register and transmit history, and takes no
symbol. The start coefficients are 0 for every tap except these two:

.. table::

   ======= ===== ========================
   section tap   start coefficient
   ======= ===== ========================
   RXI     16    0x4000 (1.0)
   RXQ     17    0x4000 (1.0)
   ======= ===== ========================

The line is in service from the cycle after its start pass ends. Receive
samples and symbols for a line that is not in service are not used. A
symbol left in the next-symbol register when the line leaves service is
never transmitted. It stays there until the line's next start pass clears
it, and sets no flag. SRAM contents are undefined at power-up and after
reset, and no line is in service then.

A CTRL write with the enable bit 0 to a line that is starting or in
service records a pending stop for the line. The line leaves service as
soon as no pass of the line is in flight, at the end of the running pass
or at once, whether or not more receive samples arrive. A start pass that
has not been granted is cancelled, and one that has completes without the
line entering service. The line is granted no pass while the stop is
pending. A pass granted at the edge that performs a stop still runs, and
the line leaves service at its end. A later write with the enable bit 1
runs a new start pass, however soon it follows.

The echo freeze bit (CTRL bit 3, release 1.2) holds the echo canceller's
taps of a line while the far end starts to transmit, and leaves its receive
filters and feedback taps adapting. A start pass writes every word whatever
the freeze and echo freeze bits hold.

Constellation, freeze, echo freeze and exponents are sampled at the start of each pass,
when the pass registers load one edge after the grant, so a register write
performed at or before the grant edge takes effect from that pass.

3. Schedule
===========

3.1 Lanes and slots
-------------------

Every section is split over all lanes in contiguous blocks of
B = ceil(taps / LANES) taps. Lane j holds taps jB to jB + B - 1 of each
section, of which those at or above the section's tap count are unused.
A pass takes W slots, one per cycle:

    W = sum over sections of ceil(taps / LANES)

.. table::

   ===== ==== ==== ==== ==== ==== ==== ===== ============== =============
   LANES RX   RX   EC   EC   FB   FB   W     words (6 x W)  bound 144/L+8
   ===== ==== ==== ==== ==== ==== ==== ===== ============== =============
   4     8    8    6    6    4    4    36    216            44
   5     7    7    5    5    4    4    32    192            36.8
   6     6    6    4    4    3    3    26    156            32
   8     4    4    3    3    2    2    18    108            26
   ===== ==== ==== ==== ==== ==== ==== ===== ============== =============

Within a section, slot s of lane j holds tap jB + B - 1 - s, so each lane
reads its block in decreasing tap order. Line l's words in every lane are
l x W to l x W + W - 1, and the slot number is the word offset, so six
lines fit 256 words at every LANES from 4 to 8.

3.2 Lane pipeline
-----------------

The sequencer sends one control word per slot into lane 0 (line, section,
slot, start flag, freeze, valid per lane, error and exponent). Each lane
registers it and passes it on, so lane j runs one cycle behind lane j-1.
The next table gives the stages of one slot in one lane.

.. table::

   ===== ===================================================================
   stage work
   ===== ===================================================================
   S0    control word registered in the lane, SRAM port A read issued
   S1    SRAM access, read data captured in flops at the macro edge
   S2    update multiply e' x x_old (14 x 14)
   S3    shift by S + exp, round, saturate, add to c, saturate
   S4    write-back of {c_new, x_new} on port B, MAC multiply c x x_new
         (16 x 14)
   S5    36-bit accumulate, a single-cycle loop
   ===== ===================================================================

A tap's x_new is the x_old of tap k - 2. In the same lane that entry is
read two slots later. The two lowest taps of a block (slots B-2 and B-1)
take the entries of the previous lane's two highest taps, which that lane
read in its slots 0 and 1 of the same section. The link is registered at
both ends and holds the two entries for B-1 cycles, until the previous
lane reads the next section's first slot, which leaves no spare cycle at
any B. Lane 0 takes the two new entries of each section from the control
word.

The receiving lane registers both entries as its slot B-2 leaves S2 (entry
1 as slot 1 leaves S2 where B is 2), and only when its slot B-1 holds a
tap. A received
entry therefore changes only ahead of the slot that uses it, and the MAC
operand of a lane that holds no tap of a section, or whose first slots of
a section are empty, does not move.

Every section sum starts afresh at the section's first slot, whether or not
that slot holds a tap, and slots of taps beyond the section's length add
nothing. A lane whose block holds no tap of a section (FBI and FBQ in lane 4
at five lanes, where B = 4 and lanes 0 to 3 hold taps 0 to 15) therefore
adds zero to that section's total.

A word is written four cycles after its read. Passes of different lines
use different words, and a line's next pass starts only after its
previous pass has ended, so a read and a write never meet on one address.
The lane asserts this.

3.3 Partial-sum chain and latency
---------------------------------

Section sums travel the lane chain. Each hop is the previous lane's chain
flop, the wire, one 36-bit add of the arriving sum and the lane's own
section sum, and the lane's chain flop, so lane LANES-1 holds each section
total one cycle after its last accumulate. The combiner takes it straight
from that flop.

The decision latency runs from the last accumulate of a pass, the final
FBQ slot of the highest lane that holds an FBQ tap, to the registered
decision and error. At six lanes that is lane 5, and the latency is three
cycles (chain flop, rail sum with rounding, slicer with error). At five
lanes lane 4 holds no FBQ tap, so the last accumulate is in lane 3 and the
hop through lane 4 adds a cycle, which gives four cycles, exactly the
limit. The RTL asserts the bound from that lane.

3.4 Pass order and throughput
-----------------------------

A line asks for a pass when it is in service and has two receive samples
buffered, or when it waits for its start pass. A line's next pass starts
only after the decision and error of its previous pass are registered.
Among the lines that ask, passes are granted round robin, starting after
the line granted last, and a granted pass issues its W slots on
consecutive cycles. Passes of different lines run back to back with no
gap. A start pass runs through the lanes like any other pass, clears the
line's errors and decision where they would be registered and sends no
decision. A pass, a start pass included, ends at the edge W + LANES + 10
after its grant (47 at five lanes), which registers its decision.

With six lines in service and their input saturated, a line-symbol
therefore takes W cycles, 32 at five lanes, against the limit of
144 / LANES + 8 = 36.8. One line alone is limited by the interlock to a
pass every W + LANES + 10 cycles, 47 at five lanes. At 500 kbaud a symbol
is 266 cycles, so six lines keep the lanes busy 192 cycles in 266, and two
lines 64.

4. Memories
===========

Lane j owns SRAM j, an ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind
``cap_sram_2p``. Port A reads and port B writes, in normal operation and
in the memory test alike, and A_DLY and B_DLY are tied to 1. A word holds the coefficient
in bits 31:16 and the entry in bits 13:0, and bits 15:14 are zero. A
symbol pair uses entry bits 7:0.

The read is the tightest path. Clock to read data is 5.25 to 5.45 ns at
the slow corner, which leaves about 1.5 ns of the period for wire, setup
and skew, so the capture flops sit within about 100 um of the macro's
pins. Hold at the macro inputs is large (1.02 ns on B_DIN and 0.89 ns on
the addresses at the slow corner), so about one delay cell is planned on
each of the 50 or so inputs of a lane, about 250 cells in all. Figures
that rest on the macro's typical-only view are estimates.

4.1 Memory test
---------------

The memory test reaches the SRAMs through the macros' own BIST inputs.
``*_BIST_EN`` selects them inside the macro, so nothing is added on the
functional inputs or between ``A_DOUT`` and its capture flops. One
controller, ``cap_mbist``, sits in the centre and steps every lane at
once. Its commands are registered once more in each lane, beside the SRAM
pins, and the lane compares the read data against the expected word. The
register MBIST and the test's outcome at the ports are given in the port
and register description (interface.rst, section 5.3).

The algorithm is March C- over the 256 words, run first on the solid
background (0x00000000) and then on the alternating-column background
(0x55555555). Value 0 of an element is the background and value 1 its
complement. The elements are listed in the next table.

.. table::

   ======= ============ ================= ==========
   element address      operations        cycles
   ======= ============ ================= ==========
   M0      0 up to 255  write 0           256
   M1      0 up to 255  read 0, write 1   512
   M2      0 up to 255  read 1, write 0   512
   M3      255 down     read 0, write 1   512
   M4      255 down     read 1, write 0   512
   M5      0 up to 255  read 0            256
   ======= ============ ================= ==========

Each operation takes one cycle, reads on port A and writes on port B, so
no cycle has an access on both ports and a word is read one cycle before
it is written. Both backgrounds take 5,120 cycles. Every background word
has equal even bits and equal odd bits, so the write data and the expected
word are each carried as two bits, one for the even and one for the odd
columns. The solid background finds stuck-at, transition, address-decoder
and coupling faults between words. The alternating background puts
neighbouring columns at opposite values, which finds coupling between
neighbouring cells of one word.

The cycles of one test are given in the next table, counted from edge S,
at which the start write is performed.

.. table::

   ============== =============================================================
   edge           event
   ============== =============================================================
   S              running set, done cleared, setup cycle
   S + 1          BIST enables set in the lane column registers, no access
   S + 2          first operation in the column registers, fail bits
                  cleared in the lanes
   S + 3 + k      operation k sampled by the macros (k = 0 to 5,119)
   S + 4 + k      a read's data taken by the lane's capture flops
   S + 5 + k      the read compared, and the fail bit set on a mismatch
   S + 5,123      BIST enables cleared in the column registers, one idle
                  cycle after the last access
   S + 5,124      last compare, running cleared, done set
   ============== =============================================================

The macros' ``*_BIST_EN`` pins have no timing arcs in the macro's Liberty.
They therefore change only with the macro idle for a whole cycle before
and after the change, which an assertion in ``cap_lane`` checks in every
simulation. The other BIST inputs are timed against ``*_BIST_CLK``,
which is the same clock net as ``A_CLK`` and ``B_CLK``, and carry the
macro's full setup and hold requirements, as the functional pins do.
``B_BIST_BM`` is tied high because the macro writes only the bits under
the mask. ``A_BIST_WEN``, ``A_BIST_DIN``, ``A_BIST_BM`` and ``B_BIST_REN``
are tied low. Each lane drives ``A_BIST_EN`` and ``B_BIST_EN`` from one
column flop, ``A_BIST_MEN`` and ``A_BIST_REN`` from the read flop,
``B_BIST_MEN`` and ``B_BIST_WEN`` from the write flop, and both address
buses from one address register.

The compare reads the functional capture flops (coefficient bits 31:16 and
entry bits 13:0), which the test enables, and two capture flops of bits
15:14 on the same gated clock. The mismatch is registered into the lane's
sticky fail flop one cycle after capture. The compare runs in the next
cycle, so the read path of the capture flops is as in normal operation.
The capture flops also feed the lane's update multiplier, whose inputs
therefore move during a test. No line is in service then, so operand
isolation (section 5.3) is not affected.

A core reset ends a test at once: the controller's and the lanes' test
flops are reset, so the BIST enables fall with the reset. A ring reset has
no effect on the test. In scan shift and capture ``scan_mode`` holds the
BIST enables low, so the macros see only their functional inputs. The
controller's and the lanes' test flops are scan flops in the existing
chains.

5. Clocks, resets and test
==========================

5.1 Clocks
----------

The clocks are listed in the next table. They are asynchronous to each
other.

.. table::

   ========== ========= ========= ================ ===================
   clock      func      shift     uncertainty      enters
   ========== ========= ========= ================ ===================
   clk        7.518 ns  40 ns     0.225 / 0.05 ns  south, after line 2
   ring_clk   40 ns     40 ns     1.0 / 0.05 ns    west edge
   ========== ========= ========= ================ ===================

The only crossings are the ring bridge (a request toggle from ring_clk and
an acknowledge toggle back, each through ``cap_sync``, with held address
and data qualified by them) and the reset status of each domain,
synchronized into the other.

5.2 Resets
----------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are
active low, asserted asynchronously and released through ``cap_reset_sync``
(two flops). Each acts on its own domain alone. The port behaviour during
and after each reset is given in the port and register description (interface.rst).

Each domain tells the other that it is in reset through a flop that the
reset sets at once (core_in_reset and ring_in_reset). core_in_reset is
cleared six clk edges after the core's internal reset ends (SETTLE_EDGES in
``cap_config``). The shortest core_in_reset comes from an rst_n pulse that
ends just before a clk edge, and it lasts seven clk periods (52.6 ns). The
ring node's two-flop synchronizer is sure to catch a pulse that spans one
ring_clk period, the flop's setup and hold (under 0.9 ns at the slow
corner) and the 1.0 ns clock uncertainty, about 42 ns in all. With about
10 ns of margin the node sees every core reset, however short, and answers
a transfer it is waiting on with status 0x05, so the bridge never stalls.

The 100 ns minimum of rst_n has another cause. The node can still send a
request in the two ring_clk periods (80 ns) before its synchronizer shows a
core reset, and that toggle takes up to four more clk periods (30 ns) to
reach the core. The core drops the request only if it is still in reset
then, so core_in_reset must last about 112 ns, which an rst_n pulse of
about 60 ns gives. After a shorter pulse such a request can be performed
although its frame is answered 0x05, which simulation shows for pulses of
one and two clk periods. At 100 ns the margin is about 40 ns. SETTLE_EDGES
cannot be raised to cover short pulses, because from 8 edges on the node
could answer 0x05 to a frame whose status byte arrives at the fourth
ring_clk edge after rst_n rises, which the port description requires it to
serve.

5.3 Clock gating
----------------

Clock gates are ``sg13g2_slgcp_1`` behind ``cap_clock_gate``, with the
test enable on ``scan_en``. They stand in two levels. A coarse gate on clk
drives the clock of a whole unit or of one part of it, and the fine gates
and remaining flops of that part hang below it. The fine gates hold
register groups by their own enables: lane stages by their slot-valid
bits, receive buffers by sample valid and line service, the transmit
shaper by its busy state, timers and samples, and configuration registers
by their write enables.

The coarse gates are listed in the next table. The enable of a coarse gate
is high in every cycle in which a flop behind it could change, and may be
high in others. It is combinational from flops of clk and from the unit's
inputs, and the gate's latch takes it while clk is low (section 7).

.. table::

   ======================== ============================= ===============================
   gate                     flops behind it               enable (any of)
   ======================== ============================= ===============================
   ``u_lane_gate``          the whole lane                control_in_active, s0_active to
   (``lane_clk``)                                         s6_active, chain_out_valid, a
                                                          test read to capture
   ``u_schedule_gate``      line state, arbitration,      grant_valid, pass_active,
   (``schedule_clk``)       pass counter, control word,   pass_first_slot, pass_take,
                            update fields, new entries    control_active, update_active,
                                                          entry_begin, pass_done, a
                                                          request while arbitrating, a
                                                          line about to start, stop or
                                                          drop its pending stop
   ``u_buffer_gate``        receive buffers, rx_strobe    a sample of a line in service,
   (``buffer_clk``)                                       pass_take, rx_strobe
   ``u_shaper_gate``        symbol FIFO, next-symbol      sym_push, a queued symbol,
   (``shaper_clk``)         registers, engine, held       sym_ready low, pass_take,
                            symbols, windows, phases      engine_busy, a line picked,
                            left, port and stage          result_valid, a held symbol
                                                          moving up, a sample sent or
                                                          moved, tx_valid, a line out
                                                          of service with state left
   ``u_pacing_gate``        receive interval, release     a receive interval still
   (``pacing_clk``)         timers, phase spacing         counting, rx_strobe, a timer
                                                          or spacing running, a sample
                                                          sent, a line out of service
                                                          with a timer left
   ``u_combiner_gate``      the whole combiner            chain_valid, output_valid,
   (``combiner_clk``)                                     dec_valid, a stored decision
   ``u_config_gate``        the configuration but its     core_in_reset, an unseen request
   (``config_clk``)         two synchronizers             toggle, request_change_last,
                                                          write_go, access_done, a flag
                                                          set pulse
   ``u_mbist_gate``         the memory test controller    the start pulse, running
   (``mbist_clk``)
   ``u_column_gate``, one   the lane's BIST command       the controller's BIST enable,
   a lane (``column_clk``)  registers                     the column's own enable
   ``u_compare_gate``, one  the lane's compare pipeline   a column read or clear, a
   a lane (``compare_clk``) and fail flop                 compare in flight
   ``u_rx_gate``, one a     rx_valid and rx_sample of     rxN_valid or its registered
   line (``rx_clk``)        the line                      copy
   ``u_sym_gate``           sym_push, sym_line and        sym_valid with sym_ready,
   (``sym_clk``)            sym_data registers            sym_push
   ======================== ============================= ===============================

The port registers are not copies of the pins. A sample register loads
only while its valid is high and in the cycle after, and the symbol
registers only at a transfer. The sequencer reads a sample only with its
registered valid and the shaper reads the symbol only with sym_push, so
no port shows the difference.

Left on the free clock are the coarse gates, the SRAM clock pins, the
core reset synchronizer and the two bridge synchronizers of
``cap_config``, six flops in all. With every line out of service and no
ring access only this trunk and the coarse gates' clock pins toggle.
Every other flop of clk sits behind a gate, against the required 90%.

An unscheduled lane's multiplier inputs are outputs of gated registers,
and its received link entries change only ahead of the slot that uses
them (section 3.2), so they hold still.

5.4 Scan
--------

Scan is full. Every flop is a scan flop, in seven chains in clk and one in
ring_clk, stitched by location after the first global placement. The scan
ports stand in the RTL with their outputs tied low and are listed as
inserted. ``scan_mode`` bypasses both reset synchronizers so that
``rst_n`` and ``ring_rst_n`` drive the resets directly.

6. Floorplan
============

The outline is a 2:1 rectangle with the long edge south, fixed at RTL
freeze from 53% utilization (standard cells plus macros over the core
area). At five lanes the core is about 1866 um by 930 um, from about
0.44 mm2 of cells at synthesis and 0.481 mm2 of SRAM. The floorplan and
its derivation are described in layout.rst.

The regions follow the data flow, as listed in the next table.

.. table::

   ================= =======================================================
   region            contents
   ================= =======================================================
   north 850 um      a west column of three tiers and an east column of
                     two, flush with the west, north and east core edges;
                     each tier is an SRAM (703 x 137 um, pins facing
                     south) with its lane's logic in a band 130 um tall
                     below it, extended toward the centre
   lane order        west column lanes 0 to 2 from the bottom tier upward,
                     east column lanes 3 and 4 from the top tier downward,
                     so lane 4 ends the chain next to the combiner
   centre            clock trunk from the south pin, lane-to-lane links,
                     configuration registers, combiner
   south band        port registers under their pins, receive buffers and
                     sequencer; 91 um tall under the west column
   south-east        the 373 um left below lane 4: transmit shaper and
                     stream FIFOs
   ================= =======================================================

Only the lane bands are fenced. The periphery is placed by the placer in
the area the bands leave free, and the table gives where the five-lane
placement put it (by the median flop of each unit). The ring node sits
near the configuration in the centre, about 800 um from its pins on the
west edge, which its 40 ns clock and 18 ns port budgets allow.

Signals use Metal1 to Metal5. The grid has Metal5 straps running east-west
over each SRAM, crossing its Metal4 supply pins, and TopMetal1 straps
running north-south, which are the block's supply pins. Metal5 is kept off
the cell rows, because straps there join the Metal1 rails by via bars
that close the vertical tracks. TopMetal2 stays empty for
the top level. The south pins carry every sample and symbol bus and the
clock in the neighbour's order, the ring pins stand on the west edge and
the scan pins on the east edge (the port and register description (interface.rst)).

7. Budgets
==========

The slow-corner paths and their planned shares of the period are given in
the next table.

.. table::

   =============================== ========================================
   path                            plan
   =============================== ========================================
   SRAM read data to capture flop  about 1.5 ns after the macro
   update multiply; shift and add  one stage each
   MAC multiply; accumulate        multiply one stage, 36-bit add alone
   port to flop, flop to port      about 4.2 ns after the 3.0 ns budget
   fine gate enable                local enable flop, under 100 um of wire
   coarse gate enable              OR of the unit's flops, to a gate about
                                   1.4 ns earlier in the tree
   lane-to-lane links              registered at both ends
   partial-sum hop                 chain flop, wire, 36-bit add, chain flop
   =============================== ========================================

The planned size follows from the cells of each unit after synthesis.
The first complete synthesis gave about 3,100 cells per lane, 4,200 for
the transmit shaper, 1,400 for the combiner, 2,000 for the sequencer and
buffers and 2,400 for configuration and ring, which is 25,600 cells at
five lanes and 31,137 placed. The fixed transmit cycles, a change of the
shaper alone, later added about 2,750 cells. The present RTL gives the
shares of the next table (lane-count trial in runs/, section 5), with
every cell that carries no unit's name counted with the unit whose
registers it feeds.

.. table::

   ============================== ============ ============
   unit                           5 lanes      4 lanes
   ============================== ============ ============
   lanes (cells per lane)         15,170       11,823
                                  (3,034)      (2,956)
   transmit shaper                6,889        6,879
   configuration and ring         2,398        2,385
   sequencer and buffers          2,106        2,101
   combiner                       1,417        1,416
   top                            129          129
   after synthesis                28,109       24,733
   placed, before clock trees     32,491       28,979
   ============================== ============ ============

Five lanes place 4.8% over the required 31,000 cells and four lanes 6.5%
under it, so ``LANES`` stays 5 and the planned size is 32,491 placed
cells. Placed counts exclude the SRAMs and the spare cells. The memory
test adds 254 cells after synthesis (28,363) and 291 placed (32,782), 25
flops in each lane and 20 in the controller.

Full load is six lines at 500 kbaud. Behind the coarse gates idle power
is the free clock trunk, the coarse gates' clock pins, six synchronizer
flops and leakage. A lane's clock runs from the cycle in which a pass's
first slot reaches it until its chain flag falls, W + 8 cycles, so two
lines run each lane for about 80 of the 266 cycles of a symbol, where six
run it for at least 192. The schedule, buffer and pacing gates stay open
while any line is in service. The two-line limit of 45% therefore binds,
not the idle limit of 15%. The routed layout at five lanes draws
20.45 mW of standard-cell power at full load, 8.82 mW (43.1%) with two
lines and 0.80 mW (3.9%) idle.

8. Units
========

The RTL has one module per file. The units are listed in the next table.

.. table::

   ================= ==========================================================
   unit              contents
   ================= ==========================================================
   kadina_cap        top, input port registers (rxN_*, sym_*) and their
                     clock gates, reset synchronizers, instances, scan ports
                     (scan_out tied low)
   cap_lane          SRAM wrapper, read capture, update, MAC, write-back,
                     chain links, BIST column registers and compare
                     (LANES instances)
   cap_sequencer     receive buffers, line service state, pass scheduling,
                     control stream, start pass, interlock
   cap_combiner      chain end, rail sums, rounding, slicer, error, per-line
                     error and decision registers, decision FIFO and dec_*
   cap_tx_shaper     symbol FIFO and sym_ready, next-symbol registers,
                     symbol history, polyphase shaping, pacing, txN_*
   cap_config        core-domain registers, flags, core side of the bridge
   cap_mbist         memory test controller: March C- sequence, status
   cap_ring_node     ring framing and forwarding, ring side of the bridge
   cap_sram_2p       RM_IHPSG13_2P_256x32_c2_bm_bist, port A read, port B
                     write on both the functional and the BIST inputs,
                     BIST enables held low by scan_mode, A_DLY and B_DLY
                     tied to 1
   cap_clock_gate    sg13g2_slgcp_1 (GATE from enable, SCE from scan_en)
   cap_sync          two-flop synchronizer, WIDTH bits, reset to 0
   cap_reset_sync    two-flop reset synchronizer, bypassed by scan_mode
   ================= ==========================================================

The signals between the units are listed in the next table. Per-line
vectors hold line l in bit l, or in bits [l*w +: w] for a w-bit field.
Coefficient i of a shaper filter sits in bits [i*16 +: 16].

.. table::

   ======================= ==================== ==================================
   signal                  from, to             meaning
   ======================= ==================== ==================================
   line_enable[5:0]        config, sequencer    CTRL enable bits
   line_stop[5:0]          config, sequencer    CTRL write with enable bit 0,
                                                a one-cycle pulse
   line_cap64[5:0]         config, sequencer    CTRL constellation bits
   line_freeze[5:0]        config, sequencer    CTRL freeze bits
   line_echo_freeze[5:0]   config, sequencer    CTRL echo freeze bits
                                                (release 1.2)
   line_exponents[95:0]    config, sequencer    EXP registers, 16 bits a line
   tx_coef_i/q[383:0]      config, shaper       hI and hQ
   line_in_service[5:0]    sequencer, all       line in service
   line_starting[5:0]      sequencer, config    start pass asked or running
   pass_take               sequencer, shaper    pulse at the grant of a pass
   pass_line[2:0]          sequencer, shaper    line of that pass
   pass_start              sequencer, shaper    the pass is a start pass
   pass_symbol[7:0]        shaper, sequencer    level pair taken by the pass
                                                (0 when the register is empty),
                                                valid in the cycle of pass_take
   rx_strobe[5:0]          sequencer, shaper    receive sample accepted
   sym_push, sym_line,     top, shaper          registered symbol transfer
   sym_data
   ``*_set[5:0]``          units, config        one-cycle flag set pulses
                                                (dec_overflow, tx_underrun,
                                                sym_drop, rx_overrun)
   req_toggle, req_write,  ring node, config    bridge request, held address and
   req_address, req_wdata                       data qualified by the toggle
   ack_toggle, ack_status, config, ring node    bridge answer (status 0 done,
   ack_rdata                                    1 refused)
   ring_in_reset           ring node, config    ring domain in reset (a flop)
   core_in_reset           config, ring node    core domain in reset (a flop)
   mbist_start             config, mbist        MBIST write with bit 0 that is
                                                performed, a one-cycle pulse
   mbist_running,          mbist, config        status bits of MBIST
   mbist_done
   bist_enable, bist_read, mbist, lanes         BIST command of the cycle:
   bist_write,                                  enable, read, write, address,
   bist_address[7:0],                           write data and expected word
   bist_data[1:0],                              (bit 0 even, bit 1 odd
   bist_expect[1:0],                            columns), fail clear
   bist_clear
   mbist_fail[LANES-1:0]   lanes, config        sticky fail bit of each SRAM
   ======================= ==================== ==================================

Each side synchronizes the other side's toggle and reset status with
``cap_sync``. A side holds the bridge idle while the other is in reset, and
reloads its last-seen toggle from the synchronized toggle of the other side
when that reset ends, so no transfer is repeated or invented. A toggle
change is acted on only once it has been seen in two consecutive cycles with
the other side out of reset in both, because the two synchronizers of a
reset-status and a toggle can resolve one cycle apart. A side's toggle and its
reset-status flop are cleared by the same reset, so a toggle cleared by a
reset reaches the other side at most one cycle ahead of the reset status
and is never acted on.

The held address and data have no reset, and the ring node takes no ring
byte while it is in reset. They therefore stay unchanged for a core that
takes a request in the first cycles of a ring reset, before it sees the
reset.
