=====================================================
r11: top of the closure pass on the r10 partitions
=====================================================

The top was built by ``make gds LEVEL=tbuf`` in the clone of run r10, on the
r10 partitions, with the scripts of commits 374a3fb to 52809d5 (below). It
is not complete: the slow-corner session of its ECO was run three times
around faults of the ECO script, and the last of those had not finished
when this record was written. Sign-off ran once to its timing and layout
checks on the first slow-corner ECO, called r11a here, and was stopped
before drc and lvs once that database was found faulty.

Changes from r09
================

- H-tree: the bar has a driver of its own beside the root and ends at equal
  distances, and its net is ``htree_arms``. Named ``htree_bar`` like its
  driver, the net lost its parasitics when the SPEF was read (``STA-1652``,
  ``pin htree_bar:227 not found``), and the bank taps read 51 ps at FF
  against resolve's 133 ps, so the first route of this run was thrown away.
- The taps are balanced to the AXI registers' mean less 30 ps, and the
  ``axi_clk`` port buffer is delayed until the pin is no earlier than the AXI
  registers.
- The AXI4-Lite budgets count from ``clk_axi_out`` at the ``axi_clk`` pin,
  and sign-off times the capture mode.
- M8 straps of 1.6 um at 5.4 um.
- Hold is repaired at SS on the global-route estimate (func and scan modes)
  ahead of setup, and the ECO runs at FF and then at SS, where it repairs
  hold, moves the cells of paths under 5 ps one Vt down, and repairs slew
  last.

Tree on the placement estimate
==============================

::

   H-tree balanced: west 521.6 east 521.1 resolve 527.0 logic 526.8 logic_west 526.0 logic_east 526.6
   tap west         219.0 ps, registers below at   521.4 ps
   tap east         218.6 ps, registers below at   521.0 ps
   tap resolve      225.9 ps, registers below at   526.4 ps
   clk registers       531.8 ps
   clk_axi registers   555.5 ps
   axi_clk driver      551.9 ps

Route and the ECO
=================

The global-route stage met setup at SS (+12.1 ps after repair, -80.3 ps
before) and hold at SS (+5.3 ps). Detailed routing ended with no violation
(1,561 s). The fast-corner ECO repaired 158 hold buffers (-12.2 ps before),
met ``DRT-1231`` on ``depth_tol[16]_reg/SI`` and
``u_ingress.entry0_data_q[503]_reg/SI`` (scan flops in the channel between
the bank rows), routed those nets again and left 338 router-rule
violations, which the slow session's route cleared to 0.

The slow session then failed three ways, each fixed in the ECO script:

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
     - Fix
   * - 1
     - ``DPL-0036``: seven slew buffers on long wires over the partitions
       found no site in the fill cleared 2 um around them
     - clear the fill wider (10, then 30 um) and place again
   * - 2 (r11a)
     - finished with 0 router violations; sign-off: an upsized inverter
       (``_08844_``, INVx3 to INVx4) overlapped fill and left
       ``partition_rst_q`` open, a second net open, and 22 pins over the
       320 ps slew limit at SS (worst 406 ps) after a slew repair on the
       placement estimate with 10% margin
     - treat a cell resized to another width as new (placed and routed
       again), and repair slew with 30% margin in this session
   * - 3
     - crashed (signal 11) after 186 slew buffers: the fill clearing visited
       instances it had destroyed
     - collect the fill first and destroy it afterwards
   * - 4
     - 18,702 fill cells cleared within 10 um; ``filler_placement`` was still
       creating them after 80 minutes, single-threaded in
       ``dbInst::create``
     - not finished when this was written

Sign-off of r11a
================

On r11a sign-off passed lock, grid, size, structure, design, equiv,
corners, crossings, bench, macros, gatesim, coverage, power, rtl,
constrained, exceptions and sdc; slack passed every item in func, shift and
capture at SS, TT and FF (hold included, with the AXI budgets against the
pin), and clocks passed every item (port-register skew, clock slew at TT).
It failed placement (the overlap), parasitics and routing (the two open
nets), electrical (slew, above) and ir (5.05% on VDD, the tool limitation
in signoff/pending). drc and lvs were not reached.

Flat timing of r11a could not judge any session because of the open net
(``wire10261/Y`` has no parasitics). Its figures, recorded for the tree
only: clk skew 92.8 ps at SS and 68.6 ps at FF over 16,976 registers,
clk_axi skew 31.6 and 26.1 ps, the AXI registers' mean 18.8 ps after the
core mean at SS (14.4 ps before it at FF), latest core register 574.2 ps at
SS, tap spread 23.8 ps at SS and 22.7 ps at FF (west and east bar ends
214.1 and 202.4 ps at SS once extracted).

Not done
========

- No complete sign-off of the r11 top, and no flat timing, scan shift
  simulation, final layout check, tap-spread report or drop at the
  partitions' pins on it.
- The cause of ``DRT-1231`` on the channel's scan flops is not found.
- The ECO's ``filler_placement`` after a wide fill clearing is far too slow;
  the slow session should place its slew buffers off the partitions instead.
