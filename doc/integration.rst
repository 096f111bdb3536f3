=============================
Tomtit-TBUF integration notes
=============================

Tomtit-TBUF is delivered as one hard macro, ``tbuf``, built in ASAP7 for a
900 MHz core clock (1.111 ns). It contains four hardened ``tbuf_bank``
partitions and one ``tbuf_resolve``, which are delivered with their own views
as well, so that you can time or check the macro flat. The behaviour at the
ports is specified in Tomtit-TBUF interface, and the reasons for the
floorplan, the clock tree and the grid are given in Tomtit-TBUF design plan.

A figure that only the release run can give is left as a line in italics
that names the report it comes from. Every such line is listed again under
`Open items`_.


The instance
============

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Outline
     - Contents
   * - ``tbuf``
     - 323.298 x 165.78 um
     - Four banks around the resolve column, the top's logic in a strip of
       21.6 um along the south edge
   * - ``tbuf_bank``
     - 136.998 x 69.12 um
     - Two lanes, ten ``fakeregfile_128x64`` SRAMs in one row
   * - ``tbuf_resolve``
     - 39.042 x 142.56 um
     - Four resolve units, spanning both bank rows

The outlines are those of the hand-off LEFs of the existing databases.

The hand-off LEFs of release 1.2 (run r26, ``make handoff``) give the
outlines as SIZE 323.298 BY 165.78 (``tbuf``), 136.998 BY 69.12
(``tbuf_bank``) and 39.042 BY 142.56 (``tbuf_resolve``).

The origin of ``tbuf`` is its south-west corner. Its pins are on the south
and west edges, so those edges must face the shader export, the memory write
path and the AXI master. The macro uses every
layer from M1 to M9 inside its outline, and the abstract blocks all of them,
so you must not route over it. Keep the power bumps of your package on the
pattern described in `Power`_.


Pins and pin order
==================

Every signal pin is a 0.024 x 0.192 um shape on a routing track at the die
edge, on M5 on the south edge and on M4 on the west edge. The supply pins are
the M9 straps (see `Power`_). Within each group the pins are spread evenly
over the span of the edge given below, in the order listed.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Span
     - Pins, west to east or south to north
   * - south
     - 0.02 to 0.48
     - ``frag_valid``, ``frag_ready``, ``frag_eot``, ``frag_data[0]`` to
       ``frag_data[591]`` (fragment 0 westmost)
   * - south
     - 0.49 to 0.51
     - ``clk``
   * - south
     - 0.52 to 0.98
     - ``px_valid``, ``px_ready``, ``px_last``, ``px_data[0]`` to
       ``px_data[127]`` (pixel 0 westmost)
   * - west
     - 0.05 to 0.35
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[11]``, ``scan_out[0]`` to ``scan_out[11]``
   * - west
     - 0.40 to 0.95
     - ``s_axi_aresetn``, ``axi_clk``, then the AXI4-Lite channels in the
       order aw, w, b, ar, r, each valid, ready and then its payload with
       bit 0 first

The span is a fraction of the edge's length from its west or south end. The
south edge holds 727 pins and the west edge 127.

The order as built is written by ``scripts/pin_order.py`` into
``build/handoff/LEVEL/LEVEL.pins.txt``. That file lists every pin of an edge
in order along the edge, with its place in micrometres and its layer, and it
is the one to use for your own pin assignment. ``make check-final`` fails when
the order as built differs from the flow's pin-order file.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 52

   * - Clock
     - Pin
     - Period
     - Use
   * - ``clk``
     - in
     - 1.111 ns (func), 10 ns (shift, capture)
     - Core clock, for the fragment and pixel links and the test ports
   * - ``axi_clk``
     - out
     - 2.222 ns (func), ``clk`` in test mode
     - The block's AXI clock ``clk_axi``, forwarded. Your AXI master must be
       clocked by it.

