=======================
Tomtit-TBUF design plan
=======================

Tomtit-TBUF is the 8x coverage-mask tile buffer of one shader core, built in
ASAP7 at 900 MHz (1.111 ns). The top level, ``tbuf``, contains four instances
of the hardened partition ``tbuf_bank`` and one of ``tbuf_resolve``, and its
own logic in a strip along the south edge. Each bank holds two pixel lanes,
and each lane has its own read-modify-write merge pipeline and one
128 x 64 SRAM for each of its five slots. Resolve computes four pixels a
cycle from the slot lines of the four banks. What you see at the ports and
registers is specified in Tomtit-TBUF interface. Faults found in review are
named R1 to R15, as in Tomtit-TBUF design review.


Pixel mapping
=============

The mapping of a pixel {y, x} to bank, lane and word is given in Tomtit-TBUF
interface, section Pixel mapping. It puts the four pixels of a 2 x 2 quad on
four different lanes (``x[0]`` picks one of two banks, ``y[0]`` the lane),
so two quads whose ``x[1]`` differ fill all eight lanes and merge in one
cycle.
Four neighbours in a row fall on the four banks, which lets one resolve beat
read one word from each bank. Beat t of a resolve reads lane ``t[3]`` at word
``{t[7:4], t[2:0]}`` in every bank, which is row t / 8 and columns
4 * (t mod 8) to 4 * (t mod 8) + 3.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Level
     - Unit
     - Function
   * - tbuf
     - ``tbuf_ingress``
     - Two-entry skid buffer on the fragment link, and dispatch of the head
       beat into one dispatch register for each lane
   * - tbuf
     - ``tbuf_sequencer``
     - INIT, ACCEPT, DRAIN, RESOLVE and FLUSH, resolve credits, and the tile
       copies of CLEAR_COLOR and DEPTH_TOL
   * - tbuf
     - ``tbuf_regs``
     - AXI4-Lite slave and register file, on ``clk_axi``
   * - tbuf
     - ``tbuf_egress``
     - Nine-entry queue and the ``px_*`` output register, beat and tile
       counters
   * - tbuf
     - ``tbuf_clkgen``
     - Divide-by-two flop, test bypass mux and the ``axi_clk`` buffer
   * - tbuf
     - ``tbuf_reset_sync``
     - One for each domain, asynchronous assertion and synchronous release
   * - tbuf_bank
     - ``tbuf_lane`` (two)
     - Merge pipeline S0 to S4, SLOTS ``tbuf_slot_ram``, clear writes
   * - tbuf_bank
     - line register
     - Selects the lane that resolve reads and registers its slot line
   * - tbuf_resolve
     - ``tbuf_resolve_pixel`` (four)
     - Weighted average of one pixel. Unit k is fed by bank k.
   * - all
     - wrappers
     - ``tbuf_slot_ram`` (SRAM), ``tbuf_clock_gate`` (ICG),
       ``tbuf_clock_mux``, ``tbuf_sync_cell``

The wrappers instantiate kit cells by name, and the wrapper and cell
instance names stay fixed, so that the constraints and the clock tree
scripts can find their pins.


Lane pipeline
=============

Edges are counted from e, the edge at which a fragment is loaded into the
top's dispatch register for its lane. That register drives the bank's
``frag_*`` pins.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Registers loaded
     - Work in the following cycle
   * - e
     - dispatch register (top)
     - Wire to the bank
   * - e+1
     - S0 bank input register, bank cfg register (from ``cfg_depth_tol``)
     - Read enable and address to the SLOTS SRAMs of the lane
   * - e+2
     - SRAM read, S1 fragment register
     - depth_lo = sat(depth - tol) and depth_hi = sat(depth + tol). Operand
       select, youngest first: the write copy if it holds the same word,
       else the S4 copy if S4 does, else the SRAM data. Whether the next
       fragment is to the same word as this one is also decided here.
   * - e+3
     - operand register (SLOTS x 64), S2 fragment register with depth_lo and
       depth_hi
     - Merge. When the fragment behind is to the same word, the merge
       result is loaded straight back into the operand register (the loop).
   * - e+4
     - write copy (the S3 register), and the operand register again when
       the next fragment is to the same word
     - The write copy drives write enable, address and data of every slot
       SRAM
   * - e+5
     - SRAM write, S4 write-behind copy of the write copy
     - S4 feeds the operand select

A read at the same edge as a write to the same word returns the old word.
The two bypasses cover every distance between two fragments to one word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Second fragment issued k edges after the first
     - Where it finds the first fragment's result
   * - k = 1
     - merge result, loaded into the operand register (the one-cycle loop)
   * - k = 2
     - write copy, in S1
   * - k = 3
     - S4 copy, in S1 (the SRAM read is at the write edge)
   * - k of 4 or more
     - SRAM

Lanes never stall, so every fragment reaches its write edge exactly five
edges after its dispatch edge.

Resolve reads and clears
------------------------

Edges are counted from r, the edge at which the sequencer's ``rsv`` register
loads a read.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - r
     - ``rsv`` register in the sequencer (``rsv_valid``, ``rsv_lane``,
       ``rsv_addr``)
   * - r+1
     - bank S0 request fields, read enable and address of the read lane
   * - r+2
     - SRAM read. The write copy loads {address, zero data, write enable}.
   * - r+3
     - SRAM write of the cleared word, bank line register (drives ``line_*``)
   * - r+4
     - resolve input register
   * - r+5
     - compute stage A (popcount weights times channels)
   * - r+6
     - compute stage B (sum and round)
   * - r+7
     - resolve output register (``pix_*``)
   * - r+8
     - egress output register, ``px_valid`` high when the queue is empty

The clear is written one edge after its read. INIT clears (``rsv_init``)
take the same path in both lanes, with no read and no ``line_valid``. Clears
go through the write copy only, so neither bypass sees them, and the lane
must not read a cleared word before its write edge.

The latency from the SRAM read edge (r+2) to ``px_valid`` (r+8) is six
edges: bank line register, resolve input register, stages A and B, resolve
output register and egress register. The limit is eight.


Merge loop budget
=================

