=========================================================================
r14: make signoff from an empty folder, and the top's last sessions again
=========================================================================

Run r14 is one uninterrupted ``make signoff`` from an empty build folder in
a fresh clone at commit c5d0725 (r14a), followed by ``make tap-spread`` and
``make handoff``. While it ran, trials on r13's databases changed the top's
last ECO sessions once more (commit 7d828c5); those two sessions were then
run again on r14a's fast-session database, in a copy of its build folder
(r14b). Every figure names the step and the commit that made it.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 23:19 to 23:45
     - trial 1
     - On r13c's fast-session database (r13b's final), the clock-leaf step
       rewritten: each side of a slow leaf gets a leaf buffer of its own,
       fed from the driver's input net, in place of a buffer behind the
       driver. Run by hand with make's command for the last session, then
       sign-off's timing checks.
   * - 23:48 to 00:10
     - trial 2, first part
     - On r13b's first ECO database, the slow session with the clock-leaf
       step; trial 3 beside it: a fast hold session after trial 1.
   * - 00:16
     - c5d0725
     - r14a: ``make signoff`` started in a fresh clone with an empty build
       folder (partitions side by side at 10 and 5 threads, the top at 14).
       It ran to its end without a restart, and its checkout did not move.
   * - 00:10 to 01:30
     - trial 2
     - The fast and slow-edge sessions on trial 2's slow session, sign-off's
       timing checks, and a fast hold session after them.
   * - 01:09
     - c5d0725
     - r14a: both partitions routed and their views written; the top
       started.
   * - 01:54 to 02:50
     - trial 4
     - The slow-edge session with driver pins in the repeater scan, then a
       last fast session with the new ``holdpins`` step (7d828c5), then
       sign-off's timing checks.
   * - 02:35
     - 7d828c5
     - r14b: r14a's top databases up to its fast session and its routed
       partitions copied into a new clone at 7d828c5; the last two ECO
       sessions and GDS run by hand with the commands that make runs.
   * - 02:56
     - c5d0725
     - r14a: top routed, every ECO session 0 router violations.
   * - 03:20
     - 7d828c5
     - r14b: top built; r14a's partition sign-off runs copied into its
       build folder; sign-off of the top and the project's checks started.
   * - 03:27 to 03:29
     - c5d0725
     - r14a: make ended (exit 2, below); ``make tap-spread`` and
       ``make handoff`` passed.
   * - 03:38 to 03:41
     - 7d828c5
     - r14b: sign-off of the top and the project's checks ended.

The trials ran by hand, each with the command that make runs for its stage,
in build folders of their own; their databases are not kept in the
repository.

r14a partitions (commit c5d0725)
================================

Both SIGNOFF PASS (signoff 1.6d, ``--record``)::

   SIGNOFF PASS tbuf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS tbuf_resolve: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Their final netlists, DEF, LEF and SS, FF and TT timing views equal r13a's
byte for byte, and their SPEF files differ only in the date line. Their GDS
files differ from r13a's in 736 (bank) and 528 (resolve) bytes, which were
not examined further. Figures as in r13: bank setup +10.0 ps, hold +3.5 ps,
83.64 mW, drop 0.36%; resolve +8.6 ps, +5.3 ps, 4.83 mW, 0.26%.
check_final PASS on both (bank hold buffers 8.50%, resolve 6.95%).

r14a top (commit c5d0725)
=========================

Stage times at 14 threads: placement 92 s, clock stage 211 s, route 1,481
s, tap balance 33 s, ECO sessions 794, 1,119, 1,260 and 1,275 s. Route and
every ECO session left 0 router violations. The slow session split the two
AXI leaves (4 and 3 registers on each)::

   ECO: clock leaf htree_split_65_net2524, west side: 4 registers behind a buffer beside htree_split_652524 at (135.6, 93.1)
   ECO: clock leaf htree_split_65_net2524, east side: 3 registers behind a buffer beside htree_split_652524 at (251.0, 93.3)
   ECO: clock leaf htree_split_61_net2520, west side: 4 registers behind a buffer beside htree_split_612520 at (133.6, 94.0)
   ECO: clock leaf htree_split_61_net2520, east side: 3 registers behind a buffer beside htree_split_612520 at (262.9, 93.7)

Sign-off of the top::

   SIGNOFF FAIL tbuf (not signed off): 25 passed; failed: slack, electrical; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst input660/Y 0.3214 ns (at most 0.32)
   FAIL  slack        48 of 54 items passed
           fail hold/func/SS: -0.003347 ns (at least 0), lane_depth[168]_reg/QN to u_egress.entry[379]_reg/SI; 3 of 8196 endpoints miss
           fail hold/func/FF: -0.000165 ns (at least 0), lane_depth[168]_reg/QN to u_egress.entry[379]_reg/SI; 1 of 8196 endpoints miss
   PASS  drc          3 of 3 items passed, 1060 s

Both misses come from the last (slow-edge) session, whose summary already
read -3.3 ps of hold at SS: a repeater took the far loads of the net of
``lane_depth[168]_reg/QN`` and left the scan input next to it on a lighter
driver, and the repeater scan looked at load pins only, so the input
buffer ``input660``, which drives one partition pin, was not seen at its
own output. The project's checks: check_final PASS at all three levels
(top hold buffers 8.48%, SLVT 0.9%), scan-sim PASS on all twelve chains,
ir-partitions PASS (1.18% / 2.07%), four-state simulation PASS; flat timing
FAIL on the same hold miss, on a new budget miss (``u_bank3/scan_in[1]``
20.1 ps over at SS, behind ``input660``), and on its two pending rows that
now pass (clk insertion 572.2 ps, clk_axi skew 87.9 ps). make therefore
ended with exit 2. Its clk skew at SS was 106.4 ps (465.7 to 572.2 ps).

