==============================
kadina_cap ports and registers
==============================

.. contents::
   :local:
   :depth: 1

1. Ports
========

Every input goes to a flop near its pin and every output comes from a
flop, so no path runs combinationally from an input to an output. The
ports are listed in the next table, with N = 0 to 5 the line.

.. table::

   ======================= ===== ====== ======= ==========================================
   port                    dir   width  clock   function
   ======================= ===== ====== ======= ==========================================
   clk                     in    1      own     core clock, 133 MHz
   rst_n                   in    1      async   core reset, active low
   rxN_sample              in    14     clk     receive sample of line N
   rxN_valid               in    1      clk     rxN_sample holds a sample this cycle
   txN_sample              out   14     clk     transmit sample of line N
   txN_valid               out   1      clk     txN_sample holds a sample this cycle
   sym_valid               in    1      clk     symbol offered
   sym_ready               out   1      clk     symbol FIFO accepts
   sym_line                in    3      clk     line of the symbol
   sym_data                in    6      clk     symbol codes {vI, vQ}
   dec_valid               out   1      clk     decision offered
   dec_ready               in    1      clk     framer accepts
   dec_line                out   3      clk     line of the decision
   dec_data                out   6      clk     decision codes {vI, vQ}
   ring_clk                in    1      own     register ring clock, 25 MHz
   ring_rst_n              in    1      async   ring reset, active low
   ring_in_data            in    8      ring    ring byte in
   ring_in_frame           in    1      ring    ring_in_data is a frame byte
   ring_out_data           out   8      ring    ring byte out
   ring_out_frame          out   1      ring    ring_out_data is a frame byte
   scan_en                 in    1      clk     scan shift enable, 0 in func
   scan_mode               in    1      static  scan test mode, 0 in func
   scan_in                 in    8      clk     scan chain inputs
   scan_out                out   8      clk     scan chain outputs
   ======================= ===== ====== ======= ==========================================

The scan outputs are tied low in the RTL and are driven by the chains
once scan is inserted. The symbol and decision codes are {vI, vQ}, vI in
bits 5:3 and vQ in bits 2:0, each a 3-bit two's complement code v for the
level 2v + 1.

1.1 Port timing
---------------

The port budgets in func mode are given in the next table. Delays count
from the mean clock arrival at the port registers. Every input is driven
by an ``sg13g2_buf_4`` and every output drives 10 fF.

.. table::

   ========================= ========== ========== =====================
   ports                     input max  output max source
   ========================= ========== ========== =====================
   rx*, tx*                  3.0 ns     3.0 ns     abutting neighbour
   sym_*, dec_*              3.75 ns    3.75 ns    framer behind it
   ring_in_*, ring_out_*     18 ns      18 ns      ring (ring_clk)
   ========================= ========== ========== =====================

Minimum delays are 0 ns. In shift mode both clocks run at 40 ns, scan_en
is 1 and the scan ports are timed to clk.

1.2 Pin placement
-----------------

Pins are placed by edge in the orders below, bits from bit 0 upward and
each valid after its bus.

.. table::

   ====== =================================================================
   edge   order
   ====== =================================================================
   south  west to east: rx0_sample, rx0_valid, tx0_sample, tx0_valid, line
          1 likewise, line 2 likewise, clk, rst_n, lines 3 to 5 likewise,
          sym_line, sym_data, sym_valid, sym_ready, dec_line, dec_data,
          dec_valid, dec_ready
   west   south to north: ring_clk, ring_rst_n, ring_in_data, ring_in_frame,
          ring_out_data, ring_out_frame
   east   south to north: scan_en, scan_mode, scan_in, scan_out
   ====== =================================================================

2. Sample ports
===============

A receive sample is taken at each rising edge of clk at which rxN_valid is
high. Samples of a line that is not in service are ignored. Each line
buffers up to four samples. A sample that arrives while its line's buffer
holds four is dropped and sets the line's rx_overrun flag, even if a pass
takes samples of that line at the same edge. A pass takes the two oldest
samples, the older into tap 1 and the newer into tap 0. The pass granted
at edge G takes its two samples at edge G + 2.

Each transmit sample is presented for one cycle with txN_valid high. The
four samples of symbol n leave in phase order at fixed cycles. With receive
sample 2n+1 of the line taken at clock edge r, and I the number of cycles
from receive sample 2n to sample 2n+1 (counted up to 1023), txN_valid and
txN_sample hold phase p of symbol n as sampled at edge

    r + TX_DELAY + p x floor(I / 2),     TX_DELAY = 200

