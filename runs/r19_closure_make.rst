================================================================
r19: the AXI registers kept west of resolve, late clock leaves
================================================================

Run r19 is a ``make signoff`` from an empty build folder in a fresh clone
at commit af0ef77, with ``make tap-spread`` and ``make handoff``. Its flow
and sign-off ran without a restart; its project checks were run again by
hand after a ``make tap-spread`` started beside the make had made the
make's checks start the top's flow again (timeline), so r19 is not the
uninterrupted make that the closure asks for. Commit af0ef77 keeps every AXI register in the channel
between the west banks and adds a late-leaf step to the tap-balance stage;
trials 1 and 2 below decided them. A make at c931431 (r18) had been started
first and was stopped after 20 minutes, in the partitions' route stages,
when trial 1 had shown the AXI tree's change at the clock stage; nothing of
r18 is used. Every figure names the step and the commit that made it.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 14:16
     - c931431
     - r18: ``make signoff`` started in a fresh clone with an empty build
       folder.
   * - 14:20 to 14:36
     - trials 1, 2
     - Trial 1: the top from placement on a copy of r17's build folder,
       with the AXI registers moved (4 threads). Trial 2: the late-leaf
       step on trial 2 of r17's routed database.
   * - 14:36
     - af0ef77
     - r18 stopped; r19: ``make signoff`` started in a fresh clone with an
       empty build folder (partitions side by side at 10 and 5 threads,
       the top at 14). It ran to its end without a restart, and its
       checkout did not move.
   * - 15:28
     - trial 1
     - Stopped in its route stage, since r19's top was about to reach the
       same stage at 14 threads.
   * - 16:01 to 17:27
     - trial 3
     - Both partitions rebuilt with the partition SDCs of the next commit
       (below), beside r19.
   * - 17:47
     - af0ef77
     - r19: the top's final database; sign-off of the three levels starts.
   * - 17:48
     - af0ef77
     - ``make tap-spread`` started by hand beside the make. It rewrote the
       partitions' insertion files (the same content, newer dates).
   * - 18:14 to 18:28
     - af0ef77
     - The make's project checks began with ``make signoff-build``, which
       found the insertion files newer than the top's clock stage and ran
       the top's flow again from there. Stopped in the route stage; the
       clock-stage databases and the clock and route logs of the flow were
       overwritten by that second run (the route log in part).
   * - 18:29
     - af0ef77
     - The top's chain of databases set up to date by ``make -t gds
       LEVEL=tbuf`` (dates only), then ``make signoff-checks`` on the
       flow's final databases of 17:47.

Cause
=====

After the slew session of trial 2 of r17, the ``clk`` registers spread from
474.8 ps (ingress leaves, whose drivers the early-leaf step had already
taken to RVT) to 591.1 ps (AXI registers) at SS, 116.4 ps against 100. Two
timing sessions at SS on that trial's databases (outside make) gave the
two ends.

The AXI registers sat in the channel west of resolve, but for nine
configuration bits that the placer had drawn toward their loads east of
resolve (``depth_tol[0]`` to ``[2]`` at x = 269 to 274 um, ``clear_color[0]``
to ``[2]`` at 239 to 246 um). The AXI tree crossed resolve to reach them:
after the slow session the leaf buffer that the ECO splits for the east side
stood at x = 262.5 um, fed by a 157 um wire from its parent at x = 105 um,
and its registers came at 589 to 591 ps, against at most 554.2 ps for the
AXI registers in the west channel.

Without the AXI registers the late end was four leaf copies below the logic
tap, which the clock stage's leaf balance had put ahead of early leaves
(``htree_leaf_12`` to ``15``, ``BUFx8`` with 24 registers each): 569.0 to
576.7 ps at the tap stage, about 20 ps after every other leaf of the top.

Fix
===

- The placement stage moves every AXI register east of the west banks to
  the west channel's east end after global placement, before the scan
  chains are stitched (``hook_global_place``, a new hook in
  ``flow/place.tcl``).
- The tap-balance stage, after its early-leaf step, takes each leaf whose
  latest register lies more than the skew limit less 6 ps after the
  earliest register of ``clk`` (the AXI registers included) one threshold
  voltage faster a cell at a time, up its chain of single-load buffers.

