==========================================
r07: partitions rebuilt by make, to GDS
==========================================

Both partitions were built from an empty build folder by
``make partition-tbuf_bank`` and ``make partition-tbuf_resolve``, side by
side at 10 and 5 threads, with the scripts of commit 980bd23, from synthesis
through the ECO, the GDS and the three timing views. The bank's ECO stage was
then run again with the setup ECO of commit 2b38007 (below). Every database
of this run was written by its make stage from committed files.

Changes from r05
================

The route stage now repairs slew, capacitance and fanout on the
global-route estimate with 10% margin, with ``scan_en`` released. It found
one slew miss in the bank and none in resolve, and the bank's eight
clock-gate enables that r05 left at 332 ps are within the limit.

The bank's detailed route left the same M4 short on ``u_lane1.g_slot[4]``
``rdata_out[40]`` as in r05. The ECO stage routes such a net again, and its
detailed route ended with no violation (317 in its first pass, 0 after the
fourth).

Setup ECO of the bank
=====================

The bank's first ECO met hold but missed setup by 1.8 ps once extracted, on
two lane endpoints:

::

   fail setup/func/SS: -0.001804 ns (at least 0), u_lane1.s2_depth[1]_reg/QN to
        u_lane1.g_operand[0].operand_reg[50]_reg/D; 2 of 6279 endpoints miss

Every cell on those paths was LVT already, and the launch register's clock
arrives 54 ps after the capture register's (a gated branch). The bank's ECO
now moves each cell of the paths within 5 ps one Vt down. A cell of another
Vt has the same footprint and pins, so nothing is routed again:

::

   ECO: Vt round 0, 3 paths under 5.0 ps, 24 cells one Vt down, setup WNS 8.3 ps
   ECO: Vt round 1, 0 paths under 5.0 ps, 0 cells one Vt down, setup WNS 8.3 ps

The bank's three timing views came out byte-identical to those written
before the ECO. Its LEF differs by the obstructions on the SLVT implant
layers (SLVTN, SLVTP) that the 24 cells bring.

Insertion of the routed partitions
==================================

Both partitions were padded to 320 ps of insertion on the placement
estimate. Extracted, at SS, from the clk pin without the input driver
(``scripts/partition_insertion.tcl``):

::

   partition_insertion: tbuf_bank registers 2722 mean 302.5 min 272.7 max 336.1 ps at SS, extracted
   partition_insertion: tbuf_resolve registers 2774 mean 233.2 min 192.9 max 258.4 ps at SS, extracted

The top's H-tree takes these as the insertion below each partition tap
(302 and 233 ps), so that the resolve tap comes about 70 ps after the bank
taps.

Results
=======

Sign-off figures are from ``signoff run`` on the final layouts (bank after its
setup ECO).

.. list-table::
   :header-rows: 1

   * - figure
     - tbuf_bank
     - tbuf_resolve
   * - cells (no taps, fill or macros)
     - 18,228
     - 20,184
   * - utilization
     - 57.5%
     - 54.7%
   * - SLVT cells
     - 24 (0.1%)
     - 0
   * - hold buffers, share of cell area (``check_final``)
     - 8.49%
     - 6.57%
   * - setup slack, sign-off
     - +8.5 ps (-1.8 ps before the setup ECO)
     - +12.6 ps
   * - hold slack, sign-off
     - +3.5 ps
     - +5.6 ps
   * - clock skew, sign-off
     - 61.7 ps
     - 66.5 ps
   * - port register skew, sign-off
     - 34.1 ps
     - 29.4 ps
   * - clock slew at TT, sign-off
     - 39.5 ps
     - 37.5 ps
   * - static drop, sign-off (limit 0.5%)
     - 0.36%
     - 0.26%
   * - power, sign-off (SRAMs at 3 mW each)
     - 83.6 mW
     - 4.81 mW
   * - scan shift simulation
     - 2 chains of 1,361, PASS
     - 2 chains of 1,387, PASS

Stage times: the bank's route took 34 minutes and its ECO 40 (at low
priority, beside the top's route); resolve's route took 21 minutes and its ECO
15. Synthesis to the tree took under 6 minutes at either level.

The bank's second sign-off run failed only on the two rows of signoff/pending
that r05 had left for the SRAM pin short and the clock-gate slews, since
nothing failed under them any more. The rows were removed and the bank run
again; its verdict is in the run table.

Not done
========

The partitions' ECO still reads the SDC ahead of the SPEF, so the mean clock
arrival that their port delays count from is taken without wire parasitics.
Their sign-off hold passes with it. The top reads the SPEF first (r08).
