===================================================================
r21: the bank routed clean, the top's last slow sessions, in a make
===================================================================

Run r21 is a ``make signoff`` from an empty build folder in a fresh clone at
commit 6cd6c3c, with nothing else writing to its build folder. It ran
through without a stop (02:28 to 05:58 UTC, exit 0). Partitions ran side by
side at 10 and 5 threads, the top at 14, sign-off at 8. Three trials before
it, on copies of r20's databases, each in a folder of its own, led to the
commits it carries:

- 18e9603: the ECO's detailed routing in an OpenROAD session of its own
  (flow/eco_route.tcl, started by flow/eco.sh), started again on the same
  database after DRT-1231 (a pin without access point); a Vt step in the
  top's slow sessions and a second slew session (7_eco_slew2); new cells
  off the rows moved onto the nearest row clear of the macros.
- ab7d2d1: the bank keeps M5 signal wires off the strip from 0.04 to 0.40
  um inside each slot SRAM's pin edge (trial 3 of r20).
- 6cd6c3c: the pending rows of the bank's short, the top's levels row and
  the top's scan_out[3] setup and slew rows removed.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 01:35 to 01:56
     - trial 1
     - The bank's ECO on trial 3 of r20's routed bank, with the new
       routing session (10 threads).
   * - 01:40 to 02:09
     - trial 2
     - Resolve built from synthesis with delay cells for hold repair (5
       threads).
   * - 01:56 to 03:26
     - trial 3
     - The top's slew, second slew and hold sessions on r20's 7_eco_fast
       (10 threads; at the lowest priority from 02:28).
   * - 02:28
     - 6cd6c3c
     - r21: ``make signoff`` started in a fresh clone with an empty build
       folder.
   * - 03:10
     - 6cd6c3c
     - resolve done; final.def equal to r20's byte for byte (4_place.odb
       and 5_cts.odb of both partitions equal r20's too).
   * - 03:24
     - 6cd6c3c
     - bank done; its 6_route.odb equal to trial 3 of r20's byte for byte.
       The top starts.
   * - 05:22
     - 6cd6c3c
     - the top's final database and GDS.
   * - 05:27 to 05:51
     - 6cd6c3c
     - sign-off of the three levels; the project's checks to 05:58.

Trial 1: the bank's ECO in a routing session of its own
=======================================================

Trial 3 of r20 routed the bank with the M5 strip obstruction and 0
violations, and its ECO then stopped in detailed routing with DRT-1231 on
u_lane0.g_behind[3].behind_reg[63]_reg/SE (a net whose cells the ECO had
not changed) at 50% of the first iteration, 244 violations counted. The
ECO destroyed that net's wires and ran detailed_route again in the same
session, which began at 244, rose to 920 and ended after 64 iterations at
244. With flow/eco.sh the routing session writes the database with that
net's wires taken off and exits; a new session reads it and routes: 676
violations after the first iteration, 352, 335, then 4 and 0. The flow's
summary read setup +13.2 ps and hold +1.9 ps. Sign-off (1.6d, 4 threads,
its own output folder) passed every group but routing and faults: routing
found nothing under the short's pending row ("remove the row"), and faults
failed because the trial folder held no 4_place.odb for the floorplan
check's clean run. Sign-off's setup +13.2 ps, hold +2.4 ps.

Trial 2: delay cells for resolve's hold repair
==============================================

Resolve's final utilization (55.2% against 50 +/- 5, pending since r20)
comes mostly from hold buffers. The trial named HB1xp67 to HB4xp67 (RVT) as
resolve's hold delay cells, as the top does. Repair then took HB4xp67 for
every hold buffer (1,009 against r20's 2,994 BUFx2), and utilization was
53.0% after the tree and at the end. But the scan_en and rst port nets got
no hold buffers: the route stage's repair stopped at -54.3 ps on
pix_valid_reg/SE with scan_en released (RSZ-0064), the ECO's at -75.5 ps
after 13 buffers, and the flow's final summary read hold -8.9 ps at FF on
rst to g_pixel[0].u_pixel.rst_reg/D. In r20 the same inputs carry chains
of BUFx2. Not kept; resolve's utilization stays pending.

Trial 3: the top's last slow sessions replayed on r20
=====================================================

On r20's 7_eco_fast at SS (a timing session of its own), 45 pins were over
the 320 ps slew limit and 90 over 304 ps; _09655_/Y read 287.4 ps and
_08939_/Y under 280 ps. r20's slew session put repeaters on the nets over
304 ps, and its own routing then raised lane_color[5] from 17.7 to 19.8 fF
and cfg_clear_color[29] from 16.7 to 19.3 fF (their SPEF totals), so that
their INVx1 drivers came out at 320.7 and 320.4 ps. The path from
u_bank1/scan_out[1] to scan_out[3] went from +12.5 ps to -2.8 ps at SS in
the same session, 10.9 ps of it in the bank's output arc and the first wire
buffer behind it.

Replayed with the new sessions: the slew session's Vt step found no path
under 5 ps that mattered (20 cells on one other path), and after its
routing the summary read setup -2.6 ps (scan_out[3]) and four pins over the
limit. The second slew session's first attempt stopped in detailed
placement: one of its three repeaters, moved to a macro's side, had no row
within 20 um (DPL-0036), which led to the row-aware move of commit 18e9603.
With it, the second session put repeaters on cfg_clear_color[29],
lane_color[5] and rsv_valid, moved the three wire buffers of the
scan_out[3] path from RVT to LVT, and ended at setup +6.0 ps with no pin
over the limit; the hold session buffered 15 register pins and routed
clean. Sign-off's slack and electrical groups on the result passed (setup
+5.7 ps, hold +4.5 ps).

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
     - setup +9.7 ps, hold +5.2 ps, cell area 2,926.1 um2; the layout of
       r20.
   * - tbuf_bank
     - SIGNOFF PASS, 29 passed
     - setup +13.2 ps, hold +2.4 ps, cell area 2,524.5 um2; routing clean.
   * - tbuf
     - SIGNOFF OPEN, 27 passed; open mutants and ir (tool rows)
     - setup +5.5 ps (u_egress.read_index[2]_reg to px_data[100]_reg),
       output setup +7.8 ps (u_bank3/scan_out[1] to scan_out[7]), hold
       +3.0 ps at FF, cell area 2,624.4 um2; no pin over a limit; levels
       passes on both partitions' PASS. Drop 5.05% / 4.67% and mutants 25
       of 30 (19 of 20 in control), as in r20.

