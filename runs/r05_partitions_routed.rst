=============================================
r05: partitions from placement to sign-off
=============================================

The partitions were taken from their placed databases (r02, r03) through
the new stages of the flow: the clock tree with timing repair (``5_cts``),
hold repair in scan shift, global and detailed routing with repair on the
routed estimate (``6_route``), hold repair on the extracted layout
(``7_eco``) and the GDS stream (``8_gds``). The timing views for the top
were then written from the routed database and its SPEF, one corner a
session, from the SDC without the input driver.

Clock tree
==========

The first tree hung the SRAMs on whatever tree net had the right arrival,
which put some of them behind clock gates. The SRAM clock pins now get a
buffer each, fed from the ungated tree, and land within 7 ps of the lane
registers' mean arrival less 50 ps:

::

   SRAM clock: u_lane0.g_slot\[0\].u_ram.u_macro from delaynet_7_clk, pins at 227.2 ps, target 224.1 ps
   ...
   SRAM clock: u_lane1.g_slot\[4\].u_ram.u_macro from delaynet_7_clk, pins at 225.7 ps, target 224.1 ps

The bank's tree came out at 277 ps of mean insertion at SS against 320 ps in
resolve, so its root is padded to the common insertion (two buffers, 311.5 ps
after legalization).

Hold
====

With a 10 ps hold margin the bank ran out of buffers (RSZ-0060, 10% of the
instances). Most hold buffers sit on scan data inputs (1,060 of 3,385 loads)
and behind the input ports, whose minimum delay is 0 from the mean clock
arrival. A margin of 5 ps, which the later stages keep, brought the bank to
6.9% and resolve to 6.5% of cell area. Hold then read 12 ps worse on the
routed estimate than after the tree, so ``6_route`` repairs hold and setup
after global routing. Resolve still missed hold by 8.0 ps on one input
(``line_valid[0]``) once extracted, which ``7_eco`` repaired with 26 changed
nets.

Routing
=======

Resolve routed clean in 16 minutes. The bank took 42 minutes and left one
short on an SRAM read-data pin (``u_lane1.g_slot[4]`` ``rdata_out[40]`` on
M4, against the macro's own supply pin). At that time the route stage
stopped on any violation after writing the DEF, so the bank's
``6_route.odb`` was rebuilt from that DEF. The route stage now only warns,
and ``7_eco`` routes such a net again.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - tbuf_bank
     - tbuf_resolve
   * - cells (no taps, fill or macros)
     - 18,224
     - 20,183
   * - utilization
     - 57.5%
     - 54.7%
   * - hold buffers, share of cell area (``check_final``)
     - 8.49%
     - 6.57%
   * - setup slack, sign-off (worst mode and corner)
     - +11.8 ps
     - +7.7 ps
   * - hold slack, sign-off
     - +3.7 ps
     - +5.4 ps
   * - clock skew, sign-off
     - 61.8 ps
     - 66.8 ps
   * - port register skew, sign-off
     - 34.2 ps
     - 29.7 ps
   * - clock latency, sign-off
     - 286.7 ps
     - 257.0 ps
   * - static drop, sign-off (limit 0.5%)
     - 0.36%
     - 0.26%
   * - power, sign-off (SRAMs at 3 mW each)
     - 83.6 mW
     - 4.81 mW
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - scan shift simulation
     - 2 chains of 1,361, PASS
     - 2 chains of 1,387, PASS
   * - sign-off verdict
     - SIGNOFF FAIL (routing, electrical)
     - SIGNOFF PASS

The bank's two misses are listed in signoff/pending: the SRAM pin short, and
eight clock-gate enable pins at 332 ps against the 320 ps slew limit.

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 8 pins over; worst u_lane1.g_operand[4].u_operand_gate.u_icg/ENA 0.3321 ns (at most 0.32)
   FAIL  routing      5 of 6 items passed
           fail rules/Short/M4: 1 ... inst:u_lane1.g_slot[4].u_ram.u_macro and u_lane1.g_slot[4].u_ram.read_data[40] at 128.214 43.308 um
   SIGNOFF FAIL tbuf_bank (not signed off): 26 passed; failed: routing, electrical

The hold ECO
============

The ECO first removed all fill and placed it again, which took over half an
hour on the bank, nearly all of it in creating the fill instances. It now
clears fill only around each new buffer. Its first bank run then dropped
buffers among the routed SRAM pin channels and left 430 violations that
detailed routing did not clear, and the unlocked cells of the first version
made the router lose a pin's access point (DRT-1231). With the cells locked,
the retry on DRT-1231 and the bank's ECO margin at 0 (its extracted hold is
+2.4 ps), the bank's ECO was still in detailed routing after 20 minutes and
was stopped. The bank's final database is therefore its routed database
(``6_route.odb``, written out as ``final.odb`` with the core area of the tree
stage, since the DEF that it came from carries none), and resolve's is the
ECO of the first version.

Not re-run
==========

The partition databases were made by earlier revisions of the late scripts
of this commit: ``flow/cts_shift.tcl`` did not yet hold the scan enable on
the scan flops alone, ``flow/route.tcl`` stopped on a routing violation and
repaired setup at both corners unconditionally, and ``flow/eco.tcl`` cleared
all fill and did not lock the old cells. A clean ``make`` reruns those
stages with the committed scripts, and its bank result will differ from the
one signed here; that rebuild has not been run.
