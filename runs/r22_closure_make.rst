============================================================================
r22: delay cells for resolve's hold repair, in a make; two scan input shares
============================================================================

Run r22 is a ``make signoff`` from an empty build folder in a fresh clone at
commit 8b6c2d0, with nothing else writing to its build folder. It ran
through without a stop (07:00 to 11:01 UTC) and ended with exit 2, because
flat timing failed (below). Partitions ran side by side at 10 and 5
threads, the top at 14, sign-off at 8.

Commit 8b6c2d0 lets resolve's hold repair use the delay cells HB1xp67 to
HB4xp67 (RVT), as the top's does, and then run a second repair with the
plain buffers for what the delay cells leave (``hold_buffer_fallback``).
With BUFx2 alone resolve ended at 55.2% utilization (r20, r21), over its
band of 50 +/- 5; with the delay cells alone (trial 2 of r21) at 53.0%, but
the ``scan_en`` and ``rst`` port nets, which fan out to every register,
took no buffer and hold missed by 8.9 ps.

At 07:55, after resolve's check_final had passed its utilization and asked
for the pending row to go, commit bac6015 removed resolve's utilization row
from signoff/pending, and the run's checkout was moved on to it. That
commit changes signoff/pending alone, which no flow stage reads, and the
sign-off runs and project checks of the make, which read it, began at
10:17. The build is therefore that of commit bac6015 as well.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 07:00
     - 8b6c2d0
     - ``make signoff`` started in a fresh clone with an empty build
       folder.
   * - 07:44
     - 8b6c2d0
     - resolve done with its views. Its ECO met DRT-1231 on
       g_pixel[2].u_pixel.b_product[132]_reg/D and routed clean in a new
       session.
   * - 07:47 to 07:58
     - 8b6c2d0
     - resolve's sign-off in an output folder of its own, 4 threads,
       without ``--record``: every group passed but record (the cell area,
       power and wire length had moved from r21's).
   * - 07:55
     - bac6015
     - check_final on resolve (its own pin-order file in /tmp): every
       item passed, and it asked for the pending row to go. The row was
       removed and the checkout moved on.
   * - 07:58
     - bac6015
     - bank done; its 6_route.odb equal to r21's byte for byte. The top
       starts.
   * - 10:17
     - bac6015
     - the top's final database and GDS.
   * - 10:17 to 10:53
     - bac6015
     - sign-off of the three levels; the project's checks to 11:01.

Resolve
=======

The clock stage's hold repair put 994 HB4xp67 in, which left 396
endpoints with shift paths under the margin (worst -33.3 ps on
pix_valid_reg/SE with scan_en released); the plain buffers' pass then
repaired them. The route stage and the ECO each ran both passes; the ECO's
delay-cell pass stopped at -7.1 ps on g_pixel[0].u_pixel.rst_reg/D after 14
cells and its plain-buffer pass reached +1.4 ps with 12 more. The flow's
final summary read setup +14.6 ps, hold +4.8 ps, 53.5% utilization.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Resolve
     - r21 (BUFx2 alone)
     - r22 (delay cells, then BUFx2)
   * - Hold buffers
     - 7.47% of the cell area
     - 1,373, 129.5 um2, 4.57% (HB4xp67, BUFx2, one BUFx4)
   * - Cell area
     - 2,926.1 um2
     - 2,837.1 um2
   * - Final utilization (check_final)
     - 55.2%, over the band
     - 53.5%, in the band
   * - Sign-off setup / hold
     - +9.7 / +5.2 ps
     - +14.6 / +5.5 ps
   * - Wire length, power (sign-off)
     - 102,183 um, 4.865 mW
     - 83,736 um, 4.745 mW
   * - Insertion from the clk pin, SS
     - 303.2 ps
     - 303.8 ps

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
     - setup +14.6 ps, hold +5.5 ps, cell area 2,837.1 um2.
   * - tbuf_bank
     - SIGNOFF PASS, 29 passed
     - setup +13.2 ps, hold +2.4 ps, cell area 2,524.5 um2; r21's layout.
   * - tbuf
     - SIGNOFF OPEN, 27 passed; open mutants and ir (tool rows)
     - setup +13.7 ps, hold +4.3 ps, cell area 2,628.3 um2; drop 5.05% /
       4.67% and mutants 25 of 30 (19 of 20 in control, the same
       survivors), as in r21.

The top's sessions: the slow session put 35 repeaters in (setup +12.3 ps
after its routing), the slew session 37 (its routing left setup at +3.8
ps), the second slew session moved 3 cells one Vt down (+13.8 ps) and found
no pin over the limit, and the hold session at FF buffered register pins
and routed clean (hold +4.6 ps in the flow's summary). Every route and ECO
session of the three levels ended with 0 violations.

The project's checks (``make signoff-checks``):

- check_final PASS at every level: bank SLVT 0.1%, hold buffers 9.66%,
  utilization 57.8% (54 +/- 5); resolve SLVT 0.0%, hold buffers 4.57%,
  utilization 53.5% (50 +/- 5); top SLVT 1.1%, hold buffers 8.27%, widest
  channel 4.32 um; pins and pin order at every level.
- scan-sim PASS at every level (all twelve chains of the top).
- ir-partitions PASS: 1.18% VDD / 2.07% VSS at worst, as in r21.
- xsim PASS.
- Flat timing FAIL on two port budgets, both scan inputs in func at SS:
  ``u_resolve/scan_in[1]`` takes 341.3 ps of its 333.0 ps input share
  (40.3 ps to spare in r21) and ``u_bank3/scan_in[0]`` 333.2 ps (4.1 ps to
  spare in r21). Every session's timing passes: func setup +13.2 ps at SS,
  hold +2.4 ps at FF, capture hold +5.0 ps at SS and +2.4 ps at FF, shift
  hold +2.4 ps at FF. Every hold share holds, the closest resolve's
  ``line_data[746]`` at FF with 6.5 ps to spare (1.8 ps in r21). clk: skew
  94.8 ps at SS and 60.6 ps at FF, latest register 563.0 ps at SS;
  clk_axi: skew 8.7 / 7.3 ps, its mean 25.2 ps ahead of clk's at SS; tap
  spread 7.3 ps at SS and 17.0 ps at FF.

The flat report's lines::

    flat_timing: func_SS: flat_timing.func.SS.budget.u_bank3 fails: 1 ports of u_bank3 over budget, worst u_bank3/scan_in[0] (input) by 0.2 ps
    flat_timing: func_SS: flat_timing.func.SS.budget.u_resolve fails: 1 ports of u_resolve over budget, worst u_resolve/scan_in[1] (input) by 8.3 ps

Diagnosis (a timing session of the flat netlists at SS in func, with a
report through each pin added to the flat script, outside the
repository): the top drives ``u_resolve/scan_in[1]`` from its
``scan_in[9]`` port buffer, a BUFx2 on 30.9 fF, and the pin sees 261 ps of
slew. Resolve's hold repair had put an HB4xp67 between the pin and the
port's own buffer, and at that slew it takes 162 ps at SS; in resolve's own
timing, where the constraints drive the pin with a BUFx2 and no wire (11
ps of slew), it takes 103.5 ps and the path meets setup by 77.8 ps. The
bank's pin ``scan_in[0]`` sees 256 ps from a BUFx4 repeater, so its first
hold buffer (BUFx2) takes 71.8 ps. The path through the top meets setup by
196.9 ps; the shares are over because the slew that the top may bring to a
partition's pin is bounded only by the 320 ps limit, while the partitions
time their inputs at a BUFx2's slew. Both rows stand in signoff/pending
with this cause. Run again with those rows on the same inputs (its own
output folder, 11:05), flat timing reads OPEN on them and passes every
other item.

A timing session of the top's final database at SS (outside the
repository) read 108 partition input pins over 150 ps of slew, 33 over 250
ps, and ``u_bank3/scan_in[1]`` at 381.8 ps, over the 320 ps limit.
Sign-off does not judge a partition's input pin, since its timing view
gives the pin no limit, and the top's slew sessions count partition pins
only with a margin: 7_eco_slew (5%) does, 7_eco_slew2 (no margin) and the
hold session after it do not.

