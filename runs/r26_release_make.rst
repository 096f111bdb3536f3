=====================================================================
r26: release 1.2, every level from the RTL, and a last leaf-skew stage
=====================================================================

Run r26 is the release run of 1.2: a ``make signoff`` from an empty build
folder in a fresh clone, with the partitions at 10 and 5 threads side by
side, the top at 14 and sign-off at 8. Release 1.2 holds PX_PENDING in the
RTL, takes the accepts and load enables inside from the synchronized reset,
and times every register behind a clock gate in shift (Tomtit-TBUF
integration notes, section Releases).

Timeline
========

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Time (UTC)
     - Checkout
     - What happened
   * - 08:44
     - c69686a
     - ``make signoff THREADS=8`` started in a fresh clone with an empty
       build folder.
   * - 10:05 to 10:29
     - c69686a
     - resolve and bank routed, with their views; the top starts.
   * - 14:02
     - c69686a
     - the session ended during the top's second slew session
       (7_eco_slew2) and stopped the run; the build folder was kept.
   * - 15:10
     - 6800255
     - the run resumed in a fresh clone of 6800255 on the same build
       folder, with the checked-out files dated before the build's files,
       so that make went on from the last finished stage; the unfinished
       session's files were removed. Between c69686a and 6800255 only run
       records, documents and a comment of flow/cts_shift.tcl changed; no
       file under rtl/ and no other file under flow/.
   * - 15:30
     - 59d197f
     - checkout moved on: flat timing judges shift at SS on setup and on
       hold (``make flat-timing-shift-fault`` joins the checks), and the
       plan's PX_PENDING section. No file that a stage reads changed.
   * - 15:41, 16:13, 16:14
     - 59d197f
     - 7_eco_slew2 (1,905 s), 7_eco_hold (1,940 s) and the GDS.
   * - 16:14 to 17:08
     - 59d197f
     - sign-off of the three levels (``--record``).
   * - 17:08 to 17:33
     - 59d197f
     - the project's checks: all passed but flat timing, which read
       101.5 ps of ``clk`` skew at SS against 100, so make ended with a
       failure.
   * - 18:02
     - 438040e
     - checkout moved on: the leaf-skew stage (commits 0ff4aaf and
       438040e). The hold session now writes 7_eco_hold instead of final,
       so the build's final database, parasitics, fill database and
       reports of that session were renamed to 7_eco_hold (the session
       writes nothing else that depends on its output's name), its final
       netlists, DEF and GDS were removed, and
       ``make gds LEVEL=tbuf`` ran the new stage and the GDS.
   * - 18:05 to 18:51
     - 438040e
     - sign-off of the top again, and ``make signoff-checks``.

The partitions are those of 08:44 to 10:29, and their sign-off of 16:14
to 16:32 (below) stands, since nothing that they read changed. The build is that
of commit 438040e: a ``make signoff`` from an empty folder at that commit
runs the same stages on the same inputs.

What the layout gives
=====================

The partitions have the figures of r24 (release 1.1): the bank's shift
hold repair reads the shift SDC with scan_en held on the port (commit
c69686a), and puts in the same 108 hold buffers as the earlier flow. The
top is new, since its RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Level
     - Sign-off
     - Figures
   * - tbuf_bank
     - SIGNOFF PASS, 29 passed (16:14 to 16:23)
     - setup +13.2 ps at SS, hold +2.4 ps at FF, 2,524.5 um2 of cells,
       wire 142,190 um, 83.66 mW; 12,999 timed endpoints (12,964 with
       the shift SDC of release 1.1, which left the gated registers
       untimed in shift)
   * - tbuf_resolve
     - SIGNOFF PASS, 27 passed (16:23 to 16:32)
     - setup +14.6 ps, hold +5.5 ps, 2,837.1 um2, wire 83,736 um,
       4.74 mW; 11,400 timed endpoints (11,386 in release 1.1)
   * - tbuf, before the leaf-skew stage
     - SIGNOFF OPEN, 27 passed; open only the tool rows ir and mutants
       (16:32 to 17:08)
     - setup +12.6 ps at SS, hold +2.07 ps at SS and +4.4 ps at FF,
       2,636.0 um2, wire 255,475 um, 344.12 mW
   * - tbuf, final
     - SIGNOFF OPEN, 27 passed; open only the tool rows ir and mutants
       (18:51)
     - the same as before the stage: setup +12.6 ps at SS, hold +2.07 ps at
       SS and +4.4 ps at FF in every mode, 2,636.0 um2, wire 255,475 um,
       344.12 mW, 25,170 timed endpoints

In shift, where sign-off now times every register behind a clock gate, the
worst hold slacks equal the functional mode's: bank +19.7 ps at SS and
+2.4 ps at FF, resolve +18.9 / +5.5 ps, top +2.07 / +4.4 ps; the worst shift
setup slack is +1.82 ns (resolve, ``scan_en`` to a clock gate's test
enable).

The two tool rows give the figures of every earlier top: the drop of
5.05% VDD / 4.67% VSS with the partitions' current on one node each, and
25 of 30 mutants caught with the same draw and the same five survivors.

The early leaves
================

Flat timing read the ``clk`` registers at 457.6 to 559.1 ps at SS. The
earliest were the 14 ingress data registers of ``eco_clock_leaf_1`` and
``eco_clock_leaf_2``, two leaves that the slow ECO session had split off
ingress leaves whose registers saw a slow edge; each drives fewer
registers than its leaf did and so comes earlier. The tap-balance stage,
which holds early leaves back, runs before the ECO sessions, and nothing
after it looked at the early end. The new last stage (flow/tbuf/leaf_skew.tcl)
takes each leaf whose earliest register lies more than the limit less 3 ps
before the latest register one threshold voltage slower, a cell at a time
up its chain of single-load buffers. Here it made two swaps, both leaf
drivers from BUFx8 LVT to RVT, and the registers came at 462.3 to
559.1 ps. A swap keeps footprint, pins and wires, so the stage keeps the
last session's parasitics. Its own timing after the swaps, a session for
each mode and corner:

::

    clk registers from 457.6 to 559.1 ps at SS before, 462.3 to 559.1 ps after (threshold 462.1 ps)
    2 threshold-voltage swaps on 2 leaves of 14 registers: eco_clock_leaf_1, eco_clock_leaf_2
    func SS: setup WNS 12.6 ps, hold WNS 2.1 ps
    shift SS: setup WNS 5156.5 ps, hold WNS 2.1 ps
    capture SS: setup WNS 6251.0 ps, hold WNS 2.1 ps
    func FF: setup WNS 185.3 ps, hold WNS 4.4 ps
    shift FF: setup WNS 5940.7 ps, hold WNS 4.4 ps
    capture FF: setup WNS 6560.0 ps, hold WNS 4.4 ps

The project's checks
====================

``make signoff-checks`` on the final top (18:05 to 18:36), at 6 threads
beside sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - check_final
     - PASS at every level. Top: hold buffers 8.64% of the cell area (2,251
       buffers, 61 of them the ``eco_hold_pin`` buffers of the last ECO
       session, which the share now counts), SLVT 1.6%, 15,771 cells.
       Bank 9.66% and resolve 4.57%, SLVT 0.1% and 0.0%, utilization 57.8%
       and 53.5%.
   * - Planted fault of the ECO hold buffers (``make
       check-final-eco-hold-fault``)
     - caught (9,606 buffers, 24.25%)
   * - Scan shift simulation
     - PASS, all twelve chains (1,361, 1,387 and 1,654 flops)
   * - Flat timing
     - PASS: func setup +12.6 ps at SS, hold +2.4 ps at FF; shift setup
       +4,421.5 ps and hold +6.6 ps at SS, hold +2.4 ps at FF; capture
       hold +6.6 / +2.4 ps. ``clk`` skew 96.8 ps at SS and 66.2 ps at FF,
       insertion 559.1 ps, taps 13.7 / 12.3 ps, ``clk_axi`` skew 7.5 /
       5.5 ps. Every partition share kept, the closest 9.4 ps in setup
       (resolve's ``line_valid[2]`` at SS) and 6.4 ps in hold (resolve's
       ``line_data[746]`` at FF). Before the leaf-skew stage (17:08 to
       17:33) it failed on the ``clk`` skew alone: 101.5 ps at SS.
   * - Planted shift setup miss of flat timing (``make
       flat-timing-shift-fault``)
     - caught: shift setup WNS -115,049.9 ps at SS and every partition's
       shift setup budget. The script of commit 5eeb021, which judged
       shift at SS on hold alone, passed the same fault (on the top's
       7_eco_slew database, outside make).
   * - ``make ir-partitions``
     - PASS, 1.18% VDD / 2.07% VSS at the partitions' pins
   * - Four-state reset simulation, RTL and routed netlists
     - XSIM PASS on both
   * - ``make reset-paths`` on the routed top
     - PASS: the three synchronizers reach only the allowed ports and
       registers
   * - ``make check-untimed`` on every level's final database
     - PASS: no register data pin untimed in any mode (top: 8,184 timed,
       9 tied, 3,308 scan enables held by the SDC, 6 excepted of 11,507)

After the checks: ``make xsim-gates-fault`` caught its fault on the 1.2
netlist (pin B of ``_15416_`` tied high before
``u_egress.out_valid_q_reg``), ``make picture`` drew runs/tbuf_final.png,
``make handoff`` (103 s) wrote the views (the top's FF Liberty session
reads a hold WNS of +2.3 ps), and ``make tap-spread`` read the taps at
4.4, 13.7 and 12.3 ps (TT, SS, FF). ``signoff run --release`` passed the
bank (30 checks) and resolve (28) and failed the top on its two tool rows alone, ir and mutants (SIGNOFF FAIL, 28 passed); release 1.2 is made with those two rows open, as releases 1.0 and 1.1 were.

Not run
=======

The planted faults of the scan shift simulation, of check_final's hold
share and of flat timing in func and capture were not run on r26. The
partitions were not signed off again after the leaf-skew stage, which
changes nothing that they read. A timing session of the final top at SS
(outside the repository) read the slew at the partitions' input pins: two
over 150 ps, the worst ``u_bank0/rsv_addr[6]`` at 150.4 ps, and 30 over
120 ps; nothing judges that bound after the slow ECO sessions.