The loop runs from the operand register through the merge logic back into
the operand register, when two fragments to one word are issued in
consecutive cycles. Its compare, popcount and select must close at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - -33
   * - Setup of the operand flop
     - -25
   * - Clock OCV on the short uncommon branch of the loop
     - -8
   * - Left for clock-to-output and logic
     - 1,045
   * - After the 5% late derate (1,045 / 1.05)
     - 995
   * - Operand register clock-to-output
     - -125
   * - Logic
     - 870

The fragment-only terms (depth_lo and depth_hi with saturation) are computed
in S1, and the decision whether the next fragment is to the same word is
made one stage early, so neither is in the loop and the loop's select sits at
its end. The SRAM write pins are driven from the write copy, so the loop
flops carry only the loop's load. The loop cone may
use SLVT within the 28% limit of each level.


Tile sequence
=============

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - State
     - Length
     - What happens
   * - INIT
     - 132 cycles
     - After a core reset, 4 cycles of wait, then 128 clears (``rsv_init``,
       words 0 to 127 of every slot SRAM of both lanes)
   * - ACCEPT
     - until the end-of-tile beat has issued
     - Beats are dispatched. ``frag_ready`` is high when the skid buffer's
       second entry is free.
   * - DRAIN
     - 3 cycles
     - Waits for the last fragment writes
   * - RESOLVE
     - 256 cycles with free credits
     - One read and clear a cycle while a credit is free
   * - FLUSH
     - 1 cycle
     - Waits for the last clear write

The states change at ``clk`` edges. DRAIN is entered at the edge e that loads
the end-of-tile beat's last fragment into the dispatch register, or at the
end of that beat's only dispatch cycle when it has no fragment. In each
RESOLVE cycle with a free credit the sequencer issues one read, which loads
the ``rsv`` register at the end of that cycle, and FLUSH is entered at the
edge r_last that loads the 256th read. In ACCEPT the head beat is dispatched
in the cycle that begins at the ACCEPT entry edge.

DRAIN and FLUSH
---------------

The first resolve read must reach the SRAM after the last fragment write. The
last fragment writes at e+5 and the first read loads ``rsv`` at
r = e + DRAIN + 1 and reads the SRAM at r+2. A read at e+5 would return the
old word, so r+2 >= e+6 and r >= e+4, which gives DRAIN >= 3.

The first fragment of the next tile must read its word after the last clear
has been written. The last clear writes at r_last + 3. The next tile's first
fragment loads its dispatch register at f = r_last + FLUSH + 1 and reads at
f+2, so f+2 >= r_last+4 and f >= r_last+2, which gives FLUSH >= 1. INIT ends
in the same way, with r_last the edge of the 128th clear.

The sequencer uses the minimum counts, DRAIN = 3 and FLUSH = 1. No status
from the banks is used, because lanes never stall. The lane pipeline model
checks both counts (Protocol models, sections Lane pipeline and Margins).

INIT waits 4 cycles before its first clear because the partitions register
the core reset twice more, once at the top and once at their input, and
leave reset two edges after the sequencer. A clear issued at the first edge
after the sequencer's release would reach a bank input register that is
still in reset. One cycle of wait is enough, and 4 keep a margin.

Hold-off and latency
--------------------

With ``px_ready`` high, RESOLVE is entered at e+3, reads load ``rsv`` at e+4
to e+259, FLUSH is entered at e+259 and ACCEPT at e+260. ``frag_ready`` is
low from e to e+260, which is 3 + 256 + 1 = 260 cycles a tile. The first
pixel beat of the tile is valid from edge e+12 (r+8 with r = e+4).

The workload run of the testbench (``test=workload``) sends four tiles of
quad pairs that fill all eight lanes, with ``px_ready`` high, and prints the
figures below. They come from ``make sim`` and from the sign-off bench check,
which runs the same bench.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Value
     - Meaning
   * - ``fragments_per_cycle``
     - 8.000
     - Fragments of the first tile over the cycles from its first to its
       last accepted beat
   * - ``resolve_cycles``
     - 256
     - Cycles from the first to the last pixel beat of a tile, the longest
       over the tiles
   * - ``holdoff_cycles``
     - 260
     - Cycles in which a beat of a tile waits with ``frag_ready`` low, the
       largest over the tiles after the first

Tile copies of the registers
----------------------------

CLEAR_COLOR and DEPTH_TOL are copied into the sequencer's tile registers at the
edge that ends the first dispatch cycle of a tile's first beat. The tile's
DEPTH_TOL drives ``cfg_depth_tol``, which the bank registers at e+1 of the
first fragment, in time for its S1 cycle. Resolve keeps its own CLEAR_COLOR,
which loads at e+4 because the sequencer raises ``cfg_clear_load`` for the
first RESOLVE cycle, and holds it until the next load. The earliest next load
is at r_last + 6, when the next tile is one beat with one fragment, dispatched
at f = r_last + 2. Beat 255 uses the clear color in the cycle that ends at
r_last + 5, so the old copy holds for it with one cycle to spare.


Resolve and egress
==================

A credit is taken when a read loads ``rsv`` at edge r and is returned after
the beat's transfer on the pixel link.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - r
     - read issued, credit taken
   * - r+8
     - beat in the egress output register, ``px_valid`` high
   * - r+9
     - earliest pixel handshake, credit return register loads
   * - r+10
     - the returned credit can load a new read into ``rsv``

A credit therefore comes back ten edges after it was taken, and one read a
cycle needs ten credits. Every beat between issue and transfer holds a
credit, whether it is in the pipeline or in the egress, so the egress never
has to hold more than ten beats. Its capacity is ten: nine queue entries and
the output register. The tile sequence model checks this rule at a reduced
size (Protocol models, sections Tile sequence and Decisions). With
``px_ready`` low the lanes and resolve keep running, the beats collect in the
egress, and the sequencer stops issuing when the credits run out. With
``px_ready`` high, a resolve takes 256 cycles.

The beat counter in the egress counts beats loaded into the output register
and sets ``px_last`` on beat 255. TILE_COUNT counts transfers of a beat with
``px_last``. Both are reset by the core reset.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 38 20 26

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - port ``clk``
     - 1.111 ns (func), 10 ns (shift, capture)
     - everything but ``tbuf_regs``
   * - ``clk_axi``
     - divider output through ``tbuf_clock_mux``, created on the mux output
     - 2.222 ns (func), ``clk`` in test mode
     - ``tbuf_regs``, AXI reset synchronizer
   * - ``clk_axi_out``
     - ``clk_axi`` forwarded on port ``axi_clk``
     - as ``clk_axi``
     - the AXI master outside

