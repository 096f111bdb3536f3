=====================================================================
r24: release 1.1, the PX_PENDING ECO on the routed top of release 1.0
=====================================================================

Run r24 is a ``make signoff`` from an empty build folder in a fresh clone.
It rebuilt every level of release 1.0 and then made the release 1.1 ECO on
the 1.0 top's final database, signed off all four (the two partitions, the
1.0 top and the ECO) and ran the project's checks on both tops. It ran
through without a stop (20:42 to 00:30 UTC) and ended with exit 0. The
partitions ran side by side at 10 and 5 threads, the top and the ECO at 14,
sign-off at 8.

The run started at commit 3401b76, which made ``make signoff`` call the ECO
stage after the 1.0 levels and held that stage as a stub. While the 1.0
levels were built, the clone's checkout was moved on twice: at 22:16 to
0bac994, which wrote the ECO stage, its sign-off configuration, the hand-off
and picture changes and the checks, and at 23:10 to f346658, the ECO's
pending rows. Each sub-make reads the makefiles when it starts, and the ECO
stage (``make eco``), sign-off and the checks started after both moves. No
file that a 1.0 stage reads changed: ``git diff --stat 3401b76 f346658``
lists no file under flow/, rtl/ or sim/, nor scripts/partition_insertion.tcl.
The build is therefore that of commit f346658.

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 20:42
     - 3401b76
     - ``make signoff`` started in a fresh clone with an empty build
       folder.
   * - 21:20 to 21:30
     - 3401b76
     - resolve and bank done with their views; the top starts.
   * - 22:16
     - 0bac994
     - checkout moved on: the ECO stage.
   * - 23:10
     - f346658
     - checkout moved on: the ECO's pending rows.
   * - 23:25
     - f346658
     - the 1.0 top's final database and GDS; the ECO starts.
   * - 23:37
     - f346658
     - the ECO's routed database, checks and GDS.
   * - 23:38 to 00:20
     - f346658
     - sign-off of the four (bank, resolve, the 1.0 top, the ECO).
   * - 00:20 to 00:30
     - f346658
     - the project's checks on every level and on the ECO; exit 0.

Release 1.0 came out equal to r23: the partitions' final databases, LEFs
and timing views, and the top's route, tap, ECO and final databases,
netlist and DEF, byte for byte. The SPEFs differ from r23's only in their
date line, and the GDS files in their time stamps.

Beside the run, at a lower priority and in folders of their own, ran the
ECO's trials on a copy of r23's databases, the trial sign-off of the ECO and
its checks, the bench patch's runs and a CI dry run.

The change
==========

STATUS bit 4, PX_PENDING, is ``(state == RESOLVE) | ~((credits == 10) |
((credits == 9) & credit_return))`` in the sequencer (Tomtit-TBUF design
plan, section Release 1.1: PX_PENDING). The one register whose next state
changes is ``s_axi_rdata[4]_reg``.

The ECO stage
=============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - 1_synth
     - the patched top with the 1.0 script: 10,281 cells (10,275 in 1.0)
   * - 2_cones
     - 12 cells to add for the cone of ``s_axi_rdata[4]_reg/D``, 9
       signals of the routed netlist reused (the read enable and part of
       the address decode)
   * - 3_patch
     - 3 dead cells removed (``_15236_``, ``_15237_``, ``_15238_``, the old
       bit 4 select); the slew repair of the new nets put 3 BUFx12f on the
       220 um net from the credit compare to the STATUS select; hold at FF
       by the estimate +59.3 ps, so no delay cell; 38 nets changed
   * - 4_route
     - one session of 682 s: 414 violations after the first pass, then
       99, 101 and 0
   * - 5_check
     - ``s_axi_rdata[4]_reg/D`` setup +284.2 ps at SS (+175.5 with the
       test ports released), hold +135.3 ps at SS and +64.3 ps at FF;
       every changed net under 320 ps of slew, the new long net at
       86.4 ps at SS
   * - 6_gds
     - streamed with the partitions' and the cells' GDS

