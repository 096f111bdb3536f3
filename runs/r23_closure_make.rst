==============================================================================
r23: partition input pins bounded at 150 ps of slew; the release run of 1.0
==============================================================================

Run r23 is a ``make signoff`` from an empty build folder in a fresh clone at
commit 754e2d1, with nothing else writing to its build folder. It ran
through without a stop (12:36 to 16:43 UTC) and ended with exit 0. The
partitions ran side by side at 10 and 5 threads, the top at 14, sign-off at
8. Beside it ran, at a lower priority and in folders of their own, a trial
of the top's ECO sessions on a copy of r22's databases (4 threads, stopped
at 14:10 so that the top's routing had the memory) and, from 13:59, the
partitions' release bars.

Commit 754e2d1 makes every slow ECO session of the top (7_eco_slow,
7_eco_slew and 7_eco_slew2) put a repeater on each net that brings more than
150 ps of slew at SS to a partition's input pin, at every margin. Before it,
only 7_eco_slew counted partition pins, at its 5% margin (304 ps), and
r22's final top read 108 partition input pins over 150 ps, 33 over 250 ps
and ``u_bank3/scan_in[1]`` at 381.8 ps; flat timing found
``u_resolve/scan_in[1]`` 8.3 ps and ``u_bank3/scan_in[0]`` 0.2 ps over their
setup shares at SS (runs/r22_closure_make.rst).

At 16:16, while the top's sign-off ran, commit d9d35db removed the two flat
timing rows from signoff/pending and the run's checkout was moved on to it:
flat timing on the final netlists in an output folder of its own
(16:07 to 16:15, the same inputs) had read both shares met and asked for
the rows to go. That commit changes signoff/pending alone, which no flow
stage reads, and the make's own flat timing began at 16:38. The build is
therefore that of commit d9d35db as well.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 12:36
     - 754e2d1
     - ``make signoff`` started in a fresh clone with an empty build
       folder.
   * - 13:39 to 13:50
     - 754e2d1
     - resolve and bank done with their views; both equal r22's byte for
       byte (final netlists, DEFs and route databases). The top starts.
   * - 13:59 to 14:39
     - 754e2d1
     - ``signoff run --release`` of both partitions, output folders of
       their own, 3 threads each at a lower priority.
   * - 14:39
     - 754e2d1
     - the top's route and tap databases equal r22's byte for byte.
   * - 16:06
     - 754e2d1
     - the top's final database and GDS.
   * - 16:07 to 16:15
     - 754e2d1
     - flat timing on the final netlists, output folder of its own: every
       item passes; the two pending rows must go.
   * - 16:06 to 16:38
     - d9d35db (16:16)
     - sign-off of the three levels; the project's checks to 16:43.
   * - 16:38
     - d9d35db
     - ``signoff run --release`` of the top, output folder of its own, 6
       threads.

The top's slow sessions
=======================

Up to the tap stage the top repeats r22 byte for byte; the new bound acts
in the three slow sessions:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Session
     - Partition input pins over 150 ps at SS
     - Repeaters
     - Setup after its routing (flow summary, SS)
   * - 7_eco_slow
     - 161
     - 124 (94 of the session's new cells moved onto rows clear of the
       macros); detailed routing
       2,836 violations after its first pass, 0 at the end
     - +11.5 ps (+12.3 in r22)
   * - 7_eco_slew (5% margin)
     - 32
     - 30
     - +11.1 ps
   * - 7_eco_slew2
     - 2 (one net)
     - 1
     - +11.2 ps

The fast session put 47 hold buffers in and the hold session 6; every
session of the top routed to 0 violations and none met DRT-1231. The
partitions' ECOs met it as in r21 and r22 (the bank on
``u_lane0.g_behind[3].behind_reg[63]_reg/SE``, resolve on
``g_pixel[2].u_pixel.b_product[132]_reg/D``) and routed clean in a new
session. The top's cell area is 2,637.8 um2 (2,628.3 in r22).

The nets with the slowest pins run on the lower metals along the strip and
the channels: ``u_bank3/scan_in[1]`` (r22: 381.8 ps) is driven from a
repeater in the strip at (124.8, 20.5) um through 58 um of M2, 70 um of M3
up the channel west of bank 3 and 65 um of M4 to its pin on the bank's
north edge, 5.4 kOhm and 38 fF in r22's SPEF. The first repeater, placed
halfway in a straight line, lands in the strip (its spot inside a bank is
moved onto rows), so the pin still read 412.7 ps after 7_eco_slow in the
trial; the slew session's repeater on the remaining wire brought it under
the bound.

