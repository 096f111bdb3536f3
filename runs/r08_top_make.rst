====================================================
r08: the top rebuilt by make on the r07 partitions
====================================================

The top was built by ``make gds LEVEL=tbuf`` from synthesis to GDS at 14
threads with the scripts of commit 55f06b2, on the views of the r07
partitions as they stood before the bank's setup ECO. Routing took 28
minutes and ended with no violation; the ECO took 5.

Changes from r06
================

Leaf balance and leaf slew
--------------------------

After the tree builder, the H-tree script balances the leaves of each logic
tap and strengthens or splits the leaves with slow clock edges. On this
placement, at SS on the estimate:

::

   Leaf balance htree_tap_logic_east round 2: 13 leaves, 351.9 to 375.8 ps, target 363.4 ps, 0 delayed
   H-tree balanced: west 470.9 east 471.3 resolve 479.0 logic 478.9 logic_west 477.8 logic_east 478.2

The taps are balanced by their arrival plus the insertion below them (302 ps
for a bank and 233 ps for resolve, from r07), so the resolve tap is 80 ps
later than the bank taps (249.1 against 168.7 ps).

Other changes
-------------

* The M5 to M8 via stacks are at most 8 rows, so their M6 landing is 0.60 um
  tall (1.146 um before). The DRC deck ran clean; the M6.W.2 row of
  signoff/pending then failed for having nothing under it.
* A slow-corner session after the tree repairs slew and setup on the
  global-route estimate (setup +19.3 ps there). Sign-off setup is met.
* The route and ECO stages repair hold again with test_mode and scan_en
  released (315 buffers on the global route, 1 in the ECO).

Sign-off
========

::

   FAIL  macros       fail lef/tbuf_bank: 2 differences from the LEF that the layout was made with:
                      the obstructions on SLVTN, the obstructions on SLVTP
   FAIL  slack        fail hold/func/FF: -0.012866 ns, frag_data[523] to u_ingress.entry1_data_q[523]_reg/D;
                      234 of 8196 endpoints miss
   FAIL  clocks       fail slew/func/TT: 97.912 ps (at most 60), s_axi_rdata[14]_reg/CLK; 39 of 3315 pins over
   OPEN  electrical   fail slew/func/SS: 16 pins over; worst place2913/A 0.3701 ns (at most 0.32)
   OPEN  levels       fail tbuf_bank: no run of its own has judged this GDS
   SIGNOFF FAIL tbuf (not signed off): 22 passed; failed: macros, drc, slack, clocks; open: mutants, electrical, levels

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - setup slack at SS
     - -106.0 ps
     - +33.8 ps
   * - hold slack at FF
     - -16.2 ps
     - -12.9 ps
   * - port register skew at SS
     - 61.7 ps (limit 55.6)
     - 32.4 ps
   * - clock slew at TT (limit 60 ps)
     - 79.3 ps
     - 97.9 ps
   * - DRC markers
     - 386 (M6.W.2)
     - 0
   * - static drop from the bumps
     - 1.62%
     - 1.80%
   * - hold buffers (``check_final``)
     - 15.0%
     - 14.2%
   * - cells
     - 18,812
     - 18,700

Causes
======

* Macros: the top's floorplan depended on the partitions' Liberty views only,
  so the top was not rebuilt when the bank's LEF gained the SLVT implant
  obstructions of its setup ECO. The LEFs are prerequisites of the top's
  floorplan now.
* Hold: the ECO read the SDC ahead of the SPEF. The SDC takes the registers'
  mean clock arrival, which the port delays count from, as it is read, so the
  ECO repaired the frag_data inputs against a reference register 18 ps later
  than sign-off's (``lane_color[227]_reg`` at 261.5 ps at FF). The top's ECO
  now reads the SPEF first.
* Electrical: the route stage runs at FF alone, and the hold buffers that it
  adds after the slow-corner slew repair left 16 nets over the limit at SS.
  The route stage now repairs slew again after its hold repair, with 15%
  margin.
* Clock slew: the worst leaf drives 15 AXI registers over 70 um of the
  channel between the bank rows, from a BUFx12. The leaf strengthening was
  held to the logic taps. It now covers the AXI registers with a lower
  estimate limit, although on the r06 placement that found nothing to change.

These fixes went into the rebuild of r09.