.. list-table::
   :header-rows: 1
   :widths: 14 13 13 14 16 30

   * - Mode
     - test_mode
     - scan_en
     - clk
     - clk_axi
     - Timing
   * - func
     - 0
     - 0
     - 1.111 ns
     - divider
     - both corners
   * - shift
     - 1
     - 1
     - 10 ns
     - ``clk``
     - both corners
   * - capture
     - 1
     - 0
     - 10 ns
     - ``clk``
     - hold at both corners, once scan and clock trees exist (R14)

The divider is a named kit flop (``DFFHQNx1_ASAP7_75t_R``) that toggles at
every ``clk`` edge. It is never held in reset. After both resets have been low
together, a pulse made from that condition through a two-stage synchronizer on
``clk`` and an edge detector sets its output high at one edge instead of
toggling. That fixes its phase in four-state simulation and can only stretch a
phase, never shorten one. The restart is described at the ports in Tomtit-TBUF
interface, section Clocks.

``clk`` and ``clk_axi`` are synchronous, so the paths between them are timed
as single-cycle paths of ``clk`` with no synchronizer. The AXI port delays
count from ``axi_clk`` at its pin, which the SDC creates as a generated clock
on that port. In capture the mux passes ``clk`` straight from the early
branch that clocks the divider, so the AXI registers are clocked earlier than
the core registers by about the divider's delay, and only a timed capture
mode shows whether the paths between the two domains hold.


Resets
======

Each domain has its own ``tbuf_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Stages
     - Cell
     - Behaviour
   * - 1 and 2
     - ``tbuf_sync_cell`` (``DFFASRHQNx1_ASAP7_75t_R``, asynchronous clear)
     - Cleared by the raw reset. The output ``rst_async`` asserts at once and
       releases at the second edge after the release.
   * - 3 and 4
     - plain flops
     - Delay ``rst_async`` by two edges. The output ``rst_sync`` asserts at
       the second edge after assertion and releases at the fourth edge after
       release.

Ordinary flops use ``rst_sync`` as a synchronous reset, because ASAP7 scan
flops have no reset pin. The paths from ``rst_sync`` are timed as ordinary
synchronous paths. The port handshakes (``frag_ready``, ``px_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid``) are forced low by ``rst_async`` OR ``rst_sync`` of their
domain (``port_block``), from the assertion until the synchronous reset has
released. That signal drives the port outputs alone. The accepts and load
enables inside (``write_accept``, ``read_accept``, the skid buffer's push and
the egress handshake ``px_fire``) take ``rst_sync`` instead, so a reset that
arrives near a clock edge reaches no register's load enable and no register
can be torn (R13). A write or a beat accepted inside at an edge at which the
port already shows the ready low is lost with the rest of the domain's state
at the synchronous reset.

Counting from the first edge E1 after assertion, the top's core flops are
reset at E3. The top registers ``rst_sync`` once more for the partitions
(``partition_rst_q``), and each partition registers its ``rst`` input, so the
partitions' flops are reset at E5. Counting from the first edge R1 after
release, the top's core flops run from R5 and the partitions' from R7. The
minimum reset lengths and what each reset does alone and together are in
Tomtit-TBUF interface, section Resets.

The divider's restart synchronizer is cleared by the condition itself. Its
two stages are held clear while both resets are low and load a 1 after the
first of them is released, and the edge detector turns the rising output into
one pulse.


Scan and clock gating
=====================

Scan is full, in twelve chains on ports declared in each partition's RTL.
The flow stitches them, and in the RTL every scan output is tied low.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Level
     - Length
   * - 0 to 7
     - ``tbuf_bank``, two for each bank
     - 1,361 flops each (run r02)
   * - 8 and 9
     - ``tbuf_resolve``
     - 1,387 flops each (run r03)
   * - 10 and 11
     - the top's own logic
     - *To be filled from the first placement of the top.*