A timing session of the final top at SS (outside the repository, the same
one as in r22) reads no partition input pin over 150 ps (108 in r22), 28
over 120 ps and 51 over 100 ps.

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
     - setup +14.6 ps, hold +5.5 ps, cell area 2,837.1 um2; r22's layout.
   * - tbuf_bank
     - SIGNOFF PASS, 29 passed
     - setup +13.2 ps, hold +2.4 ps, cell area 2,524.5 um2; r21's layout.
   * - tbuf
     - SIGNOFF OPEN, 27 passed; open mutants and ir (tool rows)
     - setup +11.2 ps, hold +4.3 ps, cell area 2,637.8 um2, wire 256,198
       um, 344.06 mW; drop 5.05% / 4.67% and mutants 25 of 30 (19 of 20
       in control, the same survivors), as in r22.

The project's checks (``make signoff-checks``), all PASS:

- check_final at every level: bank SLVT 0.1%, hold buffers 9.66%,
  utilization 57.8%; resolve SLVT 0.0%, hold buffers 4.57%, utilization
  53.5%; top SLVT 1.0%, 2,137 hold buffers, 8.26% of its cell area, widest
  channel 4.32 um; pins and pin order at every level.
- scan-sim at every level (all twelve chains of the top: 1,361 flops on
  chains 0 to 7, 1,387 on 8 and 9, 1,654 on 10 and 11).
- ir-partitions: 1.18% VDD / 2.07% VSS at worst, as in r22.
- xsim.
- Flat timing PASS: func setup +11.2 ps at SS, hold +2.4 ps at FF; capture
  hold +4.5 ps at SS and +2.4 ps at FF; shift hold +2.4 ps at FF. Every
  setup share kept, the closest resolve's ``line_valid[2]`` (324.8 ps of
  333.0, 8.2 ps to spare); every hold share kept, the closest resolve's
  ``line_data[746]`` at FF in every mode (6.5 ps to spare, as in r22). clk: skew 94.7 ps at SS
  and 59.8 ps at FF, latest register 562.7 ps at SS; clk_axi: skew 8.5 /
  7.3 ps, its mean 26.6 ps ahead of clk's at SS; tap spread 7.3 ps at SS
  and 16.1 ps at FF.

The setup budgets of r22's two rows in flat timing at SS in func
(budget.txt of the session: partition, port, direction, first cell, share,
limit and margin in ps), r23 against r22::

    r23  u_resolve u_resolve/scan_in[1] input u_resolve/hold2814/A 294.7 333.0 38.3
    r23  u_bank3 u_bank3/scan_in[0] input u_bank3/hold4796/A 306.3 333.0 26.7
    r22  u_resolve u_resolve/scan_in[1] input u_resolve/hold2814/A 341.3 333.0 -8.3
    r22  u_bank3 u_bank3/scan_in[0] input u_bank3/hold4796/A 333.2 333.0 -0.2

Partition insertion from the clk pin at SS, extracted: bank 303.1 ps,
resolve 303.8 ps.

Release bars, hand-off views and tap spread
===========================================

After the make, ``make tap-spread`` and ``make handoff`` ran in the same
folder (both exit 0; the views are not committed). The tap-spread report
(late arrivals from the clk pin, extracted)::

    SS  spread at the taps   7.3 ps (206.4 to 213.8 ps); axi_clk pin 508.1 ps, 18.6 ps after the AXI registers' mean
    TT  spread at the taps   8.9 ps (151.7 to 160.5 ps); axi_clk pin 369.9 ps, 10.8 ps after the AXI registers' mean
    FF  spread at the taps  16.3 ps (115.5 to 131.8 ps); axi_clk pin 290.6 ps,  6.5 ps after the AXI registers' mean

The core registers see clk at 509.9 ps on average at SS (468.0 to 562.7
ps), 373.3 ps at TT (345.4 to 414.5 ps) and 294.3 ps at FF (273.0 to 328.4
ps). The hand-off LEFs give SIZE 323.298 BY 165.78 (``tbuf``), 136.998 BY
69.12 (``tbuf_bank``) and 39.042 BY 142.56 (``tbuf_resolve``).

``signoff run --release`` on r23's results, each level with an output
folder of its own: tbuf_bank SIGNOFF PASS (30 passed; not applicable
frozen, antenna, rebuilt, levels), tbuf_resolve SIGNOFF PASS (28 passed;
not applicable frozen, macros, antenna, rebuilt, levels, faults; both 13:59
to 14:39, 3 threads each at a lower priority), tbuf SIGNOFF FAIL (28
passed; failed ir and mutants, the two tool rows, which ``--release`` does
not leave open; 16:38 to 17:00, 6 threads). Release 1.0 is made on these
results, with the top's two tool rows open and the top not signed off.

CI (``.ci/run`` in a clean clone with an empty HOME): commit d9d35db rc 0
in 452 s, beside the top's release bars; commit e98aad6 (this record's
first commit) rc 0 in 406 s.
