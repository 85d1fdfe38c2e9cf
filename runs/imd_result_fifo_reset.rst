Result FIFO under a core reset
==============================

Up to commit ffcdc17 the core reset cleared the result FIFO's memory
(``memory_data``, ``memory_last``, ``memory_user``), its valid bits
(``memory_valid``) and the write pointer asynchronously. The fabric side
reads the memory and the valid bits without a synchronizer and the write
pointer through one, so a core reset that arrived while the fabric side was
taking a word could reach the D pins of ``m_axis_tdata``, ``m_axis_tlast``,
``m_axis_tuser``, ``m_axis_tvalid``, the skid register and the read pointer
at different times. A beat could then leave with ``m_axis_tlast`` from the
old word and a payload partly zero, closing the packet with no abort, and
``m_axis_tvalid`` could go metastable. The write pointer's reset is a jump
of several Gray bits at once, which its synchronizer may take apart. The
zero-delay RTL simulation clears every bit at once, so the top-level bench
could not show it.

Fix (commit 11ccaf9)
--------------------

- The memory and the write pointer take no reset, and ``memory_valid`` is
  gone. Synthesis maps them to ``sg13g2_dfrbpq_1`` with ``RESET_B`` tied
  high.
- The write pointer is cleared only once the fabric side has stopped
  reading: while it requests a flush itself, or while the echo of the core
  request is seen. The echo is the fabric side's synchronized copy of
  ``core_request``, brought back to ``core_clk`` through a third
  synchronizer (``u_core_request_echo_sync``).
- The Gray pointer that crosses follows a write by one core cycle and holds
  while ``core_request`` is up, so a word written in the cycle that a core
  reset arrives, whose enables the reset may cut part-way, is never shown.
- The core request ends only with the echo seen, and its release waits for
  the echo to drop, so an echo after a later core reset is never left over.
- The fabric side acknowledges a core request only while no flush of its
  own is in progress, so the pointer, which has no reset, has been cleared
  once after power-up before the acknowledge looks at it. On silicon an
  arbitrary pointer would do no harm, since the core request cannot end
  before the echo clears it, but in a four-state simulation the
  acknowledge would take the unknown pointer.
- Scan chains end only on flops with a reset, since a FIFO word is now
  unknown after reset in simulation.

At the port, old words keep leaving for a short time after a core reset.
The fabric side loads a new word at the first two rising edges of
``fabric_clk`` after the assertion, and at the third when the request's
first synchronizer stage resolves late. Every such word is whole and was
written before the reset.

Test
----

The unit bench of the result FIFO (``tests/unit/io_stream_out_tb.sv``) got
a check that no word between the read pointer and the synchronized write
pointer changes, sampled at every edge of both clocks and every reset
assertion, outside the fabric side's own flush. Its eight runs apply core,
fabric and joint resets during output traffic at eight clock ratios and
ready rates. Built against the RTL of commit ffcdc17, every run fails and
every error is this check:

.. list-table::
   :header-rows: 1

   * - run (core ps, fabric ps, seed, ready %)
     - first failing line
     - errors
   * - 7407, 10000, 1, 70
     - ``FIFO entry 7 changed from 00000019004200105 to 00000000000000000 while readable (read pointer 15, write pointer 0)`` at 15,719 ns
     - 136
   * - 10000, 7407, 2, 50
     - entry 1 cleared at 19,022 ns
     - 108
   * - 7407, 20000, 3, 90
     - entry 4 cleared at 24,518 ns
     - 241
   * - 7407, 7407, 4, 30
     - entry 4 cleared at 46,810 ns
     - 280
   * - 20000, 7407, 5, 100
     - entry 6 cleared at 64,888 ns
     - 10
   * - 7407, 10000, 6, 15
     - entry 6 cleared at 66,139 ns
     - 364
   * - 9190, 17290, 7, 71
     - entry 0 cleared at 21,426 ns
     - 258
   * - 5922, 9702, 8, 7
     - entry 0 cleared at 141,799 ns
     - 425

With the fix every run passes (``make unit-io``: IO STREAM_OUT PASS in all
eight, 932 to 1,013 packets each). Over 40 further seeds and clock ratios
the old RTL failed 40 and the fixed RTL passed 40.

The former rule that at most two beats follow a core reset before its
restart packet became the port rule above. The bench counts ``fabric_clk``
edges after the reset at its port and fails on a beat first loaded at the
fourth edge or later that is not an abort or restart beat. In the eight
runs old words were first loaded at edge 1 (160), edge 2 (191) and edge 3
(33), and none later. Edge 3 occurs only through the bench's late-resolving
synchronizer model, and with the bound at 2 six of the eight runs fail. That
model had kept the first stage's previous bit on a late edge, which for a
pointer that moved twice between edges gave values that the pointer never
had (13 to 15 read as 12). A late bit now takes the value that its input
had before its latest change.

On the new RTL, ``signoff run signoff/imd.toml --only
lock,design,bench,coverage,mutants`` passed (16 of 16 bench items,
``bench_mb_cycles`` 898, mutants 86.7% and 85%), and the gate-level reset
check on the synthesized netlist passed (111 samples of 12 control outputs
known after reset).

The reset check released both resets together, and on that release it
also passed on a netlist synthesized without the acknowledge term above.
From commit 8e1cd58 it also runs with the core reset released 30
``core_clk`` cycles after the fabric reset and with the fabric reset 30
cycles late, which tells the two netlists apart:

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - together
     - core reset late
     - fabric reset late
   * - commit 11ccaf9
     - pass (111 samples)
     - pass (110 samples)
     - pass (111 samples)
   * - the same without the term
     - pass
     - ``XCHECK FAIL 3 control outputs unknown after reset``
       (``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``)
     - pass

Not covered
-----------

- A zero-delay simulation shows no metastability. Where the asynchronous
  ``core_request`` selects the next value of the unreset write pointer, only
  the entry at the internal write pointer, which is not yet shown to the
  fabric side, can be hit. That was read from the RTL and not simulated.
- The port rule allows an old word at the third edge whether or not the
  first stage resolved late.
- After a fabric reset alone the core side can take the cleared read
  pointer part-way for a cycle, compute a free count above 8 and write over
  words that were not read. The fabric side reads nothing until the flush,
  which discards every word, so nothing of it reaches the port.
