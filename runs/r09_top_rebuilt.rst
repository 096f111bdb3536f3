=====================================================
r09: the top rebuilt on the final partition views
=====================================================

The top was rebuilt by ``make gds LEVEL=tbuf`` from its floorplan with the
scripts of commit f4d93d3, on the final views of the r07 partitions (the
bank's LEF with its SLVT obstructions). Synthesis was unchanged. The
placement and the H-tree came out as in r08; the changes of f4d93d3 act from
the tree's AXI leaves on.

Run
===

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - floorplan, grid, placement
     - 4
     - as r08
   * - tree and its repairs
     - 9
     - four AXI leaves over 40 ps split, setup +13.1 ps on the global route at SS
   * - route
     - 49
     - 0 violations, 1 + 57 hold buffers and 1 slew buffer after global routing
   * - ECO
     - 33
     - 88 hold endpoints at -12.6 ps repaired (93 buffers); 194 router violations left
   * - GDS
     - under 1
     -

The ECO read the SPEF ahead of the SDC and so saw the frag_data inputs at
-12.6 ps, as sign-off did in r08. Its detailed route then stopped on a pin
without access point (``lane_cover[16]_reg/SE``), routed that pin's net (a
branch of the scan enable) again, and after 64 passes left 194 violations of
its own rules, mostly M1 and M2 spacing between the supply rails and clock
nets in the strip. Sign-off's routing and LVS checks passed on that layout,
and its design-rule deck found no marker.

Sign-off
========

::

   OPEN  electrical   fail slew/func/SS: 16 pins over; worst _09479_/Y 0.3728 ns (at most 0.32)
   OPEN  slack        fail hold/func/SS: -0.013675 ns, tile_count[16]_reg/QN to s_axi_rdata[12]_reg/SI;
                      21 of 8196 endpoints miss
                      fail hold/shift/SS: -0.01162 ns, lane_cover[26]_reg/QN to u_egress.entry[741]_reg/SI
   OPEN  clocks       fail slew/func/TT: 60.734 ps (at most 60), u_ingress.entry0_data_q[574]_reg/CLK; 4 pins over
   FAIL  ir           fail drop/VDD: 7.6287 % (at most 2.5), 53.4 mV at u_bank0 (67.608, 130.176)
                      fail drop/VSS: 5.8906 % (at most 2.5), 41.2 mV at u_bank3 (255.408, 56.719)
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1378 s
   SIGNOFF FAIL tbuf (not signed off): 24 passed; failed: ir; open: mutants, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup slack at SS
     - +33.8 ps
     - +8.2 ps
   * - hold slack at FF
     - -12.9 ps
     - met
   * - hold slack at SS
     - met
     - -13.7 ps (21 AXI scan inputs)
   * - clock slew at TT (limit 60 ps)
     - 97.9 ps
     - 60.7 ps
   * - pins over the slew limit at SS
     - 16
     - 16
   * - power, banks and resolve at their own runs
     - 10.1 mW (banks at their Liberty power)
     - 344.9 mW
   * - static drop from the bumps
     - 1.80% (banks at their Liberty power)
     - 7.63% (banks at 83.6 mW each)
   * - hold buffers (``check_final``)
     - 14.2%
     - 16.1%
   * - cells
     - 18,700
     - 19,530

Causes
======

* Static drop: the bank's own run passed in r07, so the top's run now counts
  each bank at its 83.6 mW. Before, each bank counted with its Liberty power
  alone, and the top's drop read 1.6 to 1.8%. The grid into the banks (M8 and
  M9 straps at 10.8 um, M5 to M8 stacks of 8 rows) cannot carry 340 mW within
  2.5%. This is the largest open item of the top.
* Hold at SS: the four split AXI leaves put 58 ps of skew inside clk_axi at
  SS, and the scan paths between the AXI registers then miss hold at SS. The
  top repairs hold at FF alone.
* Slew: the repair after the route stage's hold repair runs at FF with 15%
  margin, which did not reach the 16 pins that sign-off reads over 320 ps
  at SS.

Flat timing
===========

``make flat-timing`` on this run (every level's final netlist and SPEF, func,
shift and capture, SS and FF): func setup +8.5 ps at SS, hold +3.5 ps at FF in
func, shift and capture, capture hold -11.6 ps at SS. The registers of each
region now lie within 21 ps of each other at SS (late means 476.9 ps at the
top, 484.5 and 463.8 ps in the banks, 473.5 ps in resolve), against about
50 ps in r06. The H-tree taps spread over 88.2 ps at SS, since the resolve tap
is taken later on purpose, and the AXI registers arrive 84 ps after the core
registers' mean. Every failing item is listed in signoff/pending.

The drop row was not in signoff/pending when this run was made, so ``ir``
shows as failed rather than open; the row has been added with the figure
above.
