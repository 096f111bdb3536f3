==========================================================
r25: release 1.2, the bank's layout moved by the shift SDC
==========================================================

Run r25 was a ``make signoff`` from an empty build folder in a fresh clone
at commit ca3d3f6: the RTL with PX_PENDING and the accepts on the
synchronized reset (commit bca22ee), and the shift SDCs with scan_en held
on the scan flops' SE pins instead of the port (commit 54eba0f). It was
stopped during the top's route stage, after both partitions were finished
and signed off in output folders of their own.

What it showed
==============

Resolve came out as in r24, with the same worst slacks. The bank did not:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bank, sign-off
     - r24
     - r25
   * - Setup slack at SS
     - +13.2 ps
     - +17.2 ps
   * - Hold slack at FF
     - +2.4 ps
     - +2.3 ps
   * - Cell area
     - 2,524.5 um2
     - 2,507.0 um2
   * - Wire length
     - 142,191 um
     - 140,490 um
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 29 passed, failed electrical

::

    fail slew/func/SS: 46 pins over; worst _20797_/A2 0.3333 ns (at most 0.32), _22514_/C 0.3332 ns (at most 0.32)

The pins lie on two nets of a lane: ``net1294``, driven by the placement
buffer ``place1294`` (BUFx6f, 78 loads), and ``_06162_`` (INVx4, 41
loads). The ECO's slew repair works on the placement estimate with a 10%
margin, and found none of them.

Cause
=====

The shift SDC counts the port delays from the registers' mean clock
arrival as it is read. With scan_en held on the port, the clock gates were
closed while it was read, and the mean was taken over the ungated
registers; the flow's shift hold repair (flow/cts_shift.tcl) then released
the port. With the case on the SE pins alone, the mean took in every
register. A replay of the bank's clock tree stage from r25's placement
showed the difference at once:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shift hold repair of the bank
     - Earlier flow (commit 1411a4f)
     - Commit ca3d3f6
   * - Endpoints under the margin
     - 108 (worst ``line_data[138]``, -3.2 ps)
     - 9 (worst ``u_lane0.s4_addr[3]_reg/SI``, +4.2 ps)
   * - Hold buffers
     - 108
     - 9

The 99 buffers fewer moved the bank's placement and routing, and its route
stage took 59 minutes against about 30 for resolve.

Fix
===

flow/cts_shift.tcl reads the shift SDC with scan_en held on the port and
releases the port after the read (commit c69686a). The replay then wrote a
database byte for byte equal to the earlier flow's. Sign-off and the
hand-off read the SDC as committed, with every register counted in the
mean, and time every register behind a clock gate; the repair keeps the
stricter reference for the outputs. The release was run again as r26.

Not checked
===========

The top's route stage was stopped, so r25 gives no figure of the top.
