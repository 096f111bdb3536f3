==========
RTL freeze
==========

The RTL is frozen as it stands at commit d144c56, the last commit that
changed a file under ``rtl/``. The routed runs r05 and r06 called for no RTL
change: their misses lie in the clock trees, the repair and the power grid.
The freeze is declared together with those runs, and from here on CI runs
sign-off's coverage check at the top (99.3% of lines and 99.4% of branches in
run r06, against 90%).

A later change to the RTL needs a reason from a report, a review or a failing
test, named in its commit message.

Changes after the freeze
========================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change and reason
   * - bca22ee
     - STATUS bit 4, PX_PENDING, taken into the sequencer and the registers
       from the patch of the release 1.1 ECO (eco/rtl.patch), together with
       the bench patch. The accepts and load enables inside the AXI
       registers, the skid buffer and the egress take the synchronized reset
       instead of the port block, which the reset pins force without a
       clock. Reason: ``make reset-paths`` (commit ca6360f) fails the RTL of
       commit 1411a4f with 122 registers and clock gates whose data or
       enable the asynchronous reset assertion reaches (CLEAR_COLOR,
       DEPTH_TOL, the read data, the skid buffer's gates, the egress
       counters), so a reset asserted near an edge could leave a register
       partly written. Sign-off's coverage of the new RTL at the top: 99.3%
       of lines and 99.4% of branches (439 of 442, 154 of 155).