Trial 1 (r17's partitions, top from placement, 4 threads)
=========================================================

Placement moved nine registers::

   Placement: AXI register depth_tol\[2\]_reg from (269.1, 93.4) into the west channel
   Placement: AXI register clear_color\[1\]_reg from (245.5, 93.6) into the west channel
   Placement: 9 AXI registers moved into the west channel

A timing session on the clock stage's database (placement estimate, SS):

.. list-table::
   :header-rows: 1

   * - At the clock stage
     - r17 trial 2 (922e634)
     - r19 trial 1 (af0ef77)
   * - AXI registers, min / mean / max
     - 537.1 / 558.2 / 604.9 ps
     - 509.1 / 512.2 / 516.4 ps
   * - ``clk`` registers without the divider, min / max
     - 462.5 / 604.9 ps
     - 458.5 / 569.1 ps

The trial was stopped in its route stage (above).

Trial 2 (the late-leaf step on r17 trial 2's routed database)
=============================================================

The tap-balance stage of af0ef77 on a copy of the route stage's database of
r17's trial 2 (2 threads; the AXI registers not moved). The early-leaf step
took the same 46 swaps as before; the late-leaf step then read the earliest
register at 475.7 ps and took six leaves faster::

   Leaf htree_leaf_122471: 24 registers from 576.7 to 566.7 ps at the slow corner, the earliest register at 475.7 ps
   Leaf htree_split_652524: 7 registers from 586.1 to 577.4 ps at the slow corner, the earliest register at 475.7 ps
   Leaf htree_split_612520: 7 registers from 582.7 to 573.8 ps at the slow corner, the earliest register at 475.7 ps
   Leaf htree_leaf_142473: 24 registers from 572.6 to 566.9 ps at the slow corner, the earliest register at 475.7 ps
   Leaf htree_leaf_152474: 24 registers from 572.1 to 566.5 ps at the slow corner, the earliest register at 475.7 ps
   10 threshold-voltage swaps on the taps' branches, 6 on late and 46 on early register leaves

The two AXI leaves stayed above the 569.7 ps threshold: each is a single
buffer, already at SLVT after one swap. With the AXI registers moved (trial
1) they do not arise.

Trial 3 (the partitions with the top tree's spread, for the next make)
======================================================================

Not part of r19. A timing session of r17's flat netlists and of resolve
alone (outside make, the same pins) split the partitions' flat misses into
their terms:

.. list-table::
   :header-rows: 1

   * - Pin, check
     - Alone
     - Flat
     - Main term
   * - ``u_resolve/line_data[394]``, hold at FF
     - +6.7 ps
     - -7.5 ps
     - capture clock 16.0 ps later against the mean in flat: the top
       tree's early-to-late spread (CRPR gives back 3.3 ps)
   * - ``u_bank0/frag_color[45]``, hold at FF
     - +10.0 ps
     - -2.3 ps
     - top tree spread 15.7 ps, CRPR 3.3 ps back
   * - ``u_resolve/line_valid[2]``, setup at SS
     - 320.4 of 333 ps
     - 344.1 of 333 ps
     - top tree spread 28.4 ps, CRPR 7.2 ps back; two hold buffers
       (61.8 ps) ahead of the line gate's enable

Input slew, the driving cell, SPEF and derates moved the shares by 2.5 ps or
less. Commit d04b1fb gives both partition SDCs a source latency of 0 early
and 13 ps late once the tree is built, and lets resolve's last ECO session
take each line gate's enable from its port buffer's output. A first version
took the enable from the port's net itself, and sign-off's timing group
failed it (``port_buffers: 4 ports meet logic with no buffer or pad
between``). Both partitions were then rebuilt from their RTL in a clone at
d04b1fb's flow (10 and 5 threads, beside r19), and sign-off's timing group
(``--only timing``) passed on each:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup (r17)
     - Hold (r17)
     - Hold buffers (r17)
   * - ``tbuf_bank``
     - +5.1 ps (+10.0)
     - +2.4 ps (+3.5)
     - 3,344 cells, 9.66% of cell area (8.50%)
   * - ``tbuf_resolve``
     - +9.7 ps (+8.6)
     - +5.2 ps (+5.3)
     - 2,999 cells, 7.47% (6.95%)

Flat timing with these partitions has not run; the next make gives it.

r19 partitions (commit af0ef77)
===============================

Both SIGNOFF PASS (signoff 1.6d, ``--record``)::

   SIGNOFF PASS tbuf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS tbuf_resolve: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Their final databases, DEF, netlists, LEF and timing views equal r17's byte
for byte (the new placement hook is the top's alone); the GDS files differ.
check_final PASS on both (bank hold buffers 8.50%, SLVT 0.1%; resolve
6.95%, 0%), scan-sim PASS.

r19 top (commit af0ef77)
========================

Stage times at 14 threads: placement 107 s, clock stage 213 s, route 1,593
s, tap balance 35 s, ECO sessions 1,286, 1,331, 1,129, 1,624 and 1,249 s
(longer than r17's, beside trials 1 and 3). The fast and the slew sessions
left 347 and 91 router violations, which the session after each cleared;
the last ended with 0. The tap-balance stage::

   Tap balance before: spread 30.2 / 19.6 ps
   Tap balance after: spread 9.6 / 11.0 ps
   14 threshold-voltage swaps on the taps' branches, 0 on late and 17 on early register leaves

The registers came earlier than in r17 (mean 503.1 against 518.1 ps at SS
in flat timing). At the tap stage the swaps took the late resolve and port
taps faster rather than the others slower: the taps stood at 192.1 to
201.8 ps at SS after the swaps, against 212.1 to 224.2 ps in trial 2 of
r17. The latest register there was 543.7 ps (576.7 ps in that trial), so
the late-leaf step found nothing to do. Why the stage's swaps went the
other way this time was not examined.

Sign-off of the top::

   SIGNOFF OPEN tbuf (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1032 s
   figures: ... cell_area_um2=2622.9 wire_length_um=2.5682e+05 power_mw=344.11 period_ns=1.111 setup_slack_ns=0.01717 hold_slack_ns=0.004649 ...

Setup +17.2 ps and hold +4.6 ps (r17: +10.0 and +4.6 ps). The drop is the
tool row's 5.05% VDD / 4.67% VSS again, and the mutants the same 25 of 30
with the same survivors. The project's checks: check_final PASS at all
three levels (top hold buffers 8.09%, SLVT 1.4%, widest channel 4.32 um),
scan-sim PASS on all twelve chains, ir-partitions PASS (1.18% VDD / 2.07%
VSS), four-state simulation PASS, and flat timing FAIL only on two pending
rows that now pass:

.. code-block:: text

   func_SS    clk       16976 registers  mean   503.1  min   450.7  max   544.8  skew   94.1
   func_SS    clk_axi      98 registers  mean   483.2  min   479.0  max   488.8  skew    9.9
              tap spread 7.8
   func_FF    clk       16976 registers  mean   298.8  min   266.7  max   325.9  skew   59.3
   func_FF    clk_axi      98 registers  mean   275.9  min   272.7  max   280.4  skew    7.7
              tap spread 12.9
   func_SS    u_resolve  input       340.7     333.0      -7.7  u_resolve/line_valid[3]  (3 over)
   func_FF    u_bank0    input        -0.5       0.0      -0.5  u_bank0/frag_color[45]  (1 over)
   func_FF    u_resolve  input        -5.5       0.0      -5.5  u_resolve/line_data[394]  (110 over)
   flat_timing: flat_timing.func.SS.clock.insertion.clk passes, so its row in signoff/pending must go
   flat_timing: flat_timing.func.SS.clock.skew.clk passes, so its row in signoff/pending must go
   flat_timing FAIL: flat_timing.func.SS.clock.insertion.clk, flat_timing.func.SS.clock.skew.clk

.. list-table::
   :header-rows: 1

   * - Flat timing, func
     - r17 (8bea087)
     - r19 (af0ef77)
   * - clk insertion at SS (limit 595 ps)
     - 606.2 ps
     - 544.8 ps
   * - clk skew at SS / FF (limit 100 ps)
     - 134.5 / 78.3 ps
     - 94.1 / 59.3 ps
   * - clk_axi skew at SS / FF
     - 95.4 / 70.8 ps
     - 9.9 / 7.7 ps
   * - Tap spread at SS / FF (limit 20 ps)
     - 5.1 / 15.3 ps
     - 7.8 / 12.9 ps
   * - resolve ``line_valid`` over the input share at SS
     - 11.1 ps
     - 7.7 ps
   * - Inputs short of the hold share at FF
     - resolve 210 (7.5 ps), banks 5 to 7 (2.3 ps)
     - resolve 110 (5.5 ps), banks 1 each (0.6 ps)

The skew is met with 5.9 ps to spare: the early end is the ingress leaves
at 450.7 ps, which the early-leaf step took to the latest register less 94
ps, and the late end the top's own logic at 544.8 ps; the AXI registers lie
between (479.0 to 488.8 ps), 19.9 ps ahead of the mean. The commit that
records r19 removes the insertion and skew rows from signoff/pending and
carries r19's figures in the others.

With the pending rows of the commit that records r19, flat timing on r19's
final databases (``scripts/flat_timing.py`` run by hand with r19's files,
in a clone at that commit) reads::

   flat_timing OPEN: flat_timing.func.SS.budget.u_resolve, flat_timing.func.FF.budget.u_bank0, ... flat_timing.capture.FF.budget.u_resolve

and exits 0. ``make tap-spread`` (above) read the taps at 7.8 ps (SS), 8.0
ps (TT) and 13.1 ps (FF), the AXI registers' mean 12.8 ps ahead of the top's
own registers' at SS and the ``axi_clk`` pin 20.8 ps after the AXI
registers' mean; ``make handoff`` built every view of the three levels.

Not run or not checked
======================

- The top's clock-stage databases, and its clock and route logs, are those
  of the stopped second run (timeline); the later databases and the final
  database are the make's own. The second run's clock stage repeats at a
  fixed thread count, but its databases were not compared with the first's.
- The partitions of commit d04b1fb were built alone (trial 3); no top and
  no flat timing have run with them.

Trial 4 (delay cells for the bank's hold repair; not adopted)
=============================================================

Since trial 3 left the bank's hold buffers at 9.66% of its cell area, the
bank was rebuilt once more from its RTL with the top's delay cells
(``HB1xp67`` to ``HB4xp67``) freed for its hold repair (10 threads, a clone
of d04b1fb with that setting). The hold buffers fell to 1,439 cells, 6.05%
of the cell area, but hold was not met: the flow's final report read hold
WNS -15.7 ps at SS and FF together (+1.9 ps in trial 3), with setup +3.7
ps. Why the repair stopped short (RSZ-0064 at every stage) was not
examined, and the setting is not committed.
