=====================================================================
r13: make signoff from an empty folder, and the top's last corrections
=====================================================================

Run r13 is one uninterrupted ``make signoff`` from an empty build folder in
a fresh clone at commit 5d4ca17 (r13a). Its partitions are signed off; its
top is not, because the top's clock tree named nets like instances, which
sign-off's netlist reader refuses. The top was then rebuilt twice from the
same placement in copies of that build folder, each step at a later commit
(r13b, r13c). Every figure below names the step and the commit whose
scripts made it.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Time (UTC)
     - Checkout
     - What happened
   * - 18:18
     - 5d4ca17
     - r13a: ``make signoff`` started in a fresh clone with an empty build
       folder; the partitions side by side (10 and 5 threads), then the top
       (14 threads). It ran to its end without a restart, and its checkout
       did not move.
   * - 18:59
     - 5d4ca17
     - partitions done: their GDS, netlists, DEF and timing views equal
       r12's byte for byte (the partitions' scripts are unchanged since
       r12, one thread count), so r12's partitions are reproduced.
   * - 20:05
     - 95f6967
     - r13b: r13a's partitions and the top's placement copied with their
       dates into a new clone at 95f6967 (net names of the clock tree, top
       files only); ``make gds LEVEL=tbuf`` rebuilt the top from its clock
       stage, all else being up to date.
   * - 20:10
     - 5d4ca17
     - r13a: top done (route 0 violations; the fast, slow and fast ECO
       sessions each 0 violations, the first top whose every ECO session
       routed clean).
   * - 21:10
     - 5d4ca17
     - r13a: make ended after sign-off of all three levels and the
       project's checks: partitions PASS, top FAIL (below).
   * - 21:15
     - 95f6967
     - r13b: top built; its sign-off and checks started.
   * - 21:37 to 22:18
     - 5ca1e30, eaabbae
     - r13c: on r13b's fast-session database, the new last slow session
       (``7_eco_slew``) run by hand with the command that make runs, three
       times as its clock-leaf step was corrected (below), then GDS,
       sign-off and the checks. The partitions' sign-off runs of r13a were
       copied into this build folder, their GDS being the same bytes.

Placement (commit 5d4ca17)
==========================

The top now places by wirelength alone. Timing driven, r12's placement had
come out 21% longer than r11's on sub-picosecond differences in the
partitions' views. Placed by wirelength, r10's and r12's views gave the
same result to the last digit, and r13a reproduced it:

.. list-table::
   :header-rows: 1

   * - Placement
     - Legalized HPWL
     - Trial global route
     - M2 / M4 usage
   * - r11, timing driven, r10 views
     - 230,026.6 um
     - 292,359 um
     - 37.7% / 40.0%
   * - r12, timing driven, r12 views
     - 277,635.0 um
     - 347,774 um
     - 46.8% / 48.2%
   * - r13, by wirelength, r10 or r12 views
     - 222,164.0 um
     - 276,919 um
     - 32.4% / 39.7%

Setup after the place stage's repair: +0.5 ps at SS on the estimate. The
trial route (5 congestion rounds) left 42 overflows on M6 over resolve in
the channel between the bank rows (y = 108 um); the real global route left
none.

r13a top (commit 5d4ca17)
=========================

Routed clean in every stage. Sign-off (signoff 1.6d) failed at the top:
rtl, structure, crossings, equiv, power, ir and the final netlist's
gate-level run could not read the netlist (Yosys: ``Cannot add cell
\htree_delay_logic_02545 because a signal with the same name was already
created``), and parasitics found 81 clock nets partly annotated
(``htree_leaf_02459`` and 80 more). drc (2,150 s), lvs, routing and
clocks passed; slew 2 pins over at SS, mutants 25 of 30.

Cause: the tree's leaf, split, delay and forward buffers gave their nets
their own names (insert_buffer -buffer_name NAME -net_name NAME), 84 nets in
all. In SPEF a net's inner node is NET:N, which the timer reads as pin N of
the instance NET: every flow session that read the routed SPEF (tap
balance, the three ECO sessions) warned STA-1652 on more than 1,000 nodes,
and timed the registers below those buffers early. On r13a's slow session,
read back with the nets renamed, ``clear_color[2]_reg/CLK`` arrives at
568.8 ps at SS against 542.5 ps as the flow read it, ``px_last_reg/CLK``
573.9 against 555.9 ps. Flat timing could not judge either (81 drivers
partly annotated), and the top's scan simulation failed in Verilator on the
same netlist.

Fix (95f6967): the nets end in ``_net``, and the tree stage stops with
FLW-73 when a net shares an instance's name. The check was run on r13a's
tree database and stopped, naming 84 nets.

Also found: the route and ECO summaries timed the estimate, not the
extracted parasitics (extract_parasitics leaves the timer on the estimate):
r13a's grt and route summaries read the same 192.2 / 5.0 ps, and the slow
session's summary -27.8 ps setup and -44.2 ps hold where its SPEF, read
back, gives +17.9 and +7.8 ps at SS. The summaries now read the SPEF back
(7db1bd5); no cell or wire changes.

r13b top (commit 95f6967)
=========================

No STA-1652 in any session. Routed clean in every stage, tap balance 25.5 /
27.9 ps at SS / FF after 20 swaps (75.5 / 47.9 ps before). Sign-off:
24 checks passed, among them drc (1,276 s), lvs, equiv, rtl, gatesim,
parasitics, routing, crossings and every slack item (setup +7.3 ps, hold
+3.9 ps). It failed on

- clocks: 10 register clock pins over 60 ps of slew at TT, worst
  ``depth_tol[0]_reg/CLK`` 82.9 ps: two leaves of the tree's split step
  each drive AXI registers in two groups about 130 um apart along the
  channel between the bank rows, the BUFx16f between them (its own output
  slew 27 ps); r13a passed it only because its clock parasitics were lost;
