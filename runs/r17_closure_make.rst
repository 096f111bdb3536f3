================================================================
r17: the H-tree's trunk and bar routed by guides on M6 and M7
================================================================

Run r17 is one uninterrupted ``make signoff`` from an empty build folder in
a fresh clone at commit 8bea087, followed by ``make tap-spread`` and
``make handoff``. Commit 8bea087 gives the top's trunk and bar route guides
of the flow's own on M6 and M7 and lets the tap-balance stage swap the
bar's driver; trial 1 below decided it. A make at ec9b338 (r16) had been
started first and was stopped after 70 minutes, in the top's route stage,
when trial 1 had shown its result; nothing of r16 is used. Every figure
names the step and the commit that made it.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 08:26
     - ec9b338
     - r16: ``make signoff`` started in a fresh clone with an empty build
       folder.
   * - 08:31 to 09:35
     - trial 1
     - On r15's global-route database (``6_grt.odb``), the H-tree's trunk
       and bar given guides on M6 and M7, detailed routing, extraction and
       the tap-balance stage, at 4 threads.
   * - 09:36
     - ec9b338
     - r16 stopped in the top's route stage.
   * - 09:37
     - 8bea087
     - r17: ``make signoff`` started in a fresh clone with an empty build
       folder (partitions side by side at 10 and 5 threads, the top at 14).
       It ran to its end without a restart, and its checkout did not move.
   * - 12:32
     - 8bea087
     - r17: make stopped with an error in flat timing (below);
       ``make tap-spread`` and
       ``make handoff`` passed.
   * - 12:34 to 14:15
     - trial 2
     - On a copy of r17's build folder, the trunk's spine beside the root,
       from the top's clock stage through the slow ECO session; the later
       sessions were stopped unfinished when this record was committed.

Trial 1: guides for the trunk and the bar (decided 8bea087)
===========================================================

In r15 the global router kept the clock layers for neither net: the guides
of ``htree_trunk`` ran 87 um on M2 and 76 um on M4 along the strip, and
those of ``htree_arms`` branched at y = 53 um, 40 um short of the channel,
with the west arm 41 um up on M5 and the east arm 43 um along on M4
(``6_grt.odb`` of r15, read by a script). After the route stage's last
global route, each of the two nets now gets the guides of a comb: a spine
on M6 along one gcell row, an M7 column from each pin to the spine, and a
stack of via guides from M1 to M7 in each pin's gcell, three gcells wide
(``hook_route_guides`` in ``flow/tbuf/cts_route.tcl``). The global router
writes every net's guides again at the end of an incremental route, which
a test session showed (the forced guides were gone after
``global_route -end_incremental``), so the hook runs after the stage's last
one. Detailed routing of r15's global-route database with these guides
ended with 0 violations, and the bar came out as designed: one M7 column
from the bar's driver at x = 161.9 um up to y = 92.9 um, and one M6 wire
along the channel from x = 73.0 to 250.8 um. The tap-balance stage's log::

   Tap balance before SS: west 192.0, east 189.4, resolve 228.7, logic_west 211.7, logic 211.3, logic_east 210.6, ports 222.3
   Tap balance before FF: west 126.4, east 124.2, resolve 132.7, logic_west 129.8, logic 121.6, logic_east 127.8, ports 134.9
   Tap balance round 0: htree_bar to BUFx12_ASAP7_75t_R, spread 21.7 ps
   Tap balance after: spread 4.8 / 11.7 ps
   6 threshold-voltage swaps on the taps' branches, 32 on early register leaves

against 25.5 / 27.9 ps at the same stage in r15. The arms are within 2.6 ps
of each other before any swap (17 ps in r15). The early-leaf step took 26
leaves of the ingress later by threshold voltage, 32 swaps (the latest
register at 564.2 ps, the earliest registers of those leaves from 446.7 to
469.9 ps). No ECO session and
no sign-off check ran on the trial; r17 ran them.

r17 partitions (commit 8bea087)
===============================

Both SIGNOFF PASS (signoff 1.6d, ``--record``)::

   SIGNOFF PASS tbuf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS tbuf_resolve: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Their final databases, DEF, netlists, LEF and SS, FF and TT timing views
equal r15's byte for byte (the partitions define no route guides); the
GDS files differ. Stage times: bank route 1,339 s and ECO 866 s, resolve
route 830 s and ECO 646 s. check_final PASS on both (bank hold buffers
8.50%, SLVT 0.1%; resolve 6.95%, 0%), scan-sim PASS.

