=======================================================================
r15: make signoff from an empty folder, and two trials of the top's ECO
=======================================================================

Run r15 is one uninterrupted ``make signoff`` from an empty build folder in
a fresh clone at commit 1cc0656, followed by ``make tap-spread`` and
``make handoff``. It is the first make from an empty folder at a commit
that holds r14b's flow (commit 7d828c5 changed the shared ECO script). While
it ran, three trials on r14's databases changed the top's tap-balance stage
and its last slow ECO session (commits 66454f9 and 60e1d0b); a fourth trial
rebuilt the top's clock tree with two-pin arms. No make from an empty folder
has run at 66454f9 or later. Every figure names the step and the commit
that made it.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 03:56
     - 1cc0656
     - r15: ``make signoff`` started in a fresh clone with an empty build
       folder (partitions side by side at 10 and 5 threads, the top at 14).
       It ran to its end without a restart, and its checkout did not move.
   * - 04:00 to 05:59
     - trial 1
     - On r14's route database (a copy of r14b's build folder), the
       tap-balance stage with the new early-leaf step, then the five ECO
       sessions and sign-off's timing checks and flat timing, with make's
       commands at 8 threads.
   * - 04:56
     - 1cc0656
     - r15: both partitions routed and their views written; the top
       started.
   * - 05:46
     - 1cc0656
     - r15: the top's route and tap-balance databases came out byte for
       byte equal to r14a's.
   * - 06:02 to 06:52
     - trial 2
     - On trial 1's fast-session database, the slow-edge session with
       partition pins in the repeater scan, the last fast session, and the
       checks. The scan found no partition pin (below).
   * - 06:56 to 07:47
     - trial 3
     - The same with the scan's pins kept as objects (60e1d0b).
   * - 07:38
     - 1cc0656
     - r15: make ended with exit 0 (every miss pending);
       ``make tap-spread`` and ``make handoff`` passed.
   * - 07:40
     - trial 4
     - On r15's placement database, the clock stage with two bar drivers,
       routing and the tap-balance stage (result below).

The trials ran by hand, each with the command that make runs for its stage,
in build folders of their own; their databases are not kept in the
repository. r15's route database equals r14's, so trials 1 to 3 start from
what a make at their commit would have built up to that stage.

r15 partitions (commit 1cc0656)
===============================

Both SIGNOFF PASS (signoff 1.6d, ``--record``)::

   SIGNOFF PASS tbuf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS tbuf_resolve: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Their final netlists, DEF, LEF and SS, FF and TT timing views equal r14a's
byte for byte. Stage times: bank route 1,987 s and ECO 1,049 s, resolve
route 1,273 s and ECO 880 s (both partitions side by side, with trial 1 on
the same machine). check_final PASS on both (bank hold buffers 8.50%, SLVT
0.1%; resolve 6.95%, 0%), scan-sim PASS.

r15 top (commit 1cc0656)
========================

Its 6_route, 7_taps, 7_eco_fast, 7_eco_slew and final databases and its
final netlist and DEF equal r14b's byte for byte, so every top figure of
r14b holds for a make from an empty folder at 1cc0656. Stage times at 14
threads: placement 109 s, clock stage 209 s, route 1,724 s, tap balance 33
s, ECO sessions 1,183, 877, 1,414, 1,026 and 1,198 s.