- electrical: 3 pins over the 320 ps slew limit at SS, worst
  ``lane_depth[94]_reg/D`` 356.1 ps (a NAND2x1 in the ingress, already over
  after the slow session, which the fast session does not look at);
- levels: the partitions' sign-off runs were not in this build folder;
- mutants (pending), and the pending hold row, under which nothing fails.

Its ir item passed at 0.36% VDD / 0.33% VSS, but only because without the
partitions' own sign-off runs in the folder, sign-off gave the partitions no
power (the top's power read 4.77 mW against about 340 mW with the four
banks): that figure does not judge the grid.

Flat timing (r13b): clk skew 111.4 ps at SS (462.6 to 574.0 ps) against
100, the late end being the registers on the slow leaves above; taps 25.7
and 29.6 ps at SS and FF.

r13c top (commits 5ca1e30 and eaabbae)
======================================

The last slow session (``7_eco_slew``, SS, on r13b's fast-session database)
splits the slow clock leaves by the side of their driver and puts repeaters
on the nets within 5% of the slew limit. It was run four times on the same
input, each time routed clean:

.. list-table::
   :header-rows: 1

   * - Try
     - Clock leaves
     - Result
   * - repeaters alone
     - none
     - 19 repeaters; not signed off (the clock slew stays)
   * - one buffer at the centre of a slow leaf's registers, over 55 ps
     - 3 leaves
     - ``depth_tol[0]_reg/CLK`` 93.2 ps at TT, worse than 82.9 ps: the
       registers lie in two groups on either side of that centre
   * - a buffer at the centre of each side, over 55 ps (5ca1e30)
     - 3 leaves, 6 buffers, the ingress leaf among them (59.8 ps at TT)
     - sign-off: hold -7.5 ps at FF on two fragment inputs
       (``frag_data[445]`` to ``u_ingress.entry1_data_q[445]_reg/D``), the
       buffer's delay on the capture side; slew and clocks met
   * - the same over 62 ps at SS (eaabbae)
     - 2 AXI leaves, 4 buffers
     - the result below

::

   ECO: clock leaf htree_split_65_net2524, west side: 4 registers behind a buffer at (135.6, 93.1)
   ECO: clock leaf htree_split_65_net2524, east side: 3 registers behind a buffer at (251.0, 93.3)
   ECO: clock leaf htree_split_61_net2520, west side: 4 registers behind a buffer at (133.6, 94.0)
   ECO: clock leaf htree_split_61_net2520, east side: 3 registers behind a buffer at (262.9, 93.7)
   ECO: 4 clock leaf buffers
   ECO: 19 repeaters on nets over the slew limit once extracted
   ECO: detailed route left 0 violations

On r13c's own SPEF no register clock pin is over 54 ps at TT and no pin of
the top's cells over 304 ps at SS.

Sign-off of r13c (signoff 1.6d, ``--record``, the partitions' sign-off runs
of r13a in the build folder):

::

   SIGNOFF OPEN tbuf (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1043 s
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  ir           drop/VDD 5.0516 % (at most 2.5), drop/VSS 4.6661 %
   OPEN  mutants      25 of 30 caught
   figures: ... cell_area_um2=2629 wire_length_um=2.5592e+05 power_mw=344.18 setup_slack_ns=0.007096 hold_slack_ns=0.00377 ...

So every check of sign-off passes at the top but the two pending rows: the
drop (the tool row, the same figure as r11's) and the mutant bar. The
verdict is OPEN, not PASS: the top is not signed off. An earlier sign-off of
the same database, run while the pending file still held the rows for slew
and hold, read FAIL on those two rows alone ("nothing fails under the
pending row"); the rows were then removed and sign-off run again.

The project's checks on r13c:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_final
     - PASS: SLVT 0.9%, hold buffers 2,171 (``BUFx2`` and ``HB4xp67``)
       at 8.43% of the cell area, channels at most 4.32 um, pins and pin
       order as built
   * - scan shift simulation
     - PASS: all twelve chains (1,361 flops on each bank chain, 1,387 on
       resolve's, 1,654 on the top's own two) carry the pattern to scan_out
   * - flat timing, func, shift and capture at SS and FF
     - OPEN (every miss pending): setup +7.1 ps at SS, hold +3.5 ps at FF;
       clk skew 136.5 ps at SS (88.5 at FF), clk_axi skew 117.0 ps, clk
       insertion 598.3 ps against 595, taps 24.0 / 28.1 ps, partition
       budgets up to 11.2 ps (SS) and 8.8 ps (FF hold) over
   * - ``make ir-partitions``
     - PASS: 1.18% VDD, 2.07% VSS at the partitions' pins against 2.5%
   * - ``make tap-spread``
     - core registers 516.6 ps mean at SS (461.8 to 572.7), AXI registers
       511.9 ps (481.4 to 598.3), ``axi_clk`` pin 7.1 ps after the AXI mean
   * - ``make handoff``
     - every view of every level in 55 s

The clock-leaf buffers cure sign-off's clock-pin slew but put the AXI
registers behind them about 24 ps later (574.0 ps at SS in r13b, 598.3 ps
in r13c), which sets the flat skew and insertion misses: a split that keeps
one buffer level (a second leaf driver beside each group, fed from the same
net) is the next step. runs/tbuf_final.png and runs/tbuf_final_small.png are
r13c's routed layout.

Not done
========

- No run is yet one make from an empty folder that ends in r13c's state:
  r13b and r13c ran in copies of r13a's build folder at later commits.
- Release 1.0 was not made; the top is not signed off.
- The routed tap spread (24.0 / 28.1 ps) and the partitions' flat budgets
  are not closed; their causes are in signoff/pending.