Samples 2n and 2n+1 are the pair that the pass of symbol n takes, counted
from the first sample taken while the line is in service. TX_DELAY is the
longest pass wait at five lanes (163 cycles, specification section 2.5)
plus the shaper's computation and the port register, rounded up. It is the
same for every line, symbol and load, so the echo at a line's receive
samples keeps its place against the echo canceller's taps.

These cycles hold for symbol n while the line runs within its rated load,
which the next table gives. The conditions apply to every receive sample of
the line from sample 2n-3 to the last one taken before phase 3 of symbol n
leaves. k is the largest number of lines in service or starting over that
span, W
the pass length (32 at five lanes) and LANES the lane count. The second
condition does not apply to a line's first symbol after its start pass.

.. table::

   ========================================== ============================
   condition                                  at six lines, five lanes
   ========================================== ============================
   receive samples of the line apart by       56 to 1023 cycles
   sample 2n+1 after sample 2n-1 by at least  k x W + LANES + 13 = 210
   sample 2n+3 after sample 2n+1 by more than 3 x floor(I / 2)
   ========================================== ============================

Six lines at 500 kbaud (266 cycles a pair) are within it. Outside it, for
example with a saturated receive port, the samples still leave in phase
order with the values specified, but their cycles are not specified.
Unsent samples of a line that leaves service are discarded.

Samples are computed ahead of their cycles, and the order in which the
samples of different lines are computed is free as long as every sample
leaves at its cycle. For example, a sample of line 5 may be computed ahead
of the samples of lower lines whose next sample is not due within 32
cycles.

3. Symbol stream
================

A symbol is transferred at each rising edge of clk at which sym_valid and
sym_ready are both high. sym_ready comes from a register and depends on no
input in the same cycle. Out of reset, it is low only while the FIFO holds
seven or eight symbols. The symbol FIFO holds eight symbols and passes one per cycle
to the next-symbol register of the symbol's line, with the outcome given in
the next table. A symbol transferred at edge t into an empty FIFO is stored
in its line's register at edge t + 2, and the pass granted at edge G takes
the register at edge G + 3.

.. table::

   ====================================== ====================================
   case                                   outcome
   ====================================== ====================================
   line in service, register empty        stored
   line in service, register full         dropped, line's sym_drop flag set
   line not in service (or starting)      dropped, line's sym_drop flag set
   sym_line 6 or 7                        dropped, no flag
   stored at the edge at which a pass     the pass takes the old symbol and the
   takes the register                     new one stays for the next pass
   ====================================== ====================================

The pass of symbol n takes the register and frees it. A pass that finds
the register empty transmits the zero-level pair and sets the line's
tx_underrun flag. The framer sends a line's next symbol after that line's
decision, so each line can be exactly one symbol ahead. A second symbol
ahead is dropped as shown, and the symbols of different lines may come in
any order.

4. Decision stream
==================

A decision is transferred at each rising edge of clk at which dec_valid
and dec_ready are both high. dec_valid, dec_line and dec_data come from
registers and hold while dec_valid is high and dec_ready low. Decisions
leave in the order in which their passes ended. The decision FIFO holds
eight decisions, the one offered on dec_* included, and passes never wait
for it. With the FIFO empty, dec_valid rises at the edge that ends the
pass, W + LANES + 10 after its grant. A decision that finds
eight decisions held at the edge at which it is written is dropped and
sets its line's dec_overflow flag, even if one leaves at that edge.

5. Register ring
================

5.1 Frames
----------

The ring carries frames of five bytes, with ring_in_frame high on each
byte and low for at least one cycle between frames. Bytes are sampled at
the rising edge of ring_clk. The bytes are listed in the next table.

.. table::

   ===== ====================================================================
   byte  contents
   ===== ====================================================================
   0     header: bits 7:6 operation (01 write, 10 read), bits 5:0 hop count
   1     register address
   2     data bits 15:8
   3     data bits 7:0
   4     status: 0 from the master, set by the node that answers
   ===== ====================================================================

The node receives a whole frame before it sends it on, one byte per cycle
with ring_out_frame high. A frame with status 0 and hop count 0 is
addressed to this node, which answers it. A frame with status 0 and a
non-zero hop count leaves with the hop count less one. A frame with a
non-zero status leaves unchanged. A frame of other than five bytes is
discarded. The master keeps one frame on the ring at a time, and a frame
that arrives while the node still holds one is discarded. At the rated
clocks, the first byte of an answered or passed-on frame leaves within six
ring_clk cycles of the edge that samples ring_in_frame low after the
frame.

The node answers by setting the status byte, and for a successful read,
the data bytes, as listed in the next table. The answered frame leaves
only after the access in the core has finished, so a frame that the master
gets back has taken effect.