The top's open lines::

    OPEN  ir           0 of 2 items passed, 319 s
            fail drop/VDD: 5.0526 % (at most 2.5), 35.4 mV at u_bank0 (67.608, 130.176) [open: tool: ...]
            fail drop/VSS: 4.667 % (at most 2.5), 32.7 mV at u_bank3 (255.408, 56.719) [open: tool: ...]
    OPEN  mutants      1 of 2 items passed, 662 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN tbuf (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks (``make signoff-checks``):

- check_final: tbuf_bank PASS (SLVT 0.1%, hold buffers 9.66%, utilization
  57.8% against 54 +/- 5); tbuf_resolve OPEN on utilization, 55.2% against
  50 +/- 5, pending (hold buffers 7.47%); tbuf PASS (SLVT 1.1%, hold
  buffers 8.15%, widest channel 4.32 um).
- scan-sim PASS at every level (all twelve chains of the top).
- ir-partitions PASS: 1.18% VDD / 2.07% VSS at worst, as in r20.
- xsim PASS.
- Flat timing PASS in every session: func setup +5.5 ps at SS, hold +2.4
  ps at FF, capture hold +5.1 ps at SS and +2.4 ps at FF, shift hold +2.4
  ps at FF; every port budget kept in every mode (the closest: resolve's
  input hold share at FF, 1.8 ps to spare at line_data[498], and u_bank3's
  input share at SS, 4.1 ps to spare at scan_in[0]).
  clk: skew 89.0 ps at SS and 62.1 ps at FF, latest register 551.2 ps at
  SS; clk_axi: skew 10.1 / 7.9 ps, its mean 14.8 ps ahead of clk's at SS;
  tap spread 11.9 ps at SS and 17.3 ps at FF.

Partition insertion from the clk pin at SS, extracted: bank 303.1 ps,
resolve 303.2 ps.

The make's ECO sessions: the bank's met DRT-1231 on the same pin as trial
1 and ended with 0 violations in the new session; every ECO session of the
three levels ended with 0 violations, and every route stage too. The top's
slow session moved 4 cells one Vt down and put 32 repeaters in; the slew
session put 35 repeaters in and its routing took scan_out[3] to -8.7 ps at
SS (the flow's summary); the second slew session moved that path's three
wire buffers to LVT (setup +5.4 ps) and found no pin over the limit, so it
routed nothing; the hold session buffered 8 register pins.

CI (``.ci/run`` in a clean clone with an empty HOME): commit 6cd6c3c rc 0
in 957 s, at the lowest priority beside the top's ECO sessions; commit
78e91c7 (this record's first commit) rc 0 in 521 s, beside the release-bar
runs below.

Release bars
============

``signoff run --release`` on r21's results, after the make, each run with
an output folder of its own (06:02 to 06:39): tbuf_bank SIGNOFF PASS (30
passed; not applicable frozen, antenna, rebuilt, levels), tbuf_resolve
SIGNOFF PASS (28 passed; not applicable frozen, macros, antenna, rebuilt,
levels, faults), tbuf SIGNOFF FAIL (28 passed; failed ir and mutants, the
two tool rows, which --release does not leave open). No release was made.

Hand-off views and tap spread
=============================

After the make ended, ``make tap-spread`` and then ``make handoff`` ran in
the same folder (both exit 0; the views are not committed). The tap-spread
report at the three corners (late arrivals from the clk pin, extracted)::

    SS  spread at the taps  12.1 ps (196.3 to 208.3 ps); AXI registers 497.2 ps mean, spread 10.1 ps
    TT  spread at the taps  11.6 ps (147.4 to 159.0 ps); AXI registers 366.7 ps mean, spread 8.6 ps
    FF  spread at the taps  17.6 ps (112.9 to 130.5 ps); AXI registers 291.4 ps mean, spread 7.9 ps