Partition insertion from the clk pin at SS, extracted: bank 303.1 ps,
resolve 303.8 ps.

Release bars, hand-off views and tap spread
===========================================

After the make, ``make tap-spread`` and ``make handoff`` ran in the same
folder (both exit 0; the views are not committed). The tap-spread report
(late arrivals from the clk pin, extracted)::

    SS  spread at the taps   7.3 ps (206.4 to 213.7 ps); axi_clk pin 511.0 ps, 19.5 ps after the AXI registers' mean
    TT  spread at the taps   9.9 ps (151.7 to 161.5 ps); axi_clk pin 371.9 ps, 11.5 ps after the AXI registers' mean
    FF  spread at the taps  17.2 ps (115.4 to 132.7 ps); axi_clk pin 292.0 ps,  7.1 ps after the AXI registers' mean

``signoff run --release`` on r22's results, each level with an output
folder of its own, 3 threads each (10:59 to 12:07): tbuf_bank SIGNOFF PASS
(30 passed; not applicable frozen, antenna, rebuilt, levels), tbuf_resolve
SIGNOFF PASS (28 passed; not applicable frozen, macros, antenna, rebuilt,
levels, faults), tbuf SIGNOFF FAIL (28 passed; failed ir and mutants, the
two tool rows, which --release does not leave open). No release was made,
since the top fails its release bar and the project's flat timing fails
on the two shares above.

CI (``.ci/run`` in a clean clone with an empty HOME): commit 98a98d0 (this
record's first commit) rc 0 in 774 s, beside the release-bar runs and a
trial.
