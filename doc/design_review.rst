=========================
Tomtit-TBUF design review
=========================

Before design work the plan of Tomtit-TBUF was reviewed by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and
the budgets. Only faults shown by a failing case are listed. Every fix has
been made in the Tomtit-TBUF design plan or the Tomtit-TBUF interface, and
the last column names the testbench run, protocol model or flow run that
covers it. Testbench runs are named by their ``+test=`` plusarg. The
sign-off gate-level simulation repeats every run on the netlists. A case
that no run or check holds yet is marked as not covered.

A fault is high when it loses or corrupts data or a transfer, or breaks a
sign-off limit with no margin left to recover it. It is medium when it misses
a target or leaves a case unchecked that can still be recovered.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 28 8 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - R1
     - high
     - DRAIN waited for registered lane-empty flags. After an idle gap, an
       end-of-tile beat with a fragment to pixel (0, 0) issues while the
       flags still read empty, so the resolve read of word 0 reaches the
       SRAM before the fragment's write. The clear then falls on the same
       write edge as the merge and one of the two writes is lost.
     - DRAIN and FLUSH are fixed counts derived from the stage list (Tomtit-TBUF
       design plan, section Tile sequence). No bank status is used, because lanes
       never stall.
     - fixed
     - ``test=edges`` (a one-beat tile at the tile origin after an idle
       gap, and a last beat on row 0), and the lane pipeline model, which
       checks both counts (Protocol models, sections Lane pipeline and
       Margins)
   * - R2
     - medium
     - CLEAR_COLOR was sampled on entry to ACCEPT. A write during tile N
       reached resolve while beats 254 and 255 of tile N were still in its
       compute stages, so their uncovered samples took the new color. After
       reset the sampling point also depended on how fast the host wrote.
     - Both registers are copied at the dispatch edge of a tile's first
       beat, and resolve keeps its own CLEAR_COLOR, loaded at the start of
       RESOLVE. A write accepted at or before the handshake edge of the first
       beat applies to that tile (Tomtit-TBUF interface, section Register timing).
     - fixed
     - ``test=registers`` (both registers changed in mid-tile and between
       tiles, a write while beats 248 to 255 are in flight, beats 0, 254
       and 255 checked, and a write after reset before tile 0),
       ``test=axi``
   * - R3
     - medium
     - The egress queue was sized for the six stages after the SRAM read.
       One read a cycle needs a credit for every cycle of the round trip,
       about ten, so a resolve took 288 to 384 cycles.
     - The egress holds 10 beats, one for each edge of the credit round
       trip (Tomtit-TBUF design plan, section Resolve and egress).
     - fixed
     - ``test=workload``, which reports ``resolve_cycles`` 256 (held to at
       most 256 by the limits) and ``holdoff_cycles`` 260, and the tile
       sequence model (Protocol models, section Tile sequence)
   * - R4
     - high
     - Every flop was reset synchronously, so ``frag_ready`` stayed high for
       the edge after ``rst_n`` fell and a beat entered logic in reset. At
       power-up ``clk_axi`` did not run while ``rst_n`` was low, so the AXI
       readies and valids kept their power-up values.
     - The reset forces every handshake output low at once. The divider
       keeps running through resets (R12).
     - fixed
     - ``test=core_reset`` and ``test=axi_reset`` (each reset alone in
       mid-traffic, with an access in the first cycle after it). A
       four-state simulation after reset is not covered yet.
   * - R5
     - high
     - A gated register gets no edge while its enable is low. The skid
       buffer's valid bits, gated by a push, never saw the reset during
       INIT, and one that powered up set was dispatched as a random beat.
     - Valid bits, pointers, counters and state are on ungated clocks. Only
       payload is gated.
     - fixed
     - ``test=random_start`` (random initial values), and every run on the
       netlists from random and all-ones starts in the sign-off gate-level
       simulation. A four-state simulation is not covered yet.
   * - R6
     - medium
     - A core reset alone during resolve with ``px_ready`` low dropped
       ``px_valid`` without a transfer, and ``px_last`` never came. A write
       path still counting the old tile put the next tile's first beats at
       the old addresses.
     - A core reset abandons the tile, and the memory write path must be
       reset with the core (Tomtit-TBUF interface, section Resets).
     - fixed
     - ``test=core_reset`` (a core reset in mid-resolve, followed by a whole
       tile), and the tile sequence model (Protocol models, section Tile
       sequence)
   * - R7
     - high
     - The SRAM rows draw more than 6 W/mm\ :sup:`2`. With one source point per
       bump and bumps 40 um apart, the reference case scales to a drop of
       3.9 to 6.7%, against 2.2% for the top and 3% in total.
     - The drop is split into 2.5% for the top and 0.5% for each partition.
       Each bump is modelled as several points on the M9 straps under its
       pad, and the M8 straps and via stacks into the partitions are derived
       from each bank's 119 mA (Tomtit-TBUF design plan, section Power).
     - fixed in the grid; sign-off's top figure open (tool limitation)
     - the partitions' ``ir`` check (r10), and the top's drop at the
       partitions' pins (``make ir-partitions``, r11), since sign-off's top
       ``ir`` attaches each partition's current to one point of each strap
   * - R8
     - medium
     - With the divider balanced as an ordinary sink, ``clk_axi`` reached the
       AXI registers at about 250 + 300 + 94 + 45 + 85 = 774 ps, over the
       714 ps limit and 224 ps after the core registers.
     - The divider is clocked from an early branch, so that the AXI
       registers land near the common 550 ps. The difference between the
       ``clk`` and ``clk_axi`` arrivals is reported.
     - fixed
     - the H-tree script's report and ``make tap-spread`` on the routed top
       (r11), and flat timing's insertion and skew figures
   * - R9
     - medium
     - A loop budget of 950 ps of logic left 9 ps for OCV after a 94 ps
       clock-to-output and 25 ps setup. With the 5% late derate and the S3
       flops also driving the SRAM write pins (about 11.5 fF, 125 ps
       clock-to-output), the logic must fit in about 870 ps.
     - The budget is 870 ps. The SRAM write port is driven from a copy of
       S3, and the loop cone may use SLVT within the 28% limit.
     - fixed
     - placed timing of ``tbuf_bank`` at the slow corner with scan, clock
       gates, OCV and uncertainty

