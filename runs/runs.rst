=========
Run table
=========

Each run is recorded in its own file of this folder under its name. Slack
is at the slow corner (SS) with 5% OCV and 33 ps setup uncertainty; hold is
at the fast corner (FF). Before the clock tree both use ideal clocks; from
r05 on the figures are sign-off's, on extracted parasitics, worst over both
modes. runs/signoff.csv holds every figure of the sign-off runs, written by
``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - all
     - synthesis, SLOTS 3 to 5
     - not timed
     - not timed
     - not timed
     - none
     - none
     - cells in r01
   * - r02
     - tbuf_bank
     - placement
     - +79.9
     - 0
     - -0.6
     - 0 (trial global route)
     - not run
     - 2,188 um2 cells, core 9,248 um2
   * - r03
     - tbuf_resolve
     - placement
     - +147.6
     - 0
     - -0.2
     - 0 (trial global route)
     - not run
     - 2,640 um2 cells, core 5,371 um2
   * - r04
     - tbuf
     - placement
     - +1.9
     - 0
     - -64.4
     - 1,463 (trial global route)
     - not run
     - 2,182 um2 cells, core 50,285 um2
   * - r05
     - tbuf_resolve
     - sign-off
     - +7.7
     - 0
     - +5.4
     - 0
     - 0
     - 2,897 um2 cells, core 5,371 um2
   * - r05
     - tbuf_bank
     - sign-off
     - +11.8
     - 0
     - +3.7
     - 0
     - 1 routing short, 0 deck
     - 2,492 um2 cells, core 9,248 um2
   * - r06
     - tbuf
     - sign-off
     - -106.0
     - -708.2
     - -0.4 (func), -16.2 (shift)
     - 0
     - 0 routing, 386 deck (M6.W.2)
     - 2,689 um2 cells, core 53,069 um2
   * - r07
     - tbuf_resolve
     - sign-off, built by make
     - +12.6
     - 0
     - +5.6
     - 0
     - 0
     - 2,898 um2 cells, core 5,371 um2
   * - r07
     - tbuf_bank
     - sign-off, built by make, Vt ECO
     - +8.5
     - 0
     - +3.5
     - 0
     - 0
     - 2,492 um2 cells, core 9,248 um2
   * - r08
     - tbuf
     - sign-off, built by make
     - +33.8
     - 0
     - -12.9
     - 0
     - 0
     - 2,701 um2 cells, core 53,069 um2
   * - r09
     - tbuf
     - sign-off, rebuilt on the final partition views
     - +8.2
     - 0
     - +4.6 at FF, -13.7 at SS
     - 0
     - 0 (194 router-rule violations left by the ECO)
     - 2,762 um2 cells, core 53,069 um2
   * - r10
     - tbuf_bank, tbuf_resolve
     - GDS, sign-off and release
     - bank +8.5, resolve +8.6
     - 0
     - bank +3.4, resolve +5.3
     - 0
     - clean
     - bank 2,492 um2 cells, resolve 2,910 um2
   * - r11
     - tbuf
     - sign-off of the first slow ECO (r11a) to timing, and in full of the
       fifth (r11b)
     - r11a: every slack item met; r11b: +16.0
     - 0
     - r11a: met in every mode and corner; r11b: -20.5 at FF on 4
       endpoints
     - 0
     - r11b: drc clean, 40 open nets (new slew buffers without routes)
     - 2,755 um2 cells, core 53,069 um2
   * - r12
     - tbuf_bank, tbuf_resolve
     - make from an empty folder with restarts; sign-off and release
     - bank +10.0, resolve +8.6
     - 0
     - bank +3.5, resolve +5.3
     - 0
     - clean
     - bank 2,492 um2 cells, resolve 2,910 um2
   * - r12
     - tbuf
     - ECO with routing violations, not signed off
     - global route -12.5 (SS)
     - not recorded
     - global route +3.8 (SS)
     - 4 on M6 (placement trial route)
     - 790 router violations after the slow session
     - 2,711 um2 cells at global route
   * - r13a
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder, uninterrupted; sign-off
     - bank +10.0, resolve +8.6
     - 0
     - bank +3.5, resolve +5.3
     - 0
     - clean
     - bank 2,492 um2 cells, resolve 2,910 um2 (equal to r12)
   * - r13a
     - tbuf
     - same make; sign-off could not read the netlist (nets named like
       instances)
     - not judged
     - not judged
     - not judged
     - 0
     - drc clean; every ECO session 0 router violations
     - 2,628 um2 cells
   * - r13b
     - tbuf
     - rebuilt from the clock stage at 95f6967; sign-off
     - +7.3
     - 0
     - +3.9
     - 0
     - drc clean, 0 router violations
     - 2,626 um2 cells
   * - r13c
     - tbuf
     - last slow ECO session at eaabbae; sign-off
     - +7.1
     - 0
     - +3.8
     - 0
     - drc clean, 0 router violations
     - 2,629 um2 cells
   * - r14a
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at c5d0725, uninterrupted; sign-off
     - bank +10.0, resolve +8.6
     - 0
     - bank +3.5, resolve +5.3
     - 0
     - clean
     - bank 2,492 um2 cells, resolve 2,910 um2 (equal to r13)
   * - r14a
     - tbuf
     - same make; sign-off FAIL on one hold pin and one slew pin left by
       the last ECO session
     - +6.0
     - 0
     - -3.3 (SS)
     - 0
     - drc clean; every ECO session 0 router violations
     - 2,630 um2 cells
   * - r14b
     - tbuf
     - last two ECO sessions again at 7d828c5 on r14a's database; sign-off
     - +5.6
     - 0
     - +1.2
     - 0
     - drc clean, 0 router violations
     - 2,634 um2 cells
   * - r15
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at 1cc0656, uninterrupted; sign-off
     - bank +10.0, resolve +8.6
     - 0
     - bank +3.5, resolve +5.3
     - 0
     - clean
     - equal to r14a, byte for byte
   * - r15
     - tbuf
     - same make; sign-off OPEN (drop tool row, mutants); every database
       equal to r14b's
     - +5.6
     - 0
     - +1.2
     - 0
     - drc clean, 0 router violations
     - 2,634 um2 cells
   * - r15 trial 1
     - tbuf
     - early-leaf step (66454f9) on r15's route database, five ECO sessions;
       sign-off's timing checks
     - +8.0
     - 0
     - +3.8
     - 0
     - 0 router violations; drc not run
     - not measured
   * - r15 trial 3
     - tbuf
     - partition pins in the repeater scan (60e1d0b) on trial 1's
       fast-session database; sign-off's timing checks
     - +9.0
     - 0
     - +3.2
     - 0
     - 0 router violations; drc not run
     - not measured
   * - r15 trial 4
     - tbuf
     - two-pin H-tree arms, from r15's placement through route and tap
       balance; not adopted (tree about 40 ps later)
     - not timed at SS
     - not timed
     - +0.5 (FF, route stage)
     - 0
     - 0 router violations; drc not run
     - not measured
   * - r16
     - all
     - make signoff from an empty folder at ec9b338, stopped in the top's
       route stage after trial 1 of r17; nothing used
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - r17 trial 1
     - tbuf
     - trunk and bar guides on M6 and M7 on r15's global-route database,
       detailed route and tap balance; taps 4.8 / 11.7 ps (decided 8bea087)
     - not timed at SS
     - not timed
     - -12.0 (FF, route stage, before the ECO)
     - 0
     - 0 router violations; drc not run
     - not measured
   * - r17
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at 8bea087, uninterrupted; sign-off
     - bank +10.0, resolve +8.6
     - 0
     - bank +3.5, resolve +5.3
     - 0
     - clean
     - equal to r15, byte for byte
   * - r17
     - tbuf
     - same make; sign-off OPEN (drop tool row, mutants); flat timing FAIL
       on the clk insertion (606.2 ps at SS), taps met (5.1 / 15.3 ps)
     - +10.0
     - 0
     - +4.6
     - 0
     - drc clean, 0 router violations
     - 2,626 um2 cells
   * - r18
     - all
     - make signoff from an empty folder at c931431, stopped after 20
       minutes in the partitions' route stages; nothing used
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - r19 trial 1
     - tbuf
     - AXI registers kept in the west channel, r17's partitions, top from
       placement (4 threads), stopped in route; AXI registers 509.1 to
       516.4 ps at the clock stage (estimate)
     - not timed
     - not timed
     - not timed
     - 0
     - not reached
     - not measured
   * - r19 trial 2
     - tbuf
     - late-leaf step on r17 trial 2's routed database; four leaf copies
       from up to 576.7 to at most 569.0 ps
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
   * - r19 trial 3
     - tbuf_bank, tbuf_resolve
     - both rebuilt with the top tree's spread in their SDCs (d04b1fb);
       sign-off's timing group only
     - bank +5.1, resolve +9.7
     - 0
     - bank +2.4, resolve +5.2
     - 0
     - drc not run
     - hold buffers 9.66%, 7.47%
   * - r19 trial 4
     - tbuf_bank
     - trial 3's bank with the delay cells freed for hold repair; not
       adopted (flow's final report)
     - +3.7
     - 0
     - -15.7
     - 0
     - drc not run
     - hold buffers 6.05%
   * - r19
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at af0ef77; sign-off
     - bank +10.0, resolve +8.6
     - 0
     - bank +3.5, resolve +5.3
     - 0
     - clean
     - equal to r17, byte for byte
   * - r19
     - tbuf
     - same make (its checks rerun by hand); sign-off OPEN (drop tool
       row, mutants); flat timing OPEN: clk insertion 544.8 ps, skew 94.1 /
       59.3 ps, taps 7.8 / 12.9 ps met
     - +17.2
     - 0
     - +4.6
     - 0
     - drc clean, 0 router violations
     - 2,623 um2 cells
   * - r20 trial 1
     - tbuf
     - sign-off of the sources (design, bench, mutants) with a top bench
       that counts slot SRAM reads by a bind; design fails (bench/inside),
       mutants 26 of 30; not kept
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not measured
   * - r20
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at 0269857 (partition SDCs of
       d04b1fb); sign-off: resolve PASS, bank FAIL (one M4 short at a slot
       SRAM's output pin)
     - bank +5.1, resolve +9.7
     - 0
     - bank +2.4, resolve +5.2
     - 0
     - bank 1 short, resolve clean
     - hold buffers 9.66%, 7.47%
   * - r20
     - tbuf
     - same make, resumed at 20c2b41 from the slew ECO session after a
       hang; sign-off FAIL (scan_out[3] setup, 3 slew pins, levels; tool
       rows); flat timing: every budget kept, skew 88.6 / 61.0 ps,
       insertion 550.7 ps, taps 11.0 / 16.5 ps
     - -2.5 (one output)
     - -2.5
     - +4.7
     - 0
     - drc clean, 0 router violations
     - 2,625 um2 cells
   * - r20 trial 2
     - tbuf_bank
     - r20's bank ECO routing again the nets beside the short; the same
       short remains; not kept
     - not timed
     - not timed
     - not timed
     - 0
     - 1 short
     - not measured
   * - r20 trial 3
     - tbuf_bank
     - r20's bank from its clock stage with M5 kept off the strip inside
       each SRAM's pin edge; route 0 violations, ECO 244 (cause not
       found); not kept
     - not timed
     - not timed
     - not timed
     - 0
     - route 0, ECO 244
     - not measured
   * - r21 trial 1
     - tbuf_bank
     - trial 3 of r20's routed bank (M5 kept off the SRAM pin-edge strip)
       through the ECO with detailed routing in a session of its own,
       started again after DRT-1231; sign-off's routing group finds
       nothing under the short's pending row
     - +13.2
     - 0
     - +2.4
     - 0
     - route 0, ECO 0
     - 2,524.5 um2 cells
   * - r21 trial 2
     - tbuf_resolve
     - delay cells (HB1xp67 to HB4xp67) for hold repair; utilization
       53.0%, but repair took HB4xp67 alone and left the scan_en and rst
       port nets unrepaired (hold -8.9 ps at FF in the flow's summary);
       not kept
     - +26.7 (flow)
     - 0
     - -8.9 (flow)
     - 0
     - ECO 0
     - 2,810.7 um2 cells
   * - r21 trial 3
     - tbuf
     - r20's top from its fast ECO session through the new slew session
       (with the Vt step), the second slew session and the hold session;
       sign-off's slack and electrical groups pass
     - +5.7
     - 0
     - +4.5
     - 0
     - ECO 0
     - not measured
   * - r21
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at 6cd6c3c, uninterrupted (bank
       with M5 kept off the SRAM pin-edge strip, ECO routing in a session
       of its own); sign-off: bank PASS, resolve PASS (r20's layout)
     - bank +13.2, resolve +9.7
     - 0
     - bank +2.4, resolve +5.2
     - 0
     - drc clean, 0 router violations
     - hold buffers 9.66%, 7.47%
   * - r21
     - tbuf
     - same make; second slew session with the Vt step; sign-off OPEN (27
       passed; open only the tool rows ir and mutants); flat timing: every
       budget kept, skew 89.0 / 62.1 ps, insertion 551.2 ps, taps 11.9 /
       17.3 ps
     - +5.5
     - 0
     - +3.0
     - 0
     - drc clean, 0 router violations
     - 2,624 um2 cells
   * - r21 release bars
     - all
     - signoff run --release on r21's results: bank PASS, resolve PASS,
       top FAIL on its two tool rows (ir, mutants); no release made
     - as r21
     - as r21
     - as r21
     - 0
     - as r21
     - as r21
   * - r22
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at 8b6c2d0 (checkout moved on
       to bac6015, a change of signoff/pending alone, before sign-off);
       resolve's hold repair with delay cells, then plain buffers for
       the nets that they leave; sign-off: bank PASS (r21's layout),
       resolve PASS; resolve utilization 53.5%
     - bank +13.2, resolve +14.6
     - 0
     - bank +2.4, resolve +5.5
     - 0
     - drc clean, 0 router violations
     - hold buffers 9.66%, 4.57%
   * - r22
     - tbuf
     - same make; sign-off OPEN (27 passed; open only the tool rows ir
       and mutants); flat timing FAIL on two setup shares at SS in func
       (u_resolve/scan_in[1] 8.3 ps over, u_bank3/scan_in[0] 0.2 ps
       over: about 260 ps of slew from the top at those pins), every
       hold share kept; skew 94.8 / 60.6 ps, insertion 563.0 ps, taps
       7.3 / 17.0 ps
     - +13.7
     - 0
     - +4.3
     - 0
     - drc clean, 0 router violations
     - 2,628 um2 cells
   * - r22 release bars
     - all
     - signoff run --release on r22's results: bank PASS (30 passed),
       resolve PASS (28), top FAIL on its two tool rows (ir, mutants; 28
       passed); no release made
     - as r22
     - as r22
     - as r22
     - 0
     - as r22
     - as r22
   * - r23
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at 754e2d1 (checkout moved on
       to d9d35db, a change of signoff/pending alone, during sign-off);
       both partitions equal r22's byte for byte; sign-off: bank PASS,
       resolve PASS; release run of 1.0
     - bank +13.2, resolve +14.6
     - 0
     - bank +2.4, resolve +5.5
     - 0
     - drc clean, 0 router violations
     - hold buffers 9.66%, 4.57%
   * - r23
     - tbuf
     - same make, exit 0; partition input pins bounded at 150 ps of slew
       at SS in the three slow ECO sessions (155 repeaters); sign-off
       OPEN (27 passed; open only the tool rows ir and mutants); flat
       timing PASS, every share kept (u_resolve/scan_in[1] 38.3 ps to
       spare, u_bank3/scan_in[0] 26.7 ps); skew 94.7 / 59.8 ps,
       insertion 562.7 ps, taps 7.3 / 16.1 ps
     - +11.2
     - 0
     - +4.3
     - 0
     - drc clean, 0 router violations
     - 2,638 um2 cells
   * - r23 release bars
     - all
     - signoff run --release on r23's results: bank PASS (30 passed),
       resolve PASS (28), top FAIL on its two tool rows (ir, mutants;
       28 passed); release 1.0 made with those two rows open
     - as r23
     - as r23
     - as r23
     - 0
     - as r23
     - as r23
   * - r24
     - tbuf_bank, tbuf_resolve, tbuf
     - make signoff from an empty folder at 3401b76 (checkout moved on to
       0bac994 and f346658, the ECO stage and its pending rows, while the
       1.0 levels were built); release 1.0 rebuilt equal to r23 byte for
       byte; sign-off: bank PASS (29 passed), resolve PASS (27 passed), top OPEN (27 passed;
       open only the tool rows ir and mutants)
     - as r23
     - 0
     - as r23
     - 0
     - as r23
     - as r23
   * - r24
     - tbuf_eco
     - same make: release 1.1, the PX_PENDING ECO on r24's 1.0 top (15
       cells added, 3 removed, 97 nets rerouted); sign-off OPEN (28 passed; open only the tool rows
       ir and mutants);
       frozen, equivalence and goals pass; flat timing PASS, skew 94.1 /
       59.9 ps, insertion 562.2 ps, taps 7.4 / 16.2 ps
     - +10.5
     - 0
     - +3.6
     - 0
     - drc clean, 0 router violations
     - 2,639 um2 cells
   * - r24 release bars
     - tbuf_eco
     - signoff run --release on r24's ECO: FAIL on its two tool rows (ir,
       mutants; 29 passed); release 1.1 made with those two rows open
     - as r24
     - as r24
     - as r24
     - 0
     - as r24
     - as r24
   * - r25
     - tbuf_bank, tbuf_resolve
     - make signoff from an empty folder at ca3d3f6 (release 1.2 RTL, shift
       SDCs with the case on the SE pins), stopped in the top's route
       stage; resolve as r24 (PASS, 28 passed), bank FAIL on slew (46 pins,
       worst 333.3 ps against 320), its layout moved by the shift hold
       repair (9 buffers instead of 108)
     - +17.2 (bank)
     - 0
     - +2.3 (bank)
     - 0
     - drc clean, 0 router violations
     - 2,507 um2 cells (bank)
   * - r26
     - tbuf_bank, tbuf_resolve, tbuf
     - release 1.2: make signoff from an empty folder at c69686a, resumed
       after a stop from the top's last finished ECO session at 6800255,
       checkout moved on to 59d197f and 438040e (the leaf-skew stage,
       after flat timing read 101.5 ps of clk skew); sign-off: bank PASS
       (29 passed), resolve PASS (27), top OPEN (27 passed; open only the
       tool rows ir and mutants); every project check passes, flat timing
       with clk skew 96.8 / 66.2 ps
     - +12.6 (top), +13.2 (bank), +14.6 (resolve)
     - 0
     - +2.1 (top, SS), +2.4 (bank), +5.5 (resolve)
     - 0
     - drc clean, 0 router violations
     - 2,636 um2 cells (top)
   * - r26 release bars
     - all
     - signoff run --release on r26's final levels: bank PASS (30 passed),
       resolve PASS (28), top FAIL on its two tool rows (ir, mutants; 28
       passed); release 1.2 made with those two rows open
     - as r26
     - as r26
     - as r26
     - 0
     - as r26
     - as r26
