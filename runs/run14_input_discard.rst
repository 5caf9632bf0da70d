=====================================================
run14: the input discard mend, laid out and signed
=====================================================

The input FIFO's stepped flush of commit 986440f keeps the Gray read pointer
to one bit a cycle, but a stream faster than ``clk`` outran it while the
engine was stopped. Commit 642e587 mends that, and run14 lays the design out
anew from that RTL with the flow of the same commit (the flow of run13, with
the supply connection of commit b7aa120). Figures are at the slow corner
unless a row says otherwise.

The defect
----------

The interface document says that words which arrive while the engine is
stopped and ``load_enable`` is clear are discarded without being counted, and
that ``in_clk`` is asynchronous to ``clk``. In the RTL of commit 986440f the
input port asserts the flush in every cycle while stopped, and the read side
discards by stepping its pointer one entry a ``clk`` cycle, while the write
side writes every word. With ``in_clk`` faster than ``clk`` the words waiting
to be discarded grow by the difference of the rates; at 64 the write side sees
the FIFO full and every further word is dropped and counted.

The mend (commit 642e587): the discard level (engine stopped and
``load_enable`` clear) is registered on ``clk`` and crosses into the write
clock through ``nsc_sync`` (``u_discard_sync``). While it is set, the write
side counts no drop and skips a word once 16 entries lie ahead of the read
pointer that it has seen; below that it writes, so that words arriving in
the last cycles before ``run`` or ``load_enable`` takes effect are kept as
before. The read pointer still steps one entry a cycle.

A first form of the mend that wrote nothing while the synchronized level was
set failed two bench runs: the first load parts sent right after the
``CONTROL`` write that sets ``load_enable`` were lost (``input``: the word
loaded after a ``load_enable`` clear read 0x...009d for 0x...1230;
``resets``: the bulk-loaded words after ``rst_n`` lost their first part).
That form was not committed.

The test
--------

The ``input`` run ends with 80,000 words in consecutive ``in_clk`` cycles at
9.990 ns (0.1% faster than ``clk``) into the stopped engine with
``load_enable`` clear, and reads ``INPUT_DROP_COUNT`` and
``STATUS.input_overflow`` after every 10,000 words and after the stream; each
must read 0. The flush probe bench runs the same run with its probe on the
Gray read pointer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - commit 986440f (before the mend)
     - ``input`` fails with 8 errors: ``INPUT_DROP_COUNT`` reads 2 after
       60,000 words, 12 after 70,000 and 22 after the stream, and
       ``input_overflow`` is set from 60,000 words on
   * - commit 642e587 with the test of c87ebad
     - bench 16 of 16 items, the Gray read pointer probe passing; coverage
       99.65% of lines and 99.53% of branches (99.6% and 99.4% by the main
       bench alone); mutants 29 of 30 and 18 of 20 in the control logic,
       the same survivors 20, 91 and 103; the ports unit bench passes; the
       sign-off gate-level bench on run14's synthesized netlist passes all
       11 runs, each from three random power-up states and all ones
