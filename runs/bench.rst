===============================
kadina_cap testbench build time
===============================

1. Cause
========

Sign-off builds the testbench with Verilator for its bench, coverage,
mutant and gate-level checks, and each build was single-threaded for
minutes. Verilator put the ``main`` process of ``tb/kadina_cap_tb.sv``,
with every task it called inlined, into one C++ coroutine of 201,470
lines. A coroutine cannot be split by ``--output-split-cfuncs``, and
``/*verilator no_inline_task*/`` is refused for tasks that touch module
variables (``%Error-IMPURE``). The frame tasks were the bulk: ring_send
was inlined 459 times, ring_frame 394, ring_read 211, ring_write 180 and
``fail`` with its ``$sformatf`` 2,131 times.

2. Fix
======

Frames now go out through one ring agent process, fed through module
variables and a lock that the caller holds, and ring_send, ring_frame,
ring_write, ring_read, expect_register and ring_timed are stubs with their
arguments and messages unchanged. Each run is a process of its own in
place of the ``case`` in ``main``, and the five memory tests run in one
process. Verilator 5.046 failed to compile a ``fork ... join`` around a
frame in the new form, so those five places start the frame, run the
other branch and wait for the agent. The caller that ends a frame takes
the lock back before any other process can, as it did when it sent the
frame itself. Without that hand-back the adapt run stalls ("line 2
session 2 stalls at 28 of 44 decisions"), which is how it was found.

3. Results
==========

Both benches were built with sign-off's own Verilator command and
``make -j 4`` on a shared machine (load 3 to 11). The figures are given in
the next table.

.. table::

   ======================================= ================= ================
   figure                                  before            after
   ======================================= ================= ================
   Verilator                               72.7 s            6.5 s
   C++ compile, four jobs                  1,504.6 s         33.7 s
   one bench build, wall                   about 26 min      40.2 s
   largest C++ function                    201,470 lines     2,704 lines
   generated C++                           286,707 lines     167,429 lines
   twelve runs, wall                       19.0 s            20.4 s
   ======================================= ================= ================

Every run's "checked" line, FIGURE lines, verdict and finish time are the
same before and after, in Verilator and in the team's simulator. A digest
of every port at each clk and ring_clk edge and each reset change is the
same for all twelve runs, and differs for the adapt run when the lock
hand-back is taken out. ``make review-unfixed tx-timing-unfixed`` still
fails the old RTL as it must.

Sign-off's bench, coverage and mutant checks on the new bench
(``--only bench,coverage,mutants -j 4``) took 435 s together and gave
99.61% of lines and 99.18% of branches, and 28 of 30 mutants (survivors 8
and 12) and 20 of 20 in control logic, the figures of release 1.1.

With the grant-edge sessions added to the one_line run, a build took
36 s and the twelve runs 22.4 s, all passing.

4. Not covered
==============

``finish_bench`` is still inlined 58 times on the stall paths, because a
process of its own would reorder messages within a time step in failing
runs. The fork in the review run's cut restarts, inside a loop, was left
as it is.