Every flop is on a chain except the two stages of each ``tbuf_sync_cell``
(two reset synchronizers and the divider's restart synchronizer) and the
divider itself. ASAP7 has no scan flop with an asynchronous clear, and the
divider's output is not used in test mode. No chain ends on a synchronizer's
first stage.

Clock gates are ``tbuf_clock_gate`` (``ICGx1_ASAP7_75t_R``) with
``scan_en`` as test enable. They gate only payload: the lane stage registers,
the bank line register, the resolve datapath, the skid buffer entries and the
egress entries. Valid bits, pointers, counters and state stay on ungated
clocks, because a synchronous reset never reaches a flop whose clock is gated
off (R5).


Memories
========

The 8 x SLOTS slot SRAMs (40 at SLOTS = 5) are ``fakeregfile_128x64``: 128
words of 64 bits, one read and one write port, 8.36 x 33.6 um
(280.9 um\ :sup:`2`). The macro's 208 signal pins and two clock pins are all
on the west edge in R0, on M4 at a 0.144 um pitch. The kit gives a typical
Liberty only, so every timing figure on the macro is an estimate, and the
constraints derate it by 10%.
Its read clock-to-output is 218 ps, and every input has 50 ps setup and
50 ps hold.

A slot word is {color[31:0], depth[23:0], coverage[7:0]}. The wrapper ties
``wmask_in`` high and clocks ``rclk`` and ``wclk`` from the lane clock. The
project's simulation model has the wrapper's ports, because the kit's
behavioural model has a different port list.

The 50 ps hold would need several buffers on each of the 80 driven inputs of
a macro (addresses, enables and write data), 3,200 pins in all. The bank's
clock tree therefore gives the SRAM clock pins an insertion about 50 ps
shorter than the lane registers. That pays the hold, costs 50 ps of setup on
the one-register paths into the macro, and gives 50 ps back to the S1 path
from the read data.


Floorplan
=========

::

                                 323 um
     +-----------------------+---------+-----------------------+
     | bank0 SRAM row        |         | bank1 SRAM row        |   north
     | bank0 logic      (R0) |         | (MY)      bank1 logic |
     |==== channel, taps ====| resolve |==== channel, taps ====|   154 um
     | bank2 logic      (MX) |         | (R180)    bank3 logic |
     | bank2 SRAM row        |         | bank3 SRAM row        |
     +-----------------------+---------+-----------------------+
     | regs, divider | ingress     clock root     egress        |
     +------ frag_* (west half) ---- clk ---- px_* (east) ------+   south
      west edge: AXI4-Lite, s_axi_aresetn, axi_clk, scan

The banks form a 2 x 2 array around the resolve column, which spans both
rows. The orientations put each bank's line pins on the edge that faces
resolve and its fragment, request, clock and reset pins on the inter-row
channel. Each bank keeps its 2 x SLOTS SRAMs in one row along its outer
edge, as facing pairs that share a pin channel, lane 0 in the west half of
the master and lane 1 in the east half, with the lane logic between the
SRAMs and the channel. With five slots the middle pair holds the last SRAM
of lane 0 and the first of lane 1. Resolve unit k sits beside bank k. The
top's logic lies in the south strip, with the registers and the divider at
the west end next to the AXI pins, the ingress under bank 2, the clock root
at the centre and the egress under bank 3.

Sizes
-----

The partition outlines are those of the first placement, run r02 for the
bank and run r03 for resolve, and they replace the first estimates. The top's
outline follows from them.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Outline
     - Derivation
   * - ``tbuf_bank``
     - 137.0 x 69.1 um
     - The SRAM row sets the width. Ten SRAMs in five facing pairs, with a
       10 um pin channel inside each pair and 0.58 um between pairs, take
       135.9 um, and the core margins add 1.1 um. The core of
       9,248 um\ :sup:`2` holds 2,809 um\ :sup:`2` of SRAM
       (10 x 280.9 um\ :sup:`2`) and 2,204 um\ :sup:`2` of cells and taps,
       14,919 cells at 54.2% utilization. The SRAM row and its halo take
       35.8 um of the height.
   * - ``tbuf_resolve``
     - 39.0 x 142.6 um
     - Spans both bank rows and the channel between them
       (69.1 + 4.3 + 69.1). The width follows from 17,274 cells, with taps
       2,678 um\ :sup:`2`, at 49.9% of a 5,371 um\ :sup:`2` core. It is
       wire-bound by its 800 line inputs.
   * - ``tbuf``
     - 323.3 x 165.8 um
     - Width 137.0 + 4.3 + 39.0 + 4.3 + 137.0 = 321.7 um plus the core
       margins. Height 142.6 um for the bank rows and the channel, and
       21.6 um for the south strip, plus the margins. A strip of 13 um
       overflowed the top's trial global route by 1,463 on the horizontal
       layers (run r04), because the fragment link crosses the strip from the
       west half to the east banks.

Plain channels are at most 12 um wide, and the channels between the
partitions are 4.3 um. Partitions route on M1 to M5, the top on M1 to M7,
and M8 and M9 carry power.

Partition pins
--------------

The pin counts follow from the partition ports at SLOTS = 5, and the pins
are placed in the same way in runs r02 and r03.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - Partition
     - Inputs
     - Outputs
     - Total
     - Edges
   * - ``tbuf_bank``
     - 184
     - 203
     - 387
     - 186 pins on the channel edge (137 um, M5, about 0.7 um a pin) and
       201 line pins on the edge facing resolve (69 um, M4), in its half
       below the SRAM row at about 0.17 um a pin
   * - ``tbuf_resolve``
     - 843
     - 131
     - 974
     - 402 line pins on each long edge (143 um, M4), in its two middle
       quarters at about 0.17 um a pin, and 170 pins on the south edge
       (39 um, M5, 0.22 um a pin)

The line pins are the densest. If they congest at routing, they spread over
more of their edge.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Bank port
     - Width
     - Use
   * - ``clk``, ``rst``
     - 1, 1
     - Core clock, synchronous reset from the top's ``partition_rst_q``
   * - ``frag_valid``
     - 2
     - One for each lane
   * - ``frag_addr``
     - 14
     - Word address, lane l at [7l +: 7]
   * - ``frag_color``, ``frag_depth``, ``frag_cover``
     - 64, 48, 16
     - Fragment fields, lane l in the l-th slice
   * - ``cfg_depth_tol``
     - 24
     - The tile's DEPTH_TOL
   * - ``rsv_valid``, ``rsv_lane``, ``rsv_init``, ``rsv_addr``
     - 1, 1, 1, 7
     - ``rsv_valid`` reads and clears word ``rsv_addr`` of lane ``rsv_lane``.
       ``rsv_init``, with ``rsv_valid`` low, clears word ``rsv_addr`` of both
       lanes with no read (INIT). The two are never high together.
   * - ``line_valid``, ``line_data``
     - 1, 40 x SLOTS
     - Slot s at [40s +: 40] as {color[31:0], coverage[7:0]}
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 2, 2
     - Scan

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Resolve port
     - Width
     - Use
   * - ``clk``, ``rst``
     - 1, 1
     - Core clock, synchronous reset from the top's ``partition_rst_q``
   * - ``line_valid``, ``line_data``
     - 4, 160 x SLOTS
     - Bank k at [k x 40 x SLOTS +: 40 x SLOTS]
   * - ``cfg_clear_color``, ``cfg_clear_load``
     - 32, 1
     - The tile's CLEAR_COLOR and its load pulse
   * - ``pix_valid``, ``pix_data``
     - 1, 128
     - Resolved beat to the egress
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 2, 2
     - Scan

Every partition input goes to a register inside the partition, with at most
one gate before it, and every output comes from a register.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Edge
     - Pins, west to east or south to north
     - Count
   * - south, west half
     - ``frag_data`` fragment 0 to 7, then ``frag_valid``, ``frag_ready``
       and ``frag_eot``
     - 595
   * - south, centre
     - ``clk``, ``rst_n``
     - 2
   * - south, east half
     - ``px_data`` pixel 0 to 3, then ``px_valid``, ``px_ready`` and
       ``px_last``
     - 131
   * - west
     - ``s_axi_*`` with ``s_axi_aresetn``, ``axi_clk``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 126

The south edge holds 728 pins on 323 um, about 0.45 um a pin. The order
follows shader export and the memory write path, which sit on that side of
the core.


Clock tree
==========

The H-tree is scripted on M6 and M7. The bar has a driver of its own beside
the root at the ``clk`` pin, with no other load. Its net runs north over the
resolve column to the inter-row channel and then west and east to two bar
ends at equal distances, and each bar end drives the taps of the two banks in
its column, so that the two arms are alike once routed. The resolve tap and the tap of the top's logic are
delay-matched branches of the same tree. The top's logic has three taps,
one for each third of the strip, because a single tap in the middle left the
registers at the ends of the strip 120 ps behind those near it. Each
partition builds its own tree to one common insertion delay from its tap, set
by the slowest partition, so that the skew between partitions is only OCV and
residue. The top's logic trees are padded to the same insertion from their
taps.

The script (``flow/tbuf/htree.tcl``) places the buffers, moves the loads onto
the tap nets, builds the trees below the logic taps and the AXI clock mux,
and pads them. The tree builder does not balance the trees behind the clock
gates against the free ones, so the script then balances the leaves of each
logic tap. A leaf whose registers arrive more than 12 ps ahead of the tap's
90th percentile gets a copy of its driver ahead of its registers, and a leaf
with more than 65 ps of clock slew at SS gets a stronger driver or is split
in two (58 ps). Finally the taps are balanced with delay buffers and sizing,
each by its arrival plus the insertion below it, which for a partition is the
insertion of its routed and extracted database
(``scripts/partition_insertion.tcl`` writes it beside the partition's views).
Every partition pads its own root to the same insertion, the bank's, so the
taps also arrive together at the partitions' clock pins. The target of the
taps is the later of the latest tap and the AXI registers' mean arrival less
30 ps, so that the AXI registers land inside the core registers' spread.

The ingress (the fragment link's port registers and their two clock gates)
hangs on a port tap of its own. Its tree is padded to the logic trees'
insertion less a lead of 40 ps at SS on the estimate, and the tap balance
counts its measured insertion plus the lead, so its registers arrive that
lead ahead of the others. The fragment inputs count from the registers' mean
arrival with a minimum input delay of 0, so an ingress register that arrives
after the mean needs hold delay on every input: in run r11 the ingress came
16 ps after the mean at FF and hold repair put about 2,900 buffers on the 594
inputs, 14.6% of the top's cell area. On r11's placement the port tap put the
port registers 28 ps ahead of the mean at SS, and 35 ps ahead in run r12.
That was not enough: r12 still put about 2,240 hold buffers on the fragment
inputs, because the hold check of an input sets the early arrival at the
reference register against the late arrival at the ingress register, and
the 5% derate on two clock paths of about 300 ps that share only the root
and the trunk takes about 30 ps at FF. A lead that covers it at FF would
leave sign-off's window of 55.6 ps at SS, so the remaining hold delay is
made with delay cells (``HB4xp67``: about 34 ps at FF for 0.102
um\ :sup:`2`, against about 13 ps for 0.073 um\ :sup:`2` of ``BUFx2``).
The platform bars them from every repair; the top frees them for hold
repair alone (``hold_delay_cells``, ``repair_hold`` in ``flow/common.tcl``).
On r12's tree, hold repair at FF met +5.0 ps with 1,941 ``HB4xp67`` at
7.8% of the cell area, where ``BUFx2`` alone stopped at -51.0 ps with 3,422
cells at 9.7%; no whole top has been built with them yet.

The flow sets M6 and M7 as the clock layers of the top, but the global router
took the trunk and the bar's arms partly onto M2 to M4 (run r11: 90 um of the
trunk on M2, and the west arm on M3 and M4 where the east arm ran on M2), so
the routed taps spread 23.8 ps at SS and 23.1 ps at FF against the estimate's
few picoseconds, and not in the same order at both corners. A stage between
routing and the ECO (``flow/tbuf/tap_balance.tcl``) therefore loads the slow
and the fast corner with the routed parasitics and swaps single cells of the
taps' own branches (tap buffers and their delay buffers) to the neighbouring
threshold voltage, each round the swap that lowers the larger spread most or,
when none does, brings the taps closest together. A swap keeps the footprint,
so nothing is placed or routed again; on r11's routed database it brought the
spread to 15.6 ps at SS and 14.9 ps at FF.

On r14's routed database the swaps left the taps at 25.5 ps (SS) and 27.9
ps (FF), with the east arm 17 ps ahead of the west one at both corners and
both arm buffers already at RVT, the slowest. The bar's net has three pins,
and the router branched it at y = 53 um, 40 um short of the channel: from
there the west arm ran 41 um up on M5 and the east arm 43 um along on M4, so
the west tap's input arrives 11 ps later at SS (138.7 against 127.6 ps, with
177 against 150 ps of slew). Two two-pin arm nets from two bar buffers
(trial 4 of r15) made the arms alike only to 14 ps, since the router again
took each its own way, and the clock stage then put delay buffers ahead of
both arms, so that the tree came about 40 ps later.

The route stage therefore sets the guides of the trunk and the bar itself,
after its last global route, which writes every net's guides again
(``hook_route_guides`` in ``flow/tbuf/cts_route.tcl``). Each of the two nets
gets the guides of a comb: a spine on M6 along one gcell row, an M7 column
from each pin to the spine, and a stack of via guides from M1 to M7 in each
pin's gcell. The trunk's spine runs along the top of the strip, level with
the tap buffers, and the bar's along the channel between the bank rows,
level with the two bar ends, from one M7 column that rises from the bar's
driver over the resolve column; the two arms are then mirror images on the
two upper layers. Spine and columns are three gcells wide, so that the
router can pass the grid's via stacks inside them. The tap-balance stage may
also swap the bar's driver, which moves both arms together. On r15's
global-route database (run r17, trial 1), detailed routing with these guides
ended with no violation, the arms came within 2.6 ps of each other at SS
before any swap (192.0 and 189.4 ps), and after six swaps the taps spread
over 4.8 ps at SS and 11.7 ps at FF, against 25.5 and 27.9 ps with the
router's own guides.

In the make of run r17 flat timing read the taps at 5.1 ps (SS) and 15.3 ps
(FF). The trunk's spine then lay level with the tap buffers, 19 um north of
the root, so the divider tap beside the root reached the trunk through the
spine and back, and came 28.7 ps later than in r15; the AXI registers
behind it reached 606.2 ps at SS against the 595 ps of flat timing. The
trunk's spine is therefore laid level with its driver, the root, so that
the divider tap and the bar's driver join it where they stand and the taps
in the strip take M7 columns up to their buffers. On a copy of r17's build
folder (run r17, trial 2) the divider tap then came 14.2 ps earlier than in
r17 (88.4 against 102.6 ps at SS; 73.8 ps in r15), the taps spread over
12.2 ps at both corners after the swaps, and the latest register of
``clk`` stood at 580.5 ps after the slow ECO session and at 591.1 ps after
the slew session. Run r19 is the first make with it.

The same stage then takes the earliest register leaves later. The clock
stage's leaf balance leaves a leaf up to its 12 ps step ahead of its tap's
late leaves on the estimate, and routed, two leaves of eleven ingress control
registers (``new_tile_q``, ``issued_q``, ``valid0_q``, ``valid1_q``) came 13
ps ahead of every other register of the top, which set the ``clk`` skew of
flat timing at 105.1 ps at SS (run r14b). With the routed parasitics loaded,
each leaf whose earliest register lies more than the skew limit less 6 ps
before the latest register of ``clk`` takes one cell at a time one threshold
voltage slower, from its leaf driver up the chain of single-load buffers
that feeds it. On r14's routed database the two leaves took two swaps each,
from 461.7 to 475.3 ps against the latest register's 567.6 ps, and after
the ECO sessions flat timing read the ``clk`` skew at 95.7 ps at SS (479.6
to 575.3 ps; run r15, trial 1). The step follows the late end: where the
latest register comes later, it takes the port tap's leaves later too and
so narrows the lead that the fragment inputs' hold relies on (33 ingress
leaves in trial 4 of r15, whose tree ended at 593.8 ps), so a change that
moves the late end must be judged with it.