``clk`` enters at the centre of the south edge and drives an H-tree on M6
and M7 to one tap for each bank pair, one for resolve and three for the
top's logic. The insertion from the ``clk`` pin to the core registers is at
most 595 ps, and the skew across them at most 100 ps. Shader export and the
memory write path must be clocked from the same clock tree as ``clk``. The
fragment and pixel budgets count from the mean arrival at the block's port
registers, so you must balance your own tree to that arrival.

In run r26 (``make tap-spread``) the top's own core registers see ``clk``
at 510.5 ps on average at SS (462.3 to 559.1 ps, a spread of 96.8 ps), at
374.5 ps at TT (343.9 to 417.0 ps) and at 297.1 ps at FF (275.9 to 336.5
ps, 60.6 ps). Flat timing of the three levels puts every register of
``clk`` within 96.8 ps at SS and 66.2 ps at FF, the latest 559.1 ps after
the pin at SS.

``clk_axi`` is ``clk`` divided by two inside the block, and it leaves the
block on ``axi_clk``. The AXI port budgets count from the forwarded clock at
the ``axi_clk`` pin, so what your AXI master sees at its own clock pin is
``axi_clk`` delayed by your wire and clock buffers, and that delay comes off
your side of the budget. The block brings the ``axi_clk`` edge out at about
the mean arrival of ``clk_axi`` at its AXI registers, which is what lets the
hold budget be 0.

In run r26 the ``axi_clk`` pin sees the edge 23.7 ps after the AXI
registers' mean arrival at SS (502.3 against 478.6 ps), 14.6 ps after it at
TT (362.9 against 348.3 ps) and 9.6 ps after it at FF (283.1 against
273.4 ps).

Every rising edge of ``axi_clk`` follows a rising edge of ``clk``, and the
paths between the two clocks are timed as single-cycle paths of ``clk``. The
phase of the divider is set after both resets have been low together, as
described in Tomtit-TBUF interface, section Clocks. With ``test_mode`` at 1,
``axi_clk`` follows ``clk``.


Resets
======

Both resets are active low, asserted asynchronously and released inside the
block through two-stage synchronizers. Each is timed with a maximum delay of
one ``clk`` period (1.111 ns in func, 10 ns in test) and no hold check, so you
can drive them from any source that settles within that period.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Reset
     - Domain
     - Minimum time low
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
   * - both together
     - both
     - low at the same time for at least 4 ``clk`` cycles, so that the
       divider is restarted

Assert both resets together at power-up. Until both have been low together,
the phase of ``axi_clk`` is undefined. A transfer offered right after a reset
waits, and after a core reset ``frag_ready`` rises at the 137th ``clk`` edge
after the release, once every slot has been cleared. What each reset does alone is
specified in Tomtit-TBUF interface, section Resets.


Port budgets
============

The budgets below are those of the sign-off limits and of the SDC of each
mode. An input budget is the delay that your logic and wire may take before
the pin, counted from the reference edge, and an output budget the delay that
the block takes to the pin. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driving it, and every output with 10 fF of load, so a
stronger load costs you slack.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 15 15

   * - Ports
     - Mode
     - Reference
     - Input delay
     - Output delay
   * - ``frag_valid``, ``frag_data``, ``frag_eot``, ``px_ready``
     - func
     - ``clk``, mean arrival at the port registers
     - 0 to 445 ps
     -
   * - ``frag_ready``, ``px_valid``, ``px_data``, ``px_last``
     - func
     - ``clk``, mean arrival at the port registers
     -
     - 0 to 555 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - func
     - ``clk``, mean arrival
     - 0 to 445 ps
     -
   * - ``scan_out``
     - func
     - ``clk``, mean arrival
     -
     - 0 to 555 ps
   * - ``s_axi_*`` inputs
     - func
     - ``axi_clk`` at its pin (2.222 ns)
     - 0 to 1,100 ps
     -
   * - ``s_axi_*`` outputs
     - func
     - ``axi_clk`` at its pin (2.222 ns)
     -
     - 0 to 1,100 ps
   * - ``rst_n``, ``s_axi_aresetn``
     - every mode
     - asynchronous
     - at most one period of ``clk``
     -
   * - every port
     - shift, capture
     - ``clk`` at 10 ns (``clk_axi`` for the AXI ports)
     - 0 to 3.0 ns
     - 0 to 3.0 ns