Trials (on r13's databases)
===========================

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result (sign-off's timing checks on the trial's database)
   * - 1
     - leaf buffers fed from the driver's input, in the last session
     - latest AXI register 598.3 ps to 561.0 ps at SS (clk_axi skew 117.0
       to 81.4 ps); clocks and electrical pass; hold -25.3 ps at FF in
       shift and capture (``depth_tol[5]_reg`` to ``cfg_depth_tol[5]_reg``,
       the AXI registers now launching earlier)
   * - 3
     - a fast hold session (hold, hook) after trial 1
     - slack 54 of 54 (+6.9 / +3.1 ps), electrical pass
   * - 2
     - the split in the slow session, ahead of the fast session's hold
       repair (c5d0725)
     - scan-mode hold met; but the last session's repeaters left the hold
       and slew misses that r14a then showed, to the picosecond; a fast
       hold session after it mended the pin only on the estimate (routed
       -0.8 ps at FF, -4.8 ps at SS): repair_hold met it by buffers on
       other nets, timed on the placement estimate
   * - 4
     - driver pins in the repeater scan; a last fast session whose new
       ``holdpins`` step gives each register pin under the hold margin a
       BUFx2 of its own, on the extracted parasitics, before any other
       change (7d828c5)
     - slack 54 of 54 (+5.6 / +1.2 ps), electrical, clocks and parasitics
       pass

r14b top (commit 7d828c5)
=========================

On r14a's fast-session database: the slow-edge session put 20 repeaters
(19 in r14a) and split no leaf; the last fast session put 37 register pins
behind a buffer of their own and 10 hold buffers by repair, and routed
clean::

   ECO: 37 register pins under the hold margin behind a buffer of their own
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: detailed route left 0 violations
   hold wns         4.6 ps (FF, propagated clocks)

Sign-off of the top (signoff 1.6d, ``--record``, r14a's partition sign-off
runs in the build folder)::

   SIGNOFF OPEN tbuf (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   OPEN  ir           drop/VDD 5.0516 % (at most 2.5), drop/VSS 4.6661 %
   OPEN  mutants      25 of 30 caught
   figures: ... cell_area_um2=2633.6 wire_length_um=2.5579e+05 power_mw=344.18 period_ns=1.111 setup_slack_ns=0.005572 hold_slack_ns=0.001242 ...

Every check of sign-off passes at the top but the two pending rows: the
drop (the tool row, the same figure as r11's and r13c's) and the mutant bar
(the same five survivors). The verdict is OPEN, not PASS: the top is not
signed off. The hold slack (+1.2 ps at the worst corner) is thinner than
r13c's (+3.8 ps).

The project's checks on r14b:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_final
     - PASS: SLVT 0.9%, hold buffers 2,195 (``BUFx2`` and ``HB4xp67``) at
       8.50% of the cell area, channels at most 4.32 um, pins and pin
       order as built
   * - scan shift simulation
     - PASS: all twelve chains (1,361 flops on each bank chain, 1,387 on
       resolve's, 1,654 on the top's own two)
   * - flat timing, func, shift and capture at SS and FF
     - OPEN once the two rows below are removed (every other miss pending):
       setup +5.6 ps at SS, hold +2.8 ps at FF, no hold miss in any mode;
       clk 468.9 to 574.0 ps at SS (skew 105.1 ps, insertion 574.0 ps
       against 595), 87.2 ps at FF; clk_axi 87.9 ps at SS, 66.9 ps at FF;
       taps 28.7 / 32.3 ps; partition budgets up to 11.3 ps (SS) and 8.9 ps
       of hold (FF) over. It failed on the pending rows of the clk
       insertion and the clk_axi skew, which now pass; they are removed
   * - ``make ir-partitions``
     - PASS: 1.18% VDD, 2.07% VSS at the partitions' pins against 2.5%
   * - ``make tap-spread``
     - taps 200.4 to 228.8 ps at SS (28.5 ps); AXI registers 508.5 ps mean
       (484.2 to 572.1), core registers 520.1 ps (468.9 to 574.0),
       ``axi_clk`` pin 12.0 ps after the AXI mean
   * - ``make handoff``
     - every view of every level in 132 s

The clk skew's early end is eleven ingress control registers
(``new_tile_q``, ``issued_q``, ``valid0_q``, ``valid1_q``) at 468.9 to
469.9 ps, 10 ps ahead of every other register, on the port tap that the
tree leads on purpose; the late end ``px_last``, lane and
``cfg_clear_color`` registers and the AXI registers ``depth_tol`` and
``clear_color`` at 570 to 574 ps (a timing session of the flat netlists
that lists every register's arrival, run by hand).

runs/tbuf_final.png and runs/tbuf_final_small.png are r14b's routed layout:
the flow's final.png, scaled to 1600 and 800 pixels wide with ImageMagick
(``convert final.png -resize 1600x -colors 256``).

Not done
========

- No make from an empty folder has run at 7d828c5: its shared ECO script
  changed, so make rebuilds every level there.
- Release 1.0 was not made; the top is not signed off (mutants and the
  drop's tool row stay open).
- The clk skew at SS, the routed tap spread and the partitions' flat
  budgets are not closed; their causes are in signoff/pending.