The slow ECO sessions after the tap balance split clock leaves whose
registers see a slow edge, and a split leaf drives fewer registers and
comes earlier. A last stage on the routed top (``flow/tbuf/leaf_skew.tcl``,
after the hold session) therefore takes each leaf whose earliest register
lies more than the skew limit less 3 ps before the latest register of
``clk`` one threshold voltage slower again, up the same chain, without
placing or routing, and then times every mode at SS and FF in a session
each. In run r26 two split ingress leaves came at 457.6 ps against the
latest register's 559.1 ps (101.5 ps of skew); one swap each brought them
to 469.2 and 470.8 ps, and the skew to 96.8 ps, with the worst slacks
unchanged.

Where the early leaves are already at RVT, the slowest, the late end must
come in instead. After the early-leaf step the stage takes each leaf whose
latest register lies more than the skew limit less 6 ps after the earliest
register of ``clk``, the AXI registers included, one threshold voltage
faster a cell at a time, up the same chain. On the routed database of
trial 2 of run r17 (trial 2 of run r19, threshold 569.7 ps) three of the four leaf copies below the logic
tap that the clock stage's leaf balance had added (``BUFx8``, 24 registers
each) came from 576.7, 572.6 and 572.1 ps to at most 566.9 ps, in one or two
swaps each, and the fourth (569.0 ps) was already inside.