The setup and hold uncertainty is 33 ps and 8 ps on every clock, and the
timing carries a 5% derate early and late on cells and wires. The partitions
hand their ports to the top with 30% of the period each (333 ps in func), so
that the top's wire between two partitions gets 445 ps. You need those
budgets only if you time a partition on its own views.

In run r26 sign-off met setup and hold at every port in func, shift and
capture at SS, TT and FF (worst setup slack of the top +12.6 ps, worst hold
slack +2.1 ps, partitions timed by their views). Flat timing of the three
netlists judges every partition's setup share at SS in func and shift, and
its hold share at FF in every mode and at SS in shift and capture; in r26
it kept every share, the closest with 9.4 ps to spare in setup (resolve's
``line_valid[2]`` at SS) and 6.4 ps in hold (resolve's ``line_data[746]``
at FF).


Power
=====

``tbuf`` has one supply pair, ``VDD`` and ``VSS``, whose pins are the M9
straps of its mesh. The M9 straps are 1.6 um wide at a 10.8 um pitch and run
north to south over the whole die, over an M8 mesh of 1.6 um straps, a VDD and
VSS pair every 5.4 um. Via stacks through M6 and M7 reach the M5 supply pins of the
partitions and the M5 straps and M1 and M2 rails of the top's own logic.

The grid assumes flip-chip bumps on a regular 20 um pitch with 16 um pads,
starting 20 um in from the die's south-west corner, 7 rows of 15 bumps. The
rails alternate from bump to bump along each row and each column, so every
bump's four neighbours are of the other rail. Each bump must land on the M9
straps of its own rail under its pad, and the drop analysis takes it as three
points on each of those straps. The bump points are generated from the
routed DEF by ``scripts/bump_sources.py`` into the sign-off configuration of
the top. If your package puts the bumps elsewhere, the drop figures below no
longer hold and the analysis must be run again on your pattern.

The static drop is shared between the levels, and the two shares add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static drop
     - Share
     - At 0.63 V
   * - Top, from the bumps to the partitions' pins
     - 2.5%
     - 15.8 mV
   * - Each partition, inside it
     - 0.5%
     - 3.2 mV
   * - Total on each rail
     - 3%
     - 18.9 mV

Each slot SRAM is counted at 3 mW, so the forty SRAMs draw 120 mW and each
bank's row of ten draws 30 mW over 136 x 33.6 um. The kit gives no power
model for the SRAM, so this figure is an assumption of the project and not a
characterisation, and the drop inside the banks rests on it.

Sign-off itself reads the SRAMs' power from the kit's typical-only Liberty
model of ``fakeregfile_128x64`` at the workload's activity: 79.8 mW for a
bank's ten SRAMs (runs r13 and r14a), well above the 3 mW each assumed above, so the
sign-off drop figures below rest on that model.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Power (sign-off workload, TT)
     - Static drop, VDD / VSS (sign-off)
   * - ``tbuf_bank``
     - 83.66 mW
     - 0.36% / 0.36% against 0.5% (run r26, signed off)
   * - ``tbuf_resolve``
     - 4.74 mW
     - 0.26% / 0.21% against 0.5% (run r26, signed off)
   * - ``tbuf``
     - 344.12 mW with the partitions counted at their own runs' power
     - 5.05% / 4.67% against 2.5% (run r26): sign-off hangs each partition's
       whole current on one point of each of its straps, a limitation of the
       tool that is an open item; ``make ir-partitions``, with the current
       spread over the via landings on the partitions' pins, reads 1.18% VDD and 2.07% VSS at
       the partitions' pins.



Scan and test modes
===================