Faults found later
==================

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 28 8 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Status
     - Covered by
   * - R10
     - medium
     - The slot line carried depth, which resolve never reads. Each bank
       sent the whole 64-bit slot word, 320 bits at five slots, so 1,280
       wires converged on the narrow resolve column.
     - The line carries color and coverage only, 40 bits a slot and 200 a
       bank at five slots, so 800 wires enter resolve.
     - fixed
     - the port list of ``tbuf_resolve``, and the pixel comparison of every
       testbench run
   * - R11
     - none
     - A common clock arrival of about 550 ps was said to break the output
       delay of ``px_*`` and the input hold of ``frag_*``.
     - Not a fault under this specification. The link delays count from
       the mean clock arrival at the port registers, which the neighbouring
       units share (Tomtit-TBUF interface, section Port timing).
     - wrong, not a fault
     - sign-off port-skew check (port registers within 30 ps of the mean
       arrival) and the port budgets in sign-off timing
   * - R12
     - high
     - Holding the divider in reset stopped ``axi_clk`` while the AXI master
       outside needs it, and releasing the hold on the raw reset pins could
       give a runt pulse.
     - The divider runs through every reset. It is restarted once, for one
       ``clk`` cycle, by a pulse made from both resets low, synchronized to
       ``clk`` and edge-detected, so its output changes only at ``clk``
       edges.
     - fixed
     - ``test=reset_sweep`` (both resets together at their minimum length
       and in all four phases of the divider, released in either order),
       and the bench's ``axi_clk`` check, which in every run compares
       ``axi_clk`` with its expected phase in each cycle after the
       restart, through every later reset
   * - R13
     - high
     - An asynchronous reset assertion could tear a register value
       (CLEAR_COLOR, DEPTH_TOL or a TILE_COUNT read), because the reset
       reached the bits of the register at different times around a clock
       edge.
     - Ordinary flops take a copy of the reset that passes two more flops,
       so it asserts synchronously. Only the port outputs of the handshakes
       are forced low asynchronously, and every accept and load enable inside
       takes the synchronous copy.
     - fixed
     - ``make reset-paths``, which fails when the asynchronous assertion
       reaches any register, clock gate or SRAM pin of the synthesized top;
       timing of the reset paths as synchronous paths; ``test=reset_sweep``
       and ``test=axi_reset``, which assert a reset at successive cycles of a
       register write, a TILE_COUNT read and a tile's sampling of the
       registers (in zero-delay simulation, which cannot show a torn value)
   * - R14
     - medium
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is a clock
       configuration that neither func nor shift times. There the AXI
       registers see ``clk`` through the bypass about 125 ps earlier than
       the core registers, so hold between the two domains is unchecked.
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, ``clk`` at 10 ns) is
       added, and its hold is checked at both corners with extracted
       parasitics.
     - fixed
     - sign-off's capture mode (``flow/sdc/tbuf.capture.sdc``) at SS and FF
       with extracted parasitics (r11, r13c and r14b: capture hold met at SS and FF), flat timing in capture, and
       ``flat-timing-capture-fault``
   * - R15
     - medium
     - After a core reset alone, shader export went on sending the rest of
       the abandoned tile, which was then resolved as a complete tile.
     - Shader export must be reset with the core, and the first beat
       accepted after a core reset is a tile's first beat (Tomtit-TBUF
       interface, section Resets).
     - fixed
     - ``test=core_reset``, and the tile sequence model, which checks that
       the first beat after a core reset starts a tile (Protocol models,
       section Tile sequence)