The first trial, on r23's databases without the slew repair, left that net
at 588.3 ps of slew at SS, and the ECO's own check failed it; the repair of
the new nets alone (every other net marked dont_touch for it) came from
that trial.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Level
     - Verdict
     - Figures
   * - tbuf_bank
     - SIGNOFF PASS, 29 passed
     - as r23
   * - tbuf_resolve
     - SIGNOFF PASS, 27 passed
     - as r23
   * - tbuf (1.0)
     - SIGNOFF OPEN, 27 passed; open only the tool rows ir and mutants
     - setup +11.15 ps, hold +4.27 ps, 2,637.8 um2 of cells
   * - tbuf_eco (1.1)
     - SIGNOFF OPEN, 28 passed; open only the tool rows ir and mutants
     - setup +10.54 ps, hold +3.6 ps, 2,639.3 um2 of cells, wire
       257,111 um (256,198 in 1.0), 344.06 mW; cells added 15, removed 3,
       moved 0, resized 0, nets rerouted 97

The ECO's frozen check keeps ports, pins, pin order, outline, clock tree
and placement, with the three removed gates as its only exceptions, and
its equivalence check proves the ECO's netlist equal to the patched RTL's
synthesis. Its goals (at most 20 cells added, 10 removed, 150 nets
rerouted) pass. Of the 97 rerouted nets, 38 are the ECO's own and the
others are neighbours that the detailed router moved. The worst setup path
at SS is the 1.0 top's (``u_ingress.entry0_data_q[361]_reg`` to
``lane_color[125]_reg``), 0.6 ps slower through a moved neighbour, and the
worst hold path is now ``clear_color[2]_reg`` to ``tile_count[6]_reg`` in
the shift and capture modes at FF (+3.6 ps, +4.3 ps before).

The ECO's mutants draw the same thirty as the 1.0 top's, none of them in
the change, with the same five survivors (25 of 30, 19 of 20 in control),
and its drop is the 1.0 top's (5.05% VDD / 4.67% VSS): the two tool rows of
signoff/pending. Coverage on the patched sources passes.

After the run, ``signoff run --release`` of the ECO (an output folder of
its own, 6 threads) failed it on the two tool rows alone, ir and mutants,
with 29 checks passed; release 1.1 is made with those two rows open, as
release 1.0 was.

The project's checks
====================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 1.0 top (``tbuf``)
     - Release 1.1 top (``tbuf_eco``)
   * - Flat timing, func SS setup / FF hold
     - PASS, +11.2 / +2.4 ps
     - PASS, +10.5 / +2.4 ps; every partition share kept (closest 8.2 ps
       in setup, 6.5 ps in hold, as in 1.0)
   * - Clock, flat (SS / FF)
     - skew 94.7 / 59.8 ps, taps 7.3 / 16.1 ps
     - skew 94.1 / 59.9 ps, taps 7.4 / 16.2 ps, insertion 562.2 ps
   * - check_final
     - PASS (hold buffers 8.26%, SLVT 1.0%)
     - PASS (hold buffers 8.26%, SLVT 1.0%, 15,763 cells)
   * - Scan shift simulation, twelve chains
     - PASS
     - PASS
   * - ``make ir-partitions``
     - PASS, 1.18% / 2.07%
     - PASS, 1.18% / 2.07%
   * - Four-state reset simulation, routed netlists
     - PASS (``make xsim-gates``)
     - PASS
   * - Release 1.1 bench on the patched sources
     - -
     - PASS, 13 runs with the read count (``make eco-sim``)
   * - ECO timing check, and its planted fault
     - -
     - PASS at SS and FF; the fault (the net into the changed register a
       thousand times heavier) is caught

The partitions' check_final and scan shift simulation pass as in r23, and
the four-state simulation on the RTL passes.

After the run, ``make handoff`` (39 s) wrote the views of release 1.1 with
the ECO's top, and ``make tap-spread`` read the ECO's taps at 7.4, 9.0 and
16.5 ps at SS, TT and FF (7.3, 8.9 and 16.3 ps in r23), with the
``axi_clk`` pin 18.6, 10.8 and 6.6 ps after the AXI registers' mean. The
pictures runs/tbuf_eco_final.png and runs/tbuf_eco_final_small.png were
drawn from r24's ECO database by ``make picture`` at the commit that adds
the marking of the ECO's cells.

What was not checked
====================

- No mutant of the sign-off draw falls in the STATUS change. The bench's
  two planted faults of the new bit (``make eco-sim-fault``) are caught;
  a bit that falls one edge late is not, since the bench accepts either
  value at the edge of a change, as the interface allows.
- The bench never runs with test_mode at 1, as in release 1.0.