The block has full scan in twelve chains. Every flop is on a chain except
the two synchronizer cells of each reset synchronizer and of the divider's
restart synchronizer, and the divider itself.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Flops
     - Length
   * - 0 to 7
     - bank k on chains 2k and 2k + 1
     - 1,361 flops each (``make scan-sim LEVEL=tbuf``, run r26)
   * - 8 and 9
     - resolve
     - 1,387 flops each (run r26)
   * - 10 and 11
     - the top's own logic
     - 1,654 flops each (run r26)

.. list-table::
   :header-rows: 1
   :widths: 14 13 13 14 16 30

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``axi_clk``
     - Use
   * - func
     - 0
     - 0
     - 1.111 ns
     - ``clk`` / 2
     - Normal operation
   * - shift
     - 1
     - 1
     - 10 ns
     - ``clk``
     - Shifting the chains, every clock gate open
   * - capture
     - 1
     - 0
     - 10 ns
     - ``clk``
     - One capture pulse, the clock gates following their enables

Hold ``test_mode`` and ``scan_en`` at 0 in normal operation, because the
functional SDC sets both to 0 by case analysis. In shift and capture the clock
mux passes ``clk`` to the AXI registers straight from an early branch of the
tree, so the AXI registers are clocked ahead of the core registers. Capture
is therefore timed with its own SDC, ``tbuf.capture.sdc``.


Releases
========

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Run
     - What changed for you
   * - 1.0
     - r23
     - First release. STATUS bit 4 reads 0.
   * - 1.1
     - r24
     - STATUS bit 4, PX_PENDING, as a functional ECO on the routed 1.0 top.
       Ports, pins, outline and partitions unchanged.
   * - 1.2
     - r26
     - Built again from the RTL, which holds PX_PENDING. A reset asserted
       near a clock edge can no longer leave a register partly written.
       The shift SDCs hold ``scan_en`` on the scan flops' SE pins, so that
       they time every register behind a clock gate. Ports, pin order and
       outline are those of 1.0.

PX_PENDING (STATUS bit 4) tells the driver whether any beat of a resolved
tile still waits to be transferred on the pixel link (Tomtit-TBUF
interface, section Registers). The block holds no fragment and no pixel
only when STATUS reads busy and PX_PENDING both low, so wait for both
before you gate the shader core's clock or change the test mode.

In 1.0 and 1.1 the port block of each reset synchronizer, which the reset
pin forces without a clock, also gated the accepts inside, so a reset
asserted just before an edge could tear CLEAR_COLOR, DEPTH_TOL, the read
data or TILE_COUNT. In 1.2 it drives the handshake outputs alone. A write
or a beat whose handshake edge comes after the assertion can still be
taken inside while the port shows no handshake, and is cleared with the
rest of the domain two edges later (Tomtit-TBUF interface, section Where
requests meet).

If you time the scan modes yourself, use the SDCs of 1.2: those of 1.0
and 1.1 held ``scan_en`` on the port, which closes every clock gate in the
timer and leaves the registers behind the gates untimed in shift.


Hand-off views
==============