The AXI registers sit in the channel between the west banks, by the AXI
pins, except where the placer draws a configuration bit toward loads east of
resolve: in r17 nine such registers (bits 0 to 3 of ``clear_color`` and
``depth_tol`` and bit 5 of ``clear_color``) lay at or east of resolve's west
edge, the AXI tree crossed resolve to reach them, and the six farthest came
at 585.0 to 591.1 ps at SS after the slew session, against at most 554.2
ps for the AXI registers in the west channel (trial 2). The placement stage
therefore moves every AXI register east of the west banks to the west
channel's east end after global placement, before the scan chains are
stitched (``hook_global_place`` in ``flow/tbuf/config.tcl``). Their nets then
run the channel as the other bits' do. After the clock stage the AXI
registers spread over 509.1 to 516.4 ps on the estimate at SS, against
537.1 to 604.9 ps without the move (trial 1 of run r19, on r17's
partitions). In the make of run r19 flat timing read them at 479.0 to 488.8
ps at SS, and the ``clk`` registers at 450.7 to 544.8 ps (94.1 ps of skew),
against 471.7 to 606.2 ps in r17.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Budget
     - Limit
   * - ``clk`` pin to the taps (H-tree)
     - about 250 ps
     -
   * - Tap to registers (partition trees)
     - about 300 ps
     -
   * - Insertion to the core registers
     - about 550 ps
     - 595 ps
   * - Spread of arrival across the taps
     - at most 20 ps
     - 20 ps
   * - Skew
     -
     - 100 ps
   * - Port registers against the mean arrival
     - within 30 ps
     - 30 ps
   * - Insertion to the AXI registers (``clk_axi``)
     - about 550 ps
     - 714 ps

The divider is clocked from an early branch of the top's tree. The divider
flop and the clock mux are placed beside the clock root and mapped to LVT
(``DFFHQNx2`` and ``AO22x2``), because at the west end of the strip their slow
edges gave the AXI registers 810 ps of insertion at SS. Its
clock-to-output (about 94 ps), the mux (about 45 ps) and the AXI registers'
own tree (about 85 ps) add 224 ps, so the branch is taken at about
550 - 224 = 326 ps and the AXI registers land near the common 550 ps (R8).
In practice the AXI tree below the mux is longer than that (the AXI registers
sit along the strip and in the channel), and they reached 555 ps on the
estimate in run r09, so the core taps are held back to them instead. The
``axi_clk`` port buffer then takes delay buffers until the forwarded clock
reaches the pin no earlier than the AXI registers' mean arrival, because the
AXI master's budgets count from that pin. The H-tree script reports the tap
arrivals, the ``clk`` and ``clk_axi`` register arrivals and the ``axi_clk``
driver, and ``make tap-spread`` reports them at SS, TT and FF on the final
database.

Hold across partition boundaries is fixed inside the receiving partition, at
its input registers, so that the top's hold buffers stay under 10% of its
cell area.


Power
=====

Each partition has M1 and M2 rails and M4 and M5 straps, with its supply pins
on M5 (0.12 um straps, one pair every 5.4 um). The top has M1 and M2 rails and
M5 straps in the strip and the channel, and an M8 and M9 mesh over the whole
die. Via stacks from M8 through M6 and M7 land on the partitions' M5 pins and
on the top's own M5 straps. M9 carries the supply pins, where the bumps land.

