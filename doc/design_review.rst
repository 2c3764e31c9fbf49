===========================
kadina_cap design review
===========================

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Each fault below was shown with a
failing case, and the plan was fixed as stated before the RTL was written.
The table gives the case, its severity, the fix and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. table::

   ==== ======== ============================================ ============================================ ===============================
   row  severity failing case                                 fix                                          covered by
   ==== ======== ============================================ ============================================ ===============================
   R1   serious  c(n-1) = 0, x = 1000, e(n-1) = 100, shift    the MAC uses the coefficient as read; the     bench ``adapt`` (large first
                 10: the MAC added 98 x 1000 where equation   updated one is only written back              update), bit-exact model in
                 47 of the reference (D1 = D2 = 1) adds 0                                                   every run
   R2   serious  with k = 2d + c and the previous decision    the previous decision enters d = 0, and       bench ``feedback`` (each of the
                 entering d = 1, FB taps 0 and 1 never held   pair d holds the decision d + 1 symbols back   eight delays contributes)
                 a decision (28 of 32 taps fed back)
   R3   serious  symbol pairs stored as codes: an underrun    entries hold two 4-bit signed levels, zero    bench ``symbols`` (start pass,
                 sent a non-zero code, a start pass wrote     included                                      underrun, constellation change)
                 (-7, -7), a constellation change re-read
                 stored entries through a new table
   R4   serious  after an odd number of ring writes, a core   each domain's reset status is synchronized    bench ``core_reset`` and
                 reset alone cleared the core's last-seen     into the other; a side holds the bridge       ``ring_reset``; crossings check
                 toggle and the held write was repeated on    idle while its partner is in reset and        lists both reset-status
                 release                                      reloads its toggle at release                 synchronizers
   R5   serious  one in-order symbol FIFO for six lines       a next-symbol register per line behind the    bench ``symbols`` (lines at
                 paced apart: line 1 underran behind line 0's FIFO; a line may be one symbol ahead           different phases, symbols out
                 early symbol                                                                               of due order)
   R6   serious  reloading 48 shared transmit coefficients    transmit coefficient writes are refused      bench ``txcoef``
                 over the ring took about five symbols of     while any line is enabled or in service
                 mixed shaping
   R7   serious  an input register and an add per hop put     each hop is chain flop, wire, 36-bit add,     latency assertion in the RTL,
                 the decision 8 cycles after the last         chain flop; the combiner takes the last       placed timing of the hop
                 accumulate at six lanes                      lane's chain flop directly (3 cycles)
   R8   minor    -e overflowed at e = -8192                   e saturates to plus or minus 8191             bench ``adapt`` (full-scale
                                                                                                            samples, large exponents)
   R9   minor    dec_ready low for 400 cycles brought 9       passes never wait; a decision that finds     bench ``backpressure``
                 decisions for 8 entries                      the FIFO full is dropped with a sticky flag
   R10  minor    one line alone cannot reach 144/LANES + 8    the throughput figure is measured with six    bench ``throughput`` and
                 cycles a pass because of the interlock       lines saturated; the one-line period is       ``one_line``
                                                              stated separately
   R11  minor    SRAM hold figures were the address values    about one delay cell per SRAM input, about    hold at both corners in
                 (B_DIN needs 1.02 ns slow, 0.40 ns fast)     300 cells, counted in the estimate            sign-off
   R12  minor    busy-cycle figures used the 32-cycle bound   26 slots at six lanes: full load 156 of 266   the three power figures
                                                              cycles, two lines 52; the idle target binds
   R13  minor    cell figures too low for a lane and for      about 3,500 placed cells a lane and 1,500     cell count at first synthesis
                 configuration with the ring                  for configuration and ring
   R14  minor    lane bands at 66% density under each SRAM    SRAM columns flush with the west, north and   placement density and global-
                 against 35% overall, with empty side strips  east edges; lane bands extended toward the    route congestion of the first
                                                              centre (about 55%)                            placed run
   ==== ======== ============================================ ============================================ ===============================
