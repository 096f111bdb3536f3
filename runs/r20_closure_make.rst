==============================================================
r20: the partitions timed with the top tree's spread, in a make
==============================================================

Run r20 is a ``make signoff`` from an empty build folder in a fresh clone at
commit 0269857, the first make with the partition SDCs of commit d04b1fb
(every port timed with the top tree's early-to-late spread, resolve's line
gates enabled after their port buffers). Partitions ran side by side at 10
and 5 threads, the top at 14. Nothing else that writes to its build folder
ran beside it. The top's fourth ECO session (7_eco_slew) never ended: a
fault in flow/eco.tcl, found and fixed in commit 20c2b41 (below). The make
was stopped, the checkout moved to 20c2b41, the databases before that
session were marked up to date by ``make -t`` (dates only), and ``make
signoff`` went on from the slew session. r20 is therefore not the
uninterrupted make that the closure asks for. Every figure names the step
and the commit that made it.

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
   * - 20:31
     - 0269857
     - resolve done; its final database equals trial 3 of r19's byte for
       byte (final.odb, final.def, final.v).
   * - 20:45
     - 0269857
     - bank done, equal to trial 3 of r19's (final.def); the top starts.
   * - 21:46
     - 0269857
     - The top's slew session (7_eco_slew) reaches its fill step and stays
       there, one thread busy, with no output.
   * - 22:51 to 23:02
     - 0269857, then 20c2b41
     - The session stopped after 65 minutes in the fill step. Diagnosis on a
       copy of its input (below), fix committed (20c2b41), checkout moved.
       ``make -t`` on both partitions' chains and on the top's chain up to
       7_eco_fast (dates only); ``make signoff`` started again in the same
       folder at 23:03 and went on from 7_eco_slew.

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

The slew session's hang
=======================

The top's slew session (flow/eco.tcl with ECO_STEPS "clockleaves
repeaters", SS, on 7_eco_fast) put 36 repeaters on nets over the slew limit
and cleared 959 fill cells within 2 um of the new cells. Detailed placement
then failed on one repeater (DPL-0035 eco_repeater_74989, DPL-0036), so the
script's retry cleared 171 more fill cells within 5 um of it and placed it.
The fill step after the incremental global route then ran for 65 minutes on
one thread with no output. A stack of the process (gdb) showed it in
``dbInst::create`` under ``Opendp::placeRowFillers``, in the instance name
table's ``hasMember``, comparing the same two names over and over
(ECOFILL_9_1446 against ECOFILL_9_1460, both made by that fill step): a
bucket of the table had become a loop.

On a copy of 7_eco_fast the session repeated the hang each time (runs a and
b below), and a different fill prefix did not help, so the names were not
the cause. With 5 um cleared from the start (run c) placement did not fail
and the fill step took under a second, so the retry was the trigger. The
script locks every cell placed before the session (its list
``placed_before``) around detailed placement and sets them PLACED again
after the global route; the retry destroyed 171 fill cells that the list
still held, and setting the placement status of a destroyed instance wrote
into a freed object of the database. Commit 20c2b41 lists the locked cells
again after the placement loop. Run d, with that commit on the same copy,
passed the fill step at once and went on to detailed routing; it was then
stopped, since the make's own session would repeat it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change (on a copy of r20's 7_eco_fast, 14 threads)
     - Fill step
   * - a
     - none (commit 0269857)
     - not ended after 3 minutes, stopped
   * - b
     - fill prefix ECOFILL_7_eco_slew\_ in place of ECOFILL\_
     - not ended after 3 minutes, stopped
   * - c
     - 5 um of fill cleared from the start, so no retry
     - under a second
   * - d
     - commit 20c2b41 (the locked list made again after the retry)
     - under a second

The three ECO sessions before it (7_eco, 7_eco_slow, 7_eco_fast) and both
partitions' ECO sessions met no placement failure (no "placement failed"
line in their logs), so the change alters none of their results; ``make
-t`` set their dates after the commit's. A comment in flow/eco.tcl records
an earlier slow session (run r11) that had not ended 80 minutes after
clearing fill around every new cell; whether that was the same fault was
not examined.