Bumps
-----

The chip is assumed to feed the block from flip-chip bumps on a regular
20 um grid, rails alternating, each under a 16 um pad: 7 rows of 15 bumps over
the die, so one rail's bumps stand about 28 um apart. The pattern is not
denser than this anywhere, and the drop is met by the grid, not by more bumps.
Sign-off takes each bump as points on the M9 straps under its pad
(``scripts/bump_sources.py`` writes them into the top's sign-off
configuration, R7).

Current
-------

The power of each level is sign-off's own figure for that level's finished
netlist on the bench's workload (eight fragments a cycle, tiles resolved with
``px_ready`` high) at 900 MHz and the typical corner, and the top counts each
partition with the figure of its own run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power
     - Current at 0.7 V
     - Over
   * - Each bank (ten SRAMs at their Liberty power, two lanes)
     - 83.6 mW
     - 119 mA
     - 9,470 um\ :sup:`2`
   * - Resolve
     - 4.8 mW
     - 6.9 mA
     - 5,566 um\ :sup:`2`
   * - The top's own cells
     - 5.7 mW
     - 8.1 mA
     - the strip and channel
   * - Total
     - 344.9 mW
     - 493 mA
     - 53,600 um\ :sup:`2`

A bank draws 8.8 W/mm\ :sup:`2`, so about 12 bumps of each rail lie over it
and each carries about 10 mA.

Drop budget
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static drop
     - Share
     - At 0.7 V
   * - Top, bumps to the partitions' pins
     - 2.5%
     - 17.5 mV
   * - Each partition, pins to its cells
     - 0.5%
     - 3.5 mV

A bank's 119 mA allows at most 17.5 / 119 = 0.15 ohm from its bumps to its
pins. Two parts make that resistance. The via stacks from M8 to M5 have
about 2.2 ohm each (eight cuts of 11.8 ohm on V5, and eight each on V6 and
V7), so a bank with one stack per crossing of its M5 pins and the top's M8
straps needs a few hundred of them to keep this part under 10% of the
budget. The mesh from the bumps to the stacks takes the rest. It is set by
M8 and M9, whose 0.4 ohm a square makes a 1.6 um strap 0.25 ohm/um: M9 at
10.8 um and M8 at 10.8 um with 1.2 um straps gave 3.3% on VSS at the corners
of the north banks, above the last bump row. The grid is therefore:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Straps
   * - M9 (vertical)
     - 1.6 um, one pair every 10.8 um, bump points on them
   * - M8 (horizontal)
     - 1.6 um, one pair every 5.4 um
   * - M5 to M8
     - a stack at every crossing of an M8 strap with an M5 strap or pin of its
       rail, eight cut rows (more breaks M6.W.2), about 320 a rail over each bank

The top's drop is judged with each partition's current spread over the stacks
that land on its pins (``scripts/ir_partitions.py``). On the routed top of
run r09 with the grid rebuilt this way it read 1.18% on VDD and 2.07% on VSS,
against 2.10% and 3.29% with M8 at 10.8 um.

Sign-off's own drop check attaches each partition's whole current to one
point of every supply strap, the point nearest the partition's centre, so its
figure is mostly the partition's own 0.12 um M5 strap between that point and
the nearest stack (3.9 ohm/um). That part belongs to the partition's own
check, which reads 0.36% on the bank, and sign-off's top figure stays open as
a tool limitation (7.6% on VDD in r09, 5.2% with M8 at 5.4 um).


Partition port budgets
======================

A register sits next to every partition pin. The partition side of a path
gets at most 30% of the period (333 ps in func), including the register's
clock-to-output or setup and the uncertainty, and the top's wire gets the
rest. Between two partitions the top's wire gets 1,111 - 2 x 333 = 445 ps.
The delays count from the mean clock arrival at the partition's port
registers (``at_mean_arrival``), and the budgets are proved by flat timing
of both levels with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Partition SDC
     - func (1.111 ns)
     - shift (10 ns)
   * - ``set_input_delay -max``
     - 778 ps
     - 7.0 ns
   * - ``set_input_delay -min``
     - 0
     - 0
   * - ``set_output_delay -max``
     - 778 ps
     - 7.0 ns
   * - ``set_output_delay -min``
     - 0
     - 0
   * - Input driver
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
   * - Output load
     - 10 fF
     - 10 fF

The minimum of 0 puts the hold check of a boundary path at the receiving
partition's input register, where it is fixed. The neighbour's flop has a
clock-to-output of about 35 ps at the fast corner, which covers the 20 ps
tap spread, and flat timing at both corners confirms each path.

Each partition times its inputs as driven by a BUFx2 at its pin, about 11 ps
of slew at SS, and its timing views give the top a setup and hold constraint
at each input pin that does not depend on the slew, and no slew limit there.
The slew that the top brings to a partition's pin shows only in flat timing:
in run r22 the top brought 261 ps to ``u_resolve/scan_in[1]``, where
resolve's hold repair had put an HB4xp67 ahead of the port's buffer, which
took 162 ps at that slew against 103.5 ps in resolve's own timing, and the
input share came 8.3 ps over; ``u_bank3/scan_in[0]``, at 256 ps, came 0.2 ps
over. A timing session of r22's top read 108 partition input pins over 150 ps
at SS. Every slow ECO session of the top (7_eco_slow, 7_eco_slew and
7_eco_slew2) therefore puts a repeater on each net that brings more than 150
ps of slew at SS to a partition's input pin (commit 754e2d1), a bound at
about half the cells' 320 ps limit. In run r23 they put 124, 30 and 1
repeaters in for 161, 32 and 2 pins over the bound; the final top read no
partition input pin over 150 ps, the top's setup slack went from +13.7 to
+11.2 ps and its cell area from 2,628.3 to 2,637.8 um2, and flat timing kept
both shares, ``u_resolve/scan_in[1]`` with 38.3 ps to spare and
``u_bank3/scan_in[0]`` with 26.7 ps.