.. table::

   ======= =============================== ================================
   status  meaning                         data bytes
   ======= =============================== ================================
   0x01    done                            read: register value; write: as sent
   0x03    refused: unknown address,       read: 0; write: as sent, no
           read-only register, operation   effect; operation 00 or 11: as
           00 or 11, a transmit            sent, answered without an access
           coefficient or a memory test
           start while a line is enabled,
           a memory test start while a
           test runs, or a CTRL enable
           while a test runs
   0x05    not ready: core in reset        as sent, no effect
   ======= =============================== ================================

5.2 Register map
----------------

Registers are 16 bits wide and live in the core clock domain. They are
listed in the next table, with l = 0 to 5 the line.

.. table::

   ============ ======== ====== ==============================================
   address      name     access contents
   ============ ======== ====== ==============================================
   0x00 + l     CTRL(l)  rw     bit 0 enable, bit 1 CAP-64 (0 is CAP-16),
                                bit 2 freeze, bit 3 echo freeze
   0x08 + l     EXP(l)   rw     bits 3:0 RX-I, 7:4 RX-Q, 11:8 EC, 15:12 DFE
   0x10 + l     STAT(l)  r/w1c  bit 0 in service, bit 1 starting (read only);
                                sticky flags, cleared by writing 1: bit 8
                                dec_overflow, bit 9 tx_underrun, bit 10
                                sym_drop, bit 11 rx_overrun
   0x18         INFO     r      bits 3:0 LANES, the number of tap lanes;
                                bits 7:4 the metal revision (1)
   0x19         MBIST    rw     write: bit 0 starts a memory test; read:
                                bit 0 running, bit 1 done, bits 8 to
                                8 + LANES - 1 fail of SRAM 0 to LANES - 1
   0x20 + i     TXI(i)   rw     hI[i], i = 0 to 23, Q2.14
   0x38 + i     TXQ(i)   rw     hQ[i], i = 0 to 23, Q2.14
   ============ ======== ====== ==============================================

Unused bits read 0. All registers are 0 after a core reset. A write to a
transmit coefficient is refused while any line is enabled, starting or in
service, because the six lines are paced apart and have no common
boundary. A write to STAT is answered done, and its read-only bits are
ignored.

Each sticky flag is set at the edge given in the next table, counted from
its event at the ports. A flag that is set and cleared at the same edge
stays set.

.. table::

   ============ ============================================ ==================
   flag         event                                        set at edge
   ============ ============================================ ==================
   rx_overrun   sample taken at edge t, buffer holding four  t + 1
   sym_drop     symbol transferred at edge t into an empty   t + 2
                FIFO and dropped
   tx_underrun  pass granted at edge G finds the register    G + 3, its take of
                empty                                        the register
   dec_overflow decision written with eight held, at the     that edge
                edge that ends its pass
   ============ ============================================ ==================

A symbol that finds others in the FIFO leaves it, and is stored or
dropped, one edge after the symbol ahead of it and never before t + 2.

While the freeze bit of a line is set, no LMS update is written to any
filter of the line, whatever its echo freeze bit holds. While its echo
freeze bit is set and its freeze bit clear, no update is written to the
echo canceller's taps (EC-I and EC-Q), and the receive filters and the
feedback taps adapt as before. Either way every delay-line entry is
still written, and a start pass initializes every word whatever the two
bits hold.

Release 1.2 adds the echo freeze bit and the metal revision. In release
1.1.x, CTRL bit 3 reads 0 and is not stored, and INFO bits 7:4 read 0.

Setting the enable bit of a line that is out of service starts its start
pass, and STAT shows it starting and then in service. A write that clears
the enable bit of a line that is starting or in service takes it out of
service as soon as no pass of the line is in flight, whether or not more
samples arrive, and a start pass that is running then completes without
the line entering service. A pass granted at the edge that performs a
stop still runs, and the line leaves service at its end. A later write
that sets the enable bit runs a new start pass, however soon it follows.
A line is in service from the end of its start pass. A stopped line leaves
service at the end of its last pass, or at the edge after the one that
performs the stop when no pass is in flight. CTRL bits 1 to 3, and EXP, are
taken when the pass registers load, at the rising edge of clk after the
edge that grants the pass. A write performed at or before the grant edge
therefore applies to that pass, and a write performed one edge after it
applies from the line's next pass. A line in service that asks alone, with
no pass granted or in flight and its own previous pass ended, is granted
at the second rising edge of clk after the edge that takes its sample
2n+1, and its pass registers load at the third.