r17 top (commit 8bea087)
========================

Stage times at 14 threads: placement 66 s, clock stage 217 s, route 1,066 s
(0 violations), tap balance 29 s, ECO sessions 732, 1,389, 751, 728 and 948
s. The route and tap-balance stages repeated trial 1's figures exactly
(the same tap arrivals before and after the swaps, the same 6 and 32
swaps). The slow ECO session's routing left 187 violations, which the fast
session after it cleared; the last three sessions ended with 0.

Sign-off of the top::

   SIGNOFF OPEN tbuf (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1036 s
   figures: ... cell_area_um2=2626.4 wire_length_um=2.5603e+05 power_mw=344.15 period_ns=1.111 setup_slack_ns=0.010001 hold_slack_ns=0.004566 ...

Setup +10.0 ps and hold +4.6 ps (r15: +5.6 and +1.2 ps). The drop is the
tool row's 5.05% VDD / 4.67% VSS again, and the mutants the same 25 of 30
with the same survivors. The project's checks: check_final PASS at all
three levels (top hold buffers 8.27%, SLVT 1.1%, widest channel 4.32 um),
scan-sim PASS on all twelve chains, ir-partitions PASS (1.18% VDD / 2.07%
VSS), four-state simulation PASS, and flat timing FAIL:

.. code-block:: text

   func_SS    clk       16976 registers  mean   518.1  min   471.7  max   606.2  skew  134.5
   func_SS    clk_axi      98 registers  mean   535.2  min   510.8  max   606.2  skew   95.4
              tap spread 5.1
   func_FF    clk       16976 registers  mean   311.3  min   278.3  max   356.5  skew   78.3
              tap spread 15.3
   flat_timing: flat_timing.func.SS.budget.u_bank0 passes, so its row in signoff/pending must go
   flat_timing: flat_timing.func.SS.budget.u_bank2 passes, so its row in signoff/pending must go
   flat_timing: flat_timing.func.SS.clock.taps passes, so its row in signoff/pending must go
   flat_timing: flat_timing.func.FF.clock.taps passes, so its row in signoff/pending must go
   flat_timing FAIL: flat_timing.func.SS.clock.insertion.clk, flat_timing.func.SS.budget.u_bank0, flat_timing.func.SS.budget.u_bank2, flat_timing.func.SS.clock.taps, flat_timing.func.FF.clock.taps

The tap spread is met at both corners in flat timing (5.1 ps at SS, 15.3 ps
at FF, against 28.7 / 32.3 ps in r15), and the banks' SS budgets are met
(trial 3 of r15's repeater scan, now in a make). Those four pending rows
are removed. New is the clk insertion, 606.2 ps at SS against 595 ps, and
with it the skew, 134.5 ps: ``make tap-spread`` puts the top's own
registers at 471.7 to 565.2 ps (93.5 ps) and the AXI registers at 510.8 to
606.2 ps, their mean 25.1 ps after the core's (-11.6 ps in r15). A timing
session of the final database (outside make, SS alone) lists the AXI
registers by arrival; the last ten sit behind the clock leaf buffers that
the slow ECO session splits along the channel (``eco_clock_leaf_0`` to
``3``, 576 to 606 ps), and their clock path against r15's:

.. list-table::
   :header-rows: 1

   * - Pin (late arrival at SS)
     - r15
     - r17
   * - ``htree_root/Y``
     - 36.5 ps
     - 39.7 ps
   * - ``htree_divider/Y`` (divider tap beside the root)
     - 73.9 ps
     - 102.6 ps
   * - ``u_clkgen.u_axi_mux.u_mux/Y``
     - 293.8 ps
     - 321.7 ps
   * - ``eco_clock_leaf_1/Y``
     - 570.3 ps
     - 604.4 ps

The whole difference is at the divider tap's output: the mux and the tree
below it add the same delay in both runs. The trunk's spine of 8bea087
runs level with the tap buffers, at gcell row 36 (y = 20 um), 19 um north
of the root, so the divider tap's input, beside the root, reaches the trunk
through the spine and back, as does the bar's driver. The fix puts the
trunk's spine level with its driver, the root (gcell row 2); trial 2 runs
it (below).

The hold shares at FF stay short (``u_resolve`` 210 inputs, worst 7.5 ps,
the banks' fragment inputs up to 2.3 ps) and resolve's ``line_valid``
inputs 11.1 ps over its input share at SS; signoff/pending gives the
figures and what is known of their causes.

Trial 2: the trunk's spine level with the root (adopted)
========================================================

On a copy of r17's build folder, the flow of 8bea087 with the trunk's
spine laid along the root's gcell row, run by ``make signoff-build`` from
the top's clock stage on (14 threads, from 12:34; the code is the
committed one but for one comment). Routing ended with 0 violations. The
tap-balance stage::

   Tap balance before SS: west 180.4, east 177.8, resolve 216.5, logic_west 206.2, logic 197.5, logic_east 200.6, ports 216.1
   Tap balance before FF: west 114.4, east 112.2, resolve 121.4, logic_west 124.7, logic 107.7, logic_east 118.3, ports 129.2
   Tap balance after: spread 12.2 / 12.2 ps
   10 threshold-voltage swaps on the taps' branches, 46 on early register leaves

A timing session at SS (outside make, the same for each database) read the
AXI branch and the registers' arrivals:

.. list-table::
   :header-rows: 1

   * - Late arrival at SS
     - r15, tap stage
     - r17, tap stage
     - trial 2, tap stage
     - trial 2, slow ECO session
   * - ``htree_root/Y``
     - 36.4 ps
     - 39.6 ps
     - 42.3 ps
     - 42.3 ps
   * - ``htree_divider/Y``
     - 73.8 ps
     - 102.6 ps
     - 88.4 ps
     - 88.3 ps
   * - ``htree_bar/Y``
     - 80.9 ps
     - 117.2 ps
     - 103.1 ps
     - 102.9 ps
   * - AXI registers, mean / latest
     - 506.0 / 572.9 ps
     - 534.2 / 600.4 ps
     - 519.9 / 586.0 ps
     - 516.4 / 573.2 ps
   * - latest register of clk
     - 572.9 ps
     - 600.4 ps
     - 586.0 ps
     - 580.5 ps

The spine beside the root takes half of r17's delay off the divider tap;
the other half stays. The root's own output is 5.9 ps later than in r15
(42.3 against 36.4 ps), and the likely reason, not examined further, is
that it now drives the whole trunk on M6, where in r15 the resistive M2 and
M4 wire screened the far loads from the taps near the root.
After the slow ECO session's leaf splits, the latest register of clk stood
at 580.5 ps at SS, inside the 595 ps of flat timing (r17's final
database: 606.2 ps). The tap-balance stage's early-leaf step, which
follows the latest register at the tap stage (586.0 ps there), took 46
leaves of the ingress later. The skew stays over: after the slow session
the top's own registers spanned 474.8 to 580.5 ps at SS (105.7 ps), the
early end on ingress leaves whose drivers are already at RVT
(``clkbuf_leaf_11`` and ``12_u_ingress.entry1_clk``), the late end on one
leaf of the logic tap (``htree_leaf_122471``: ``px_last``, lane and
``cfg_clear_color`` registers). After the slew session the AXI registers
were later again, at 520.5 ps mean and 591.1 ps latest (the top's own
registers 474.8 to 591.1 ps, 116.4 ps), 3.9 ps inside the insertion limit
before the last hold session; why they moved 17.9 ps in the fast and slew
sessions was not examined. The slow session's routing left 220
violations for the fast session to clear, as in r17 (187). The last ECO
session, sign-off and flat timing had not ended when this record was
written, so the trial's final figures are not known; the change is adopted
on the tap-stage and slow-session figures above, and the pending rows of
the clk insertion and skew keep r17's figures until a make has run with it.

runs/tbuf_final.png and runs/tbuf_final_small.png are r17's routed layout:
the flow's final.png, scaled to 1600 and 800 pixels wide with ImageMagick
(``convert final.png -resize 1600x -colors 256``).

Not done
========

- No make from an empty folder has run with the trunk's spine beside the
  root (commit after f89e1fe), and trial 2 did not reach its end in this
  record.
- Release 1.0 was not made; the top is not signed off (mutants and the
  drop's tool row stay open).
- The clk insertion and skew at SS, ``u_resolve``'s input budget at SS and
  the hold shares at FF are not closed; their causes are in
  signoff/pending.