Flat timing counts each share from the mean arrival of the chip's clock at
the partition's registers, with the top's H-tree derated early and late like
every other path. A port path therefore loses the tree's early-to-late
spread below its common point, which the partition alone never sees: 13.1
ps at FF for resolve and 12.6 ps for a bank in run r17, where resolve's
``line_data`` inputs came 7.5 ps short of their hold share and the banks'
fragment inputs 2.3 ps short, although timed alone the same pins met hold
by +6.7 ps (``line_data[394]``) and +10.0 ps (``frag_color[45]``). Both partition SDCs therefore give ``clk`` a source
latency of 0 early and 13 ps late once the tree is built, so that the
partition's own repairs meet every port path with that spread. The source
latency is common to both ends of a path inside the partition, so its
register-to-register paths keep their slack (shown on r17's resolve), and
the timing views leave it out, because the top times its own tree.

Resolve's ``line_valid`` inputs end on the enables of the line registers'
clock gates, whose clock leads resolve's mean arrival by about 157 ps at SS.
Hold repair had buffered each of them ahead of its split to
``line_valid_q``, so the gate's enable took two buffers that it does not
need, and came 11.1 ps over resolve's input share at SS in flat timing
(run r17). Resolve's last ECO session connects each gate's enable to the
output of its port's own buffer, which sign-off requires at every port.

Both partitions rebuilt from their RTL with the two changes (trial 3 of run
r19) meet sign-off's timing checks: resolve at +9.7 ps setup and +5.2 ps
hold (+8.6 and +5.3 ps in r17), the bank at +5.1 and +2.4 ps (+10.0 and
+3.5 ps). The price is hold buffers at every port: 7.47% of resolve's cell
area (6.95%) and 9.66% of the bank's (8.50%), under the limit of 10%. Flat
timing with them waits for the next make.

Resolve's buffers took its final utilization to 55.2% (runs r20 and r21),
over the band of 50 +/- 5 that the final check holds a level to. Resolve's
hold repair therefore uses the delay cells HB1xp67 to HB4xp67, as the top's
does, and then the plain buffers for what they leave: a delay cell cannot
drive a net of high fanout, and with the delay cells alone the ``scan_en``
and ``rst`` port nets took no buffer and missed hold by 8.9 ps (trial 2 of
run r21). In run r22 the clock stage's repair put 994 HB4xp67 in and the
plain buffers the rest; resolve ends with 1,373 hold buffers, 4.57% of its
cell area, at 53.5% utilization, with sign-off's setup +14.6 ps and hold
+5.5 ps.


Cells and SLOTS
===============

The first synthesis (run r01) mapped every level at the slow corner with LVT
and RVT cells, for SLOTS 3, 4 and 5. The top's own logic does not depend on
SLOTS.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - SLOTS
     - ``tbuf_bank`` (each)
     - ``tbuf_resolve``
     - ``tbuf`` own logic
     - All levels
   * - 3
     - 8,706
     - 10,356
     - 10,262
     - 55,442
   * - 4
     - 11,159
     - 12,965
     - 10,262
     - 67,863
   * - 5
     - 14,315
     - 15,814
     - 10,262
     - 83,336

SLOTS is chosen within 3 to 5 to come nearest 119,000 placed cells, and
SLOTS = 5 comes nearest. It is the default of ``tbuf_bank``, ``tbuf_lane``,
``tbuf_resolve`` and ``tbuf_resolve_pixel``, and the top instantiates the
partitions without an override. Each lane then has five SRAMs, each bank
ten and the design forty. A bank's line carries 40 x 5 = 200 bits, and
resolve has 800 line inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 24 30

   * - Level
     - Estimate
     - Synthesis at SLOTS 5 (run r01)
     - Placement
   * - ``tbuf_bank`` (each of four)
     - 22,000 cells
     - 14,315
     - 14,919 (run r02)
   * - ``tbuf_resolve``
     - 20,000 cells
     - 15,814
     - 17,274 (run r03)
   * - ``tbuf`` own logic
     - 11,000 cells
     - 10,262
     - *To be filled from the first placement of the top.*
   * - All levels
     - 119,000 cells
     - 83,336
     - 87,212, with the top's own logic as synthesized

Throughput does not change with SLOTS. At every level SLVT is at most 28% of
the cells and hold buffers are under 10% of the cell area.


PX_PENDING
==========

STATUS bit 4, PX_PENDING, is high while a beat of a resolved tile has not
yet been transferred on the pixel link (Tomtit-TBUF interface, section
Registers). The sequencer computes it (``px_pending`` of tbuf_sequencer), and
the register block loads it into the AXI read data register on a STATUS read.

Logic
-----

The sequencer's credit counter already tracks every beat between its read
and its handshake. A read takes a credit at the edge at which it loads the
``rsv`` register, and the egress returns the credit one edge after the
beat's handshake, through its ``credit_return`` register. The count of
credits plus a credit on its way back is therefore ten less the number of
beats that have been read and not yet transferred, wherever they are. The
bit is

    PX_PENDING = (state == RESOLVE) | ~((credits == 10) | ((credits == 9) & credit_return))

The RESOLVE term covers the beats of a tile that are still to be read, from
the edge that enters RESOLVE. When the handshake of the last beat happens
at edge h, ``credit_return`` is high and the count is nine from h on, so the
bit falls at h. Both terms come from existing registers in the ``clk``
domain, like busy and the state, and reach the AXI read data register on the
same kind of path, timed against ``clk_axi``. The bit needs no register of
its own: it is loaded only into bit 4 of the AXI read data register
(``s_axi_rdata[4]_reg``) on a STATUS read.

Release 1.1's ECO
-----------------

Release 1.1 made this change as a functional ECO on the routed top of
release 1.0, with the partitions and the rest of the 1.0 sources unchanged.
Its patches of the sources, scripts and bench faults stay in eco/, outside
the build, and run at commit 1411a4f (``make eco``, then its own sign-off).
There the ECO synthesizes the patched top, copies the fan-in cone of each
changed register into the routed database (eco/cone_patch.py), reusing the
gates that still stand in it, places and legalizes the new cells alone with
every other cell locked, routes the changed nets, and times each changed
endpoint and net at SS and FF once extracted. Its goals were at most 20
cells added, 10 removed and 150 nets rerouted.

The build now synthesizes PX_PENDING with the rest of the RTL, and
``make signoff`` lays it out with every other cell.
