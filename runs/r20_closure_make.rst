==============================================================
r20: the partitions timed with the top tree's spread, in a make
==============================================================

Run r20 is a ``make signoff`` from an empty build folder in a fresh clone at
commit 0269857, the first make with the partition SDCs of commit d04b1fb
(every port timed with the top tree's early-to-late spread, resolve's line
gates enabled after their port buffers). Partitions run side by side at 10
and 5 threads, the top at 14. Nothing else that writes to its build folder
ran beside it. Every figure names the step and the commit that made it.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 19:52
     - 0269857
     - r20: ``make signoff`` started in a fresh clone with an empty build
       folder.
   * - 19:54 to 19:59
     - trial 1
     - A sign-off run of the sources only (lock, design, bench, mutants,
       coverage; 3 threads) on a copy of the top bench that counts slot
       SRAM reads, in a clone of its own with its own build folder.

Trial 1: the read count inside sign-off's bench
===============================================

Mutant 27 (a lane's slot SRAM read enable stuck at 1) is the one survivor
over the top's mutant bar (25 of 30 against 26 since r11b). The trial moved
the read count of tb/tbuf_reads_tb.sv into the top bench: a counter module
bound to every ``fakeregfile_128x64`` model (``bind``) counted the cycles
whose ``ren_in`` is high at the falling edge of ``rclk``, and the bench
compared each SRAM's count with the reference model's reads of its lane
(tests/cases/workload.reads.hex). On the RTL the workload run counted
46,080 read cycles over 40 SRAMs, as the model expects, and the planted
fault (every read enable tied high) failed it (lane 0 slot 0 read in 1,868
cycles against 1,152).

Sign-off's lines (signoff 1.6d)::

    PASS  bench        15 of 15 items passed, 25 s
    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/tbuf_tb.sv:34 bind fakeregfile_128x64
    FAIL  mutants      2 of 3 items passed, 239 s
            fail pending/all: nothing fails under the pending row tbuf:mutants:all: remove the row

The bench caught mutant 27 (26 of 30), and sign-off's design check refuses a
bench that reaches inside the design, a bind into a macro model included.
The change was not kept. Mutant 27 changes no output with scan_en at 0
(signoff/pending), the case that sign-off's help sets aside for a RAM with
the pin names of fakeram, OpenRAM or IHP macros; ASAP7's fakeregfile_128x64
has none of those names. The mutant row of signoff/pending is now a tool
row, and the read-count bench outside sign-off (``make sim-reads``, its
planted fault in CI) stands in.