Sign-off of the top::

   SIGNOFF OPEN tbuf (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1078 s
   figures: ... cell_area_um2=2633.6 wire_length_um=2.5579e+05 power_mw=344.18 period_ns=1.111 setup_slack_ns=0.005572 hold_slack_ns=0.001242 ...

The drop is the tool row's 5.05% VDD / 4.67% VSS again, run at signoff
1.6d, and the mutants the same 25 of 30 with the same five survivors. The
project's checks: check_final PASS at all three levels, scan-sim PASS on
all twelve chains, ir-partitions PASS, four-state simulation PASS, and flat
timing OPEN with every miss pending (clk skew 105.1 ps at SS, taps 28.7 /
32.3 ps, the partitions' budgets as in r14b). ``make tap-spread``: taps 200.4
to 228.8 ps at SS (28.5 ps); ``make handoff``: every view in 40 s.

Trial 1: early register leaves by threshold voltage (66454f9)
=============================================================

On r14b, the two leaves of eleven ingress control registers (``new_tile_q``,
``issued_q``, ``valid0_q``, ``valid1_q``) came 13 ps ahead of every other
register of the top (468.9 ps at SS; next 482.3 ps), which set the clk skew
at 105.1 ps. Both leaves are ``BUFx12_ASAP7_75t_L`` copies that the clock
stage's leaf balance put in series; one step to RVT moves a leaf 6.9 ps at
SS and 2.2 ps at FF (a timing session on r14b's final database). The
tap-balance stage now takes each leaf whose earliest register lies more
than the skew limit less 6 ps before the latest register one threshold
voltage slower, cell by cell up the chain::

   Leaf htree_leaf_592518: 5 registers from 462.1 to 475.7 ps at the slow corner, the latest register at 567.6 ps
   Leaf htree_leaf_582517: 6 registers from 461.7 to 475.3 ps at the slow corner, the latest register at 567.6 ps
   20 threshold-voltage swaps on the taps' branches, 4 on early register leaves

After the five ECO sessions, sign-off's slack, electrical and clocks checks
passed (setup +8.0 ps, hold +3.8 ps), and flat timing read clk at 479.6 to
575.3 ps at SS, a skew of 95.7 ps (87.2 ps at FF). It also found
``u_bank3/scan_in[1]`` 17.1 ps over the bank's input share at SS:

.. code-block:: text

   1    1.8   19.7    7.4  968.5 ^ scan_in[7] (in)
   1   54.9  304.4   75.2 1043.7 ^ input660/Y (BUFx3_ASAP7_75t_R)
              541.5  166.9 1210.6 ^ u_bank3/scan_in[1] (tbuf_bank)

r14a had shown the same miss (20.1 ps); in r14b the slow-edge session
buffered that net only because its driver had crossed the scan's threshold
(321.4 ps against 304 ps). The partitions' input pins have no slew limit in
their timing views, so the scan never looked at them: 30 partition inputs
were over 250 ps at SS, up to 572.7 ps.

Trials 2 and 3: partition input pins in the repeater scan (60e1d0b)
===================================================================

Trial 2 added the partitions' input pins to the slow-edge session's scan;
it still put 24 repeaters, none on a partition's net, because the scan
looked the pins up again by their escaped names, and
``u_bank3/scan_in\[1\]`` names no pin of a partition. Trial 3 keeps the
scan's pins as objects: 39 repeaters, among them the nets of ``rsv_addr``,
``rsv_init``, ``rsv_lane``, ``cfg_depth_tol``, ``partition_rst_q`` and
``scan_in[7]`` (``net660``); the session routed clean (setup +9.5 ps, hold
+3.8 ps at SS) and the last fast session put 5 register pins behind a
buffer of their own. Sign-off's timing checks on trial 3::

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       24 of 24 items passed
   figures: period_ns=1.111 setup_slack_ns=0.008985 hold_slack_ns=0.003179

Flat timing on trial 3: clk 480.0 to 578.2 ps at SS (skew 98.2 ps), clk_axi
98.2 ps at SS, 75.8 ps at FF; the SS budgets of every bank met (the rows of
``u_bank0`` and ``u_bank2`` then fail as rows that must go); still open the
taps (27.6 / 31.7 ps), ``u_resolve/line_valid[1]`` 11.2 ps over at SS and
the hold shares at FF (278 inputs of ``u_resolve``, worst 9.0 ps). The AXI
registers' latest arrival rose from 573.7 to 578.2 ps, which leaves the
clk_axi skew 1.8 ps inside its limit; its cause was not looked into.

Trial 4: two-pin arms of the H-tree
===================================

The routed taps stay 25 to 32 ps apart after the tap-balance swaps, with
the east arm 17 ps ahead of the west one at both corners and both arm
buffers already at RVT. The bar was one net of three pins
(``htree_arms``); routed in r14 it branched at y = 53 um, 40 um short of
the channel, and from there the west arm ran 41 um up on M5 and the east
arm 43 um along on M4, so the west tap's input arrived 11 ps later at SS
(138.7 against 127.6 ps, with 177 against 150 ps of slew). Trial 4 gives
each arm a bar driver of its own beside the trunk, so that each arm is a
net of two pins, and rebuilds the top from the clock stage.

Run by hand at 12 threads from r15's placement database, with the flow of
60e1d0b otherwise (clock stages, route, tap balance; no ECO session, no
sign-off). Routing ended with 0 violations. The tap-balance stage's log::

   Tap balance before SS: west 246.4, east 207.0, resolve 247.9, logic_west 253.3, logic 223.4, logic_east 252.6, ports 264.1
   Tap balance before FF: west 160.4, east 127.6, resolve 151.6, logic_west 167.4, logic 134.3, logic_east 165.6, ports 172.5
   Tap balance after SS: west 241.7, east 241.2, resolve 243.8, logic_west 235.6, logic 243.8, logic_east 241.3, ports 234.2
   Tap balance after FF: west 158.9, east 142.8, resolve 150.6, logic_west 161.0, logic 144.3, logic_east 162.1, ports 162.4
   Tap balance after: spread 9.6 / 19.6 ps
   20 threshold-voltage swaps on the taps' branches, 35 on early register leaves

The spread at the taps met 20 ps at both corners on the route database
(25.5 / 27.9 ps in r15), but the arms are still not alike: their inputs
arrive 14 ps apart at SS (216.7 against 202.5 ps at ``htree_west/A`` and
``htree_east/A``), and the whole tree came about 40 ps later at the taps,
the clock stage having put delay buffers ahead of both arms on the
estimate. The latest register then stood at 593.8 ps at SS (567.6 ps in
r15; the limit is 595 ps in flat timing), and the early-leaf step, which
holds every leaf within the skew limit less 6 ps of it, took 33 leaves of
the ingress later as well, eating into the lead that the port tap gives the
fragment inputs for their hold. Two-pin arms are therefore not adopted as
they stand: the clock stage would first have to balance them without the
extra delay. No ECO session and no sign-off check ran on trial 4.

Not done
========

- No make from an empty folder has run at 66454f9 or 60e1d0b: the clock
  stage's settings file changed, so make rebuilds the top from its clock
  stage there.
- Release 1.0 was not made; the top is not signed off (mutants and the
  drop's tool row stay open).
- The routed tap spread, ``u_resolve``'s input budget at SS and the hold
  shares at FF are not closed; their causes are in signoff/pending.