A write is performed at the fifth rising edge of clk after the rising edge
of ring_clk that samples ring_in_frame low after the frame's last byte, or
at the sixth when the request toggle meets the setup window of its
synchronizer. When no rising edge of clk comes within 3 ns of that
ring_clk edge, the write is performed at the fifth. A read is performed at
the same edge and returns the values held before it. Whether a write is
refused is decided at the edge before the one that performs it, on the
values held before that edge.

5.3 Memory test
---------------

A write to MBIST with bit 0 set starts a memory test of every SRAM, when no
line is enabled, starting or in service and no test runs. Otherwise the
write is refused with status 0x03 and nothing changes. A write with bit 0
clear is answered done and has no effect. At the edge S that performs the
start, running is set and done is cleared, and the fail bits are cleared
two edges later, before any later access can be performed. The test
runs March C- on two data backgrounds in every SRAM at once, and running
clears and done sets at the 5,124th rising edge of clk after S.
Fail bit j is set when a read of SRAM j during the test returns a word
other than the one last written to that address. A read of MBIST while the
test runs returns running and the fail bits found so far. Done and the
fail bits hold until the next start or a core reset.

While a test runs, a CTRL write that sets the enable bit, or a memory
test start, is refused with status 0x03 up to S + 5,125 and changes
nothing. Every other write is performed as usual.
The test leaves the SRAM contents undefined. A line enabled afterwards
starts with its start pass, which writes every word of the line, so it
runs as it would after a reset.

The test finds these faults in any cell or word of an SRAM: a cell stuck
at 0 or 1, a cell that cannot make one of its two transitions, two
addresses that select one word, and a cell whose transition forces a
value into a cell of another word or into a neighbouring cell of its own
word. Section 4.1 of the specification gives the algorithm.

6. Resets
=========

Each reset acts on its own domain alone. The behaviour at the ports is
given in the next table.

.. table::

   =================== =====================================================
   while               behaviour
   =================== =====================================================
   rst_n low           sym_ready, dec_valid and every txN_valid are low;
                       receive samples are ignored; the configuration,
                       flags and FIFOs are cleared, so every line is out of
                       service afterwards; a running memory test ends and
                       MBIST reads 0; the ring node answers frames
                       addressed to it with status 0x05
   ring_rst_n low      ring_out_frame and ring_out_data are low; ring_in is
                       ignored and a frame held by the node is lost; the
                       core keeps its configuration and traffic, and a
                       running memory test goes on
   =================== =====================================================

rst_n must stay low for at least 100 ns. The ring node sees every core
reset, however short, and answers a transfer it is waiting on with status
0x05. A pulse shorter than about 60 ns can let a request that the node sends
as the reset begins be performed after the reset (specification, section
5.2). After rst_n rises, the core's internal reset ends at the second rising
edge of clk. sym_ready rises at the third rising edge of clk, so a symbol
is first transferred at the fourth. The first symbol offered while it is
high is accepted. The ring node serves frames whose
status byte arrives at least four rising edges of ring_clk after rst_n
rises, and may answer earlier ones with status 0x05.

After ring_rst_n rises, the node's internal reset ends at the second
rising edge of ring_clk. A frame whose first byte is sampled at the third
edge or later is taken.

A bridge transfer cut by either reset is performed whole or not at all,
and is never repeated: a write cut by a core reset is lost with the rest
of the configuration, and a write cut by a ring reset is kept if it
reached the core registers before the reset and dropped otherwise. Its
frame is answered with status 0x05 (core reset) or lost (ring reset). No
transfer is invented when either reset ends.

7. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is
given in the next table.

.. table::

   ========================================== ==================================
   requests                                   outcome
   ========================================== ==================================
   SRAM read and write on one word            never: a word is written four
                                              cycles after its read and passes
                                              of one line never overlap;
                                              asserted in the lane
   two lines ask for a pass at one edge       round robin after the line
                                              granted last
   start pass and ordinary pass ask together  the same round robin
   symbol stored as the pass takes it         section 3
   decision written with the FIFO full        section 4
   sample arriving with the buffer full       section 2
   ring write and a pass grant at one edge    the pass uses the new value,
                                              taken one edge after the grant
   stop performed at a pass's grant edge      the pass runs, and the line
                                              leaves service at its end
   flag set and cleared at one edge           set
   transmit coefficient write in service      refused, status 0x03
   memory test start with a line enabled,     refused, status 0x03
   starting or in service, or during a test
   CTRL write setting enable during a test    refused, status 0x03
   memory test start and a line's start pass  never: the start is refused
                                              while the line is starting
   SRAM read and write on one word in a test  never: one access a cycle
   ring frame during a core reset             status 0x05
   ========================================== ==================================
