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
   * - 23:30
     - 20c2b41
     - The top's final database; sign-off of the three levels, then the
       project's checks (ended 00:06).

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

Results
=======

Sign-off (signoff 1.6d, ``make signoff``'s own runs, 8 threads):

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Verdict
     - Figures and misses
   * - tbuf_resolve
     - SIGNOFF PASS, 27 passed
     - setup +9.7 ps, hold +5.2 ps, cell area 2,926.1 um2; the same layout
       as trial 3 of r19.
   * - tbuf_bank
     - SIGNOFF FAIL, 28 passed, failed routing
     - setup +5.1 ps, hold +2.4 ps, cell area 2,524.5 um2. One short on M4
       between a slot SRAM and the net of its own output (below).
   * - tbuf
     - SIGNOFF FAIL, 24 passed; failed slack, electrical, levels; open
       mutants, ir (tool rows)
     - setup -2.5 ps (one output, scan_out[3], in func at SS), hold +4.7
       ps, cell area 2,624.9 um2; three pins over the 320 ps slew limit at
       SS by up to 0.7 ps; levels fails on the bank's verdict. Drop 5.05% /
       4.67% and mutants 25 of 30, as in r19.

Sign-off's lines for the misses::

    FAIL  routing      5 of 6 items passed, 175 s
            fail rules/Short/M4: 1 in .../signoff/tbuf_bank/routing/violations.txt: inst:u_lane1.g_slot[4].u_ram.u_macro and u_lane1.g_slot[4].u_ram.read_data[40] at 128.214 43.308 um
    FAIL  electrical   16 of 19 items passed, 145 s
            fail slew/func/SS: 3 pins over; worst _09655_/Y 0.3207 ns (at most 0.32), _14975_/A1 0.3204 ns (at most 0.32)
    FAIL  slack        53 of 54 items passed, 157 s
            fail output_setup/func/SS: -0.002535 ns (at least 0), u_bank1/scan_out[1] to scan_out[3]; 1 of 184 endpoints miss, by 0.002535 ns in all

The project's checks (``make signoff-checks``):

- check_final: tbuf_bank PASS (SLVT 0.0%, hold buffers 9.66%, utilization
  57.8% against 54 +/- 5); tbuf_resolve FAIL on utilization, 55.2% of the
  core against 50 +/- 5 (hold buffers 7.47%; 54.9% in r19); tbuf PASS (SLVT
  1.1%, hold buffers 8.17%, widest channel 4.32 um).
- scan-sim PASS at every level (all twelve chains of the top).
- ir-partitions: 1.18% VDD / 2.07% VSS at worst (u_bank0, u_bank1), as in
  r19.
- xsim PASS.
- Flat timing: every session passes (func setup +4.1 ps at SS, hold +2.4
  ps at FF; shift and capture hold +2.4 ps at FF); clk skew 88.6 ps at SS
  and 61.0 ps at FF, clk insertion 550.7 ps at SS, clk_axi skew 10.0 / 7.9
  ps, its mean 13.7 ps ahead of clk's at SS; tap spread 11.0 ps at SS and
  16.5 ps at FF. Every port budget row of signoff/pending now passes:
  resolve's worst input takes 328.1 of its 333.0 ps at SS
  (line_valid[2], 4.9 ps to spare; 7.7 ps over in r19), and every input
  meets its hold share at FF (resolve's worst 1.8 ps to spare at
  line_data[498]; 110 inputs short in r19). The check ended FAIL only
  because those fifteen rows were still in signoff/pending; the commit
  after r20 removes them. The partition SDCs of commit d04b1fb are the
  change that closed them.

Partition insertion from the clk pin at SS, extracted: bank 303.0 ps,
resolve 303.2 ps.

Diagnosis of the new misses
===========================

Bank routing short
------------------

The bank's route stage ended after its last iteration with this one
violation (reports/route_drc.rpt), and the ECO, which routes such a net
again, left it as it was (FLW-0071). The net leaves the SRAM's output pin
rdata_out[40] on the macro's west edge, runs south on an M5 track 0.136 um
inside the macro's edge and drops a via to M4 at (128.220, 43.308) um,
inside the macro's M4 obstruction, which begins 0.1 um in from its edge.
r19's bank, built with the earlier SDCs, routed clean; trial 3 of r19,
whose layout r20 repeats, ran sign-off's timing group only and so did not
show it.

Trial 2 (on a copy of r20's bank route database, 6 threads, 23:49 to 00:11):
the ECO also routed again every signal net whose global route passes within
1 um of a violation of its input (24 nets beside this one, the SRAM's other
outputs and inputs around it). The detailed router came back to the same
single short, at the same place (FLW-0071, "left 1 routing violations"), so
the change was not kept. The short follows from the path that the router
gives this net, not from its neighbours' wires; keeping M5 wires off the
strip just inside the SRAMs' edges, where a via lands in the M4
obstruction, is the next thing to try, and it needs the bank rebuilt and
the top built again on it.

Trial 3 (after the make, on a copy of r20's bank clock-stage database, 10
threads, 00:31 to 01:12): the bank's route stage adds an M5 obstruction over
the strip from 0.04 to 0.40 um inside each slot SRAM's pin edge (a
``route_guides`` hook of the bank), so that no M5 wire runs where a via
would land in the macro's M4 obstruction, while the M5 tracks over the pins
stay free. The route stage then ended with 0 violations (7,730 at its first
iteration, as r20's 7,589; the short did not appear). The ECO session after
it left 244 violations (53 shorts, 115 metal spacing and 65 end-of-line
keep-out among them, on M1 and M2 in the logic band, such as at (2.72,
28.36) um), from 920 at its first iteration; r20's bank ECO began at 339
and ended at 1. Unlike r20's, this ECO's setup step swapped 22 cells to a
faster threshold voltage (2 paths under its 5 ps margin on the new
routing), and the ECO routes again only the nets of cells whose width
changed, so the swapped cells kept their wires. Only 33 of the 244
violations lie within 1 um of a swapped cell (a comparison of the two
databases' masters and of the report's boxes), so the swaps are not their
main cause; the cause was not found. The hook was not committed; the ECO
on the obstructed bank is the next thing to settle.

With the pending rows of the commit after r20, sign-off's verdicts on r20's
databases read OPEN for the bank (``--only routing``) and for the top's
failed groups (``--only slack,electrical,levels``), and check_final reads
OPEN for resolve's utilization; each run had its own output folder.

Top scan_out setup
------------------

Path (sign-off, func, SS): 203.7 ps of clock to u_bank1's clk pin, 534.8 ps
from there to u_bank1/scan_out[1] in the bank's SS view, then four
buffers over 287.6 ps to scan_out[3], against an output delay of 555 ps.
Not examined further in this run.

Top slew
--------

_09655_/Y 320.7 ps, _14975_/A1 320.4 ps and _08939_/Y 320.4 ps at SS
against 320. The slew session puts repeaters on nets within 5% of the
limit on the extraction of its input database, and the last hold session
did not touch these pins. Why they came out over was not examined.

Hand-off views and tap spread
=============================

After the make ended, ``make tap-spread`` and ``make handoff`` ran in the
same folder (both exit 0; the views are not committed). The tap-spread
report at the three corners (late arrivals from the clk pin, extracted)::

    SS  spread at the taps  11.0 ps (196.3 to 207.3 ps); AXI registers 497.2 ps mean, spread 10.0 ps
    TT  spread at the taps  10.6 ps (147.5 to 158.1 ps); AXI registers 366.6 ps mean, spread 8.6 ps
    FF  spread at the taps  16.7 ps (113.0 to 129.7 ps); AXI registers 291.3 ps mean, spread 7.8 ps

CI (``.ci/run`` in a clean clone with an empty HOME, nothing else running):
commit 55d91f3 rc 0 in 603 s (beside r20's top, at the lowest priority),
commit bf5bf45 rc 0 in 495 s.