``make handoff`` writes the views of every level from its final database
into ``build/handoff/LEVEL/``, without running the flow again. It needs the
finished databases of all three levels and runs at most six OpenROAD
sessions of one thread at a time. ``make tap-spread`` adds the top's tap
spread report at each corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - How it is made
   * - ``LEVEL.gds``
     - A copy of the flow's streamed layout, with the cells' own GDS
       merged, and for the top the partitions' GDS
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       as the flow writes the partitions' abstracts: signal pins, supply
       pins (M5 for a partition, M9 for the top) and an obstruction over
       every occupied layer
   * - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``, ``LEVEL_TT.lib``
     - ``write_timing_model`` in one session for each corner, with that
       corner's Liberty alone loaded, ``LEVEL_rcnom.spef`` and the
       functional SDC without its input driver. The top reads the
       partitions' views of the same corner.
   * - ``LEVEL.v``
     - The netlist without fill, tap and decap cells, for simulation and
       timing
   * - ``LEVEL_pg.v``
     - The netlist with every instance, fill, tap and decap included, and
       the supply connections, for LVS and power analysis
   * - ``LEVEL_rcnom.spef``
     - The flow's SPEF of the final database, or a new extraction with the
       flow's rules if that SPEF is older than the database. The ASAP7
       platform's extraction rules hold a single RC corner, taken as
       nominal, so each level has this one SPEF.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``tbuf.capture.sdc``
     - Copies of the flow's SDC of each mode. They source
       ``/opt/signoff/sdc.tcl`` for the mean clock arrival that the port
       delays count from, so you need the sign-off installation to read
       them. From commit d04b1fb a partition's SDC also gives ``clk`` a
       source latency of 0 early and 13 ps late when ``::clock_tree_built``
       is set and ``TBUF_TIMING_VIEW`` is not, the top tree's spread that
       the flow times its ports with. The shift SDCs hold ``scan_en`` on
       the scan flops' SE pins rather than on the port, because a clock
       gate whose test enable is constant passes no edge in OpenSTA.
   * - ``LEVEL.pins.txt``
     - The pin order as built, by ``scripts/pin_order.py``
   * - ``tap_spread_SS.txt``, ``_TT``, ``_FF`` (top only)
     - ``scripts/tap_spread.tcl`` on the final database with
       ``tbuf_rcnom.spef``, one session a corner. It gives the arrival at
       each partition's ``clk`` pin and at each logic tap, the insertion below
       each tap, their spread, and the ``axi_clk`` pin beside the AXI
       registers.

A level's one SPEF serves all three timing corners (SS, TT and FF), so read
it with each corner's Liberty view, as the hand-off views, sign-off and flat
timing do. ASAP7 has no extraction rules for maximum or minimum RC, so the
slow corner is timed with nominal wires instead of maximum RC and the fast
corner with nominal wires instead of minimum RC. Wire variation is left to
the 5% derate on wires.

The kit gives a typical Liberty only for ``fakeregfile_128x64``, and the
constraints derate its arcs by 10% at every corner. Every timing view that
contains the SRAM is therefore an estimate: ``tbuf_bank_SS.lib``,
``tbuf_bank_FF.lib`` and ``tbuf_bank_TT.lib``, and all three views of
``tbuf``, which contain the banks. The views of ``tbuf_resolve`` do not rest
on the SRAM.

The timing models give the arcs from ``clk`` and the clock tree's insertion
at the ``clk`` pin. The top's model does not describe the forwarded clock
usefully: it times the ``s_axi_*`` pins against ``clk`` and gives ``axi_clk``
arcs related to itself. Time the AXI interface with the netlist, the SPEF and
``tbuf.func.sdc`` instead.


Open items
==========

Release 1.2 is run r26, a ``make signoff`` from an empty build folder,
followed by ``make tap-spread`` and ``make handoff``;
runs/r26_release_make.rst records it. Both partitions are signed off
(SIGNOFF PASS). The top is not signed off: it gives SIGNOFF OPEN on the
two rows that signoff/pending holds as limitations of the sign-off tool.
Every project check passes on it, flat timing included. Open at r26:

- Sign-off's static drop at the top, 5.05% VDD / 4.67% VSS against 2.5%, a
  limitation of the tool's attachment of the partitions' current; at the
  partitions' pins the drop is 1.18% / 2.07% (``make ir-partitions``).
- The mutant bar at the top: 25 of 30 caught against 26, open as a tool
  limitation (sign-off does not set aside the read-enable mutant for the
  kit's register-file macro; the README and signoff/pending give the
  argument).
- Each partition times its inputs as driven by a BUFx2 at the pin, and its
  timing views give the top a setup and hold constraint that does not
  depend on the slew, and no slew limit. The top's slow ECO sessions bound
  the slew at every partition input pin at 150 ps at SS; the later
  sessions do not look at it, and a timing session of r26's final top at
  SS (outside the repository) read two pins over 150 ps, the worst
  ``u_bank0/rsv_addr[6]`` at 150.4 ps, and 30 over 120 ps. Flat timing,
  which times the partitions' netlists with those slews, passes. If you
  time a partition on its own views, keep the slew at its input pins under
  150 ps.
