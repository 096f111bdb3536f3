=====================
Tomtit-TBUF interface
=====================

Tomtit-TBUF is the tile buffer of one shader core. It takes up to eight
fragments a cycle from shader export, merges them into five coverage slots
for every pixel of a 32 x 32 tile, and at the end of the tile sends the
resolved RGBA8 pixels, four a cycle, to the memory write path. An AXI4-Lite
port holds the clear color, the depth tolerance and the status. This document
describes what you see at the ports and registers of the top level, ``tbuf``,
and the testbench and the reference model are written from it.


Ports
=====

Every output is driven from registers through at most a few gates, one of
which forces a handshake output low in reset (see `Resets`_). Apart from the
assertion of a reset, no output depends combinationally on an input.

Core links
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``frag_valid``
     - in
     - 1
     - clk
     - A fragment beat is offered
   * - ``frag_ready``
     - out
     - 1
     - clk
     - The beat is accepted at the edge at which both are high
   * - ``frag_data``
     - in
     - 592
     - clk
     - Eight fragments, fragment i in ``frag_data[74*i +: 74]``
   * - ``frag_eot``
     - in
     - 1
     - clk
     - The beat is the last beat of a tile
   * - ``px_valid``
     - out
     - 1
     - clk
     - A beat of four resolved pixels is offered
   * - ``px_ready``
     - in
     - 1
     - clk
     - The memory write path takes the beat
   * - ``px_data``
     - out
     - 128
     - clk
     - Four pixels, pixel k in ``px_data[32*k +: 32]``
   * - ``px_last``
     - out
     - 1
     - clk
     - The beat is beat 255 of a tile

AXI4-Lite
---------

The AXI4-Lite slave has 8-bit byte addresses and 32-bit data. AWPROT and
ARPROT are not provided.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi_clk
     - AXI reset, active low, asserted asynchronously
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 8
     - axi_clk
     - Write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - Write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - axi_clk
     - Write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - axi_clk
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 8
     - axi_clk
     - Read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - Read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - axi_clk
     - Read data and response

Clock, reset and test
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns in functional operation and 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, asserted asynchronously
   * - ``axi_clk``
     - out
     - 1
     -
     - Forwarded AXI clock, ``clk`` divided by two (``clk`` itself when
       ``test_mode`` is 1)
   * - ``test_mode``
     - in
     - 1
     - clk
     - 0 in functional operation, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 12
     - clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - clk
     - Scan chain outputs

The twelve scan chains are assigned as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Flops
   * - 0 and 1
     - bank 0
   * - 2 and 3
     - bank 1
   * - 4 and 5
     - bank 2
   * - 6 and 7
     - bank 3
   * - 8 and 9
     - resolve
   * - 10 and 11
     - the top's own logic


Clocks
======

``clk`` clocks the fragment and pixel links and everything in the core domain.
The AXI domain is clocked by ``clk_axi``, which is ``clk`` divided by two
inside the block, and ``axi_clk`` is ``clk_axi`` forwarded to a port. The two
clocks are synchronous. Every rising edge of ``axi_clk`` follows a rising edge
of ``clk``, and the AXI4-Lite port is specified on the rising edges of
``axi_clk``. The AXI master outside must be clocked by ``axi_clk``.

The divider runs through every reset. After both resets have been low
together, it is restarted once (see `Resets`_). At the third ``clk`` edge
after the first of the two resets is released, ``axi_clk`` is set high
instead of toggling. This can stretch one high phase to two ``clk`` periods,
and ``axi_clk`` never has a phase shorter than one ``clk`` period. From that
edge on, ``axi_clk`` is high in the ``clk`` cycle that begins at it and in
every second cycle after that. Before the first restart its phase is unknown,
and in a four-state simulation ``axi_clk`` and the whole AXI domain stay
unknown. Your testbench must therefore assert both resets together at
start-up.

With ``test_mode`` at 1 the divider is bypassed and ``clk_axi`` and
``axi_clk`` follow ``clk``. Scan shift runs with ``test_mode`` and
``scan_en`` at 1 and ``clk`` at 10 ns.


Fragment link
=============

A beat is transferred at a rising edge of ``clk`` at which ``frag_valid`` and
``frag_ready`` are both high (the handshake edge). Shader export must hold
``frag_valid``, ``frag_data`` and ``frag_eot`` stable from the cycle in which
it raises ``frag_valid`` until the handshake edge. ``frag_data`` and
``frag_eot`` are ignored while ``frag_valid`` is low.

Fragment format
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Field
     - Bits of fragment
     - Meaning
   * - ``y``
     - [73:69]
     - Pixel row in the tile
   * - ``x``
     - [68:64]
     - Pixel column in the tile
   * - ``color``
     - [63:32]
     - RGBA8 color, channel c in ``color[8*c +: 8]``
   * - ``depth``
     - [31:8]
     - Unsigned depth, a smaller value is nearer
   * - ``coverage``
     - [7:0]
     - Sample mask, bit j for sample j

Fragments 0 to 3 of a beat are quad A and fragments 4 to 7 are quad B. A
fragment with zero coverage is empty. It is ignored and never dispatched, and
its other fields may hold any value.

Pixel mapping
-------------

Each pixel belongs to one of eight lanes, and two fragments to the same pixel
are always on the same lane.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Field
     - Bits
     - Use
   * - bank
     - ``x[1:0]``
     - One of four banks
   * - lane in bank
     - ``y[0]``
     - One of the two lanes of a bank
   * - lane number L
     - ``{x[1:0], y[0]}``
     - Lane of the block, 0 to 7
   * - word address
     - ``{y[4:1], x[4:2]}``
     - One of the 128 words of the lane

The two quads of a beat fill all eight lanes when their ``x[1]`` differ.

Tiles
-----

A tile is the sequence of beats from a tile's first beat up to and including
the next beat with ``frag_eot`` high. A tile's first beat is the first beat
accepted after a core reset, or the first beat accepted after a beat with
``frag_eot``. A beat with ``frag_eot`` may carry no fragment at all, and a
tile may consist of that one beat. Every tile is resolved in full, so even an
empty tile gives 256 pixel beats.

Dispatch and throughput
-----------------------

Beats enter a two-entry skid buffer and are dispatched from its head, in
order. Each cycle the dispatcher issues, for each lane, the lowest-indexed
fragment of the head beat that maps to that lane and has not yet issued. A
beat therefore takes as many cycles as the largest number of its fragments on
one lane, and one cycle if it has no fragment. The next beat starts only when
the current one has issued every fragment.

``frag_ready`` is high only while the tile sequencer is in ACCEPT and the
skid buffer has a free entry. When no two fragments of a beat share a lane,
the block accepts one beat every cycle, which is eight fragments a cycle.
After a beat with ``frag_eot`` has been accepted, at most one more beat is
accepted before that tile's resolve has finished. That beat is the next
tile's first beat, and it waits in the skid buffer until the sequencer is
back in ACCEPT.


Merge rules
===========

Each pixel holds five slots (SLOTS = 5, Tomtit-TBUF design plan, section
Cells and SLOTS). The number of slots changes the result of a merge, because
step 7 replaces a slot only when no slot is empty, and a reference model must
therefore use five slots. A slot holds a color, a depth and a coverage mask,
and it is valid when its coverage is not zero. A fragment with color C, depth
D and coverage M is applied to the slots of its pixel as follows, with T the
depth tolerance of the tile (see `Register timing`_).

1. A valid slot matches when its color equals C and the absolute difference
   of its depth and D is at most T. The lowest-indexed matching slot is the
   target.
2. Every other valid slot is in front when its depth is less than or equal
   to D, and behind otherwise. An existing slot wins a depth tie.
3. The fragment keeps M' = M & ~F, where F is the OR of the coverages of the
   slots in front.
4. Every slot behind loses the samples in M'.
5. If there is a target, its coverage becomes its coverage OR M'. Its color
   and depth do not change.
6. Otherwise, if M' is not zero and a slot has zero coverage after step 4,
   the lowest-indexed such slot is set to {C, D, M'}.
7. Otherwise, if M' is not zero, the slot with the smallest coverage popcount
   after step 4 is set to {C, D, M'}. The lowest index wins a tie.

The depth difference in step 1 is exact, with no wrap at either end of the
24-bit range. A second matching slot is not the target and is handled in step
2 like any other valid slot. A slot whose coverage becomes zero is empty, and
its color and depth are no longer used. In step 7 the samples of the replaced
slot that are not in M' become uncovered. A fragment whose M' is zero and
that has no target changes nothing.

The coverage masks of one pixel stay disjoint, so at most eight samples of a
pixel are covered. Fragments to one pixel take effect in link order, which is
beat order and then fragment index within a beat.


Resolve and pixel link
======================

After the beat with ``frag_eot`` has issued its last fragment, the tile is
resolved. Every pixel is read once, sent on the pixel link and cleared, so
the next tile starts with every slot empty. After a core reset every slot is
cleared before the first beat is dispatched.

Beat order
----------

A resolve sends 256 beats. Beat t (0 to 255) carries row y = t / 8 and, in
``px_data[32*k +: 32]``, the pixel at x = 4 * (t mod 8) + k, which comes from
bank k. ``px_last`` is high on beat 255 and low on every other beat.

Arithmetic
----------

Each channel c of a pixel (``px_data[32*k + 8*c +: 8]``) is::

    out_c = (sum over slots s of popcount(coverage_s) * color_s_c
             + (8 - N) * clear_c + 4) >> 3

where ``color_s_c`` is channel c of the color of slot s, N is the number of
covered samples of the pixel and ``clear_c`` is channel c of the tile's clear
color. An empty slot adds nothing. The result is rounded to nearest with
halves up, and it cannot exceed 255. For example, a pixel with three samples
of channel value 255 and a clear color of 0 gives (765 + 4) >> 3 = 96. A
pixel with no covered sample gives the clear color.

Pixel handshake
---------------

A beat is transferred at a rising edge of ``clk`` at which ``px_valid`` and
``px_ready`` are both high. Once ``px_valid`` is high, it stays high and
``px_data`` and ``px_last`` stay stable until that edge. The only exception
is a core reset, which drops ``px_valid`` without a transfer.

The memory write path may hold ``px_ready`` low in any cycle, for any time.
No beat is lost or reordered. With ``px_ready`` held high, the 256 beats of a
tile appear in 256 consecutive cycles. ``frag_ready`` stays low from the end
of the tile's dispatch until its resolve reads and clears are complete.


Registers
=========

The registers are on the AXI4-Lite port. Address bits [1:0] are ignored, so
every byte address within a register selects that register.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 22 42

   * - Offset
     - Name
     - Access
     - Value after reset
     - Contents
   * - 0x00
     - CLEAR_COLOR
     - read-write
     - 0 (AXI reset)
     - RGBA8 color of uncovered samples, channel c in bits [8c+7:8c]
   * - 0x04
     - DEPTH_TOL
     - read-write
     - 0 (AXI reset)
     - Depth tolerance in bits [23:0]. Bits [31:24] read 0 and ignore
       writes.
   * - 0x08
     - STATUS
     - read-only
     - 0x0000_0008 (core reset)
     - Bits [2:0] sequencer state, bit 3 busy, bit 4 PX_PENDING, bits
       [31:5] read 0
   * - 0x0C
     - TILE_COUNT
     - read-only
     - 0 (core reset)
     - Number of tiles whose beat 255 has been transferred on the pixel
       link since the last core reset, wrapping at 2\ :sup:`32`

STATUS state encoding:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Value
     - State
     - Meaning
   * - 0
     - INIT
     - Clearing every slot after a core reset
   * - 1
     - ACCEPT
     - Dispatching beats
   * - 2
     - DRAIN
     - Waiting for the last fragments of the tile to be written
   * - 3
     - RESOLVE
     - Reading, sending and clearing the tile
   * - 4
     - FLUSH
     - Waiting for the last clear to be written

The busy bit is high when the state is not ACCEPT, or when a beat has been
accepted that belongs to a tile for which the sequencer has not yet entered
DRAIN. It is low only when the block is in ACCEPT and holds no beat of an
unfinished tile. Note that the beats of a resolved tile can still be in the
egress queue while busy is low.

PX_PENDING (STATUS bit 4) is high while any beat of a resolved tile has not
yet been transferred on the pixel link, wherever the beat is: still to be
read from the banks, in the resolve pipeline, in the egress queue or in the
output register. A tile's 256 beats count from the edge at which the
sequencer enters RESOLVE. The bit falls at the ``clk`` edge at which the last
such beat, beat 255 of the last resolved tile, is transferred (``px_valid``
and ``px_ready`` both high), and a core reset clears it. STATUS reads busy
and PX_PENDING both low only when the block holds no fragment and no pixel,
so a driver that must gate the shader core's clock or change the test mode
waits for both. Release 1.0 reads bit 4 as 0.

Register timing
---------------

A write changes the register at the edge at which it is accepted. A read
accepted at a later edge returns the new value.

Each tile uses its own copy of CLEAR_COLOR and DEPTH_TOL. Both copies are
loaded at the dispatch edge of the tile's first beat, which is the edge at the
end of that beat's first dispatch cycle, even if the beat has no fragment. A
write applies to a tile when it is accepted at an edge before that tile's
dispatch edge. Writes at the dispatch edge or later apply to the next tile.
A write accepted at or before the handshake edge of a tile's first beat
always applies to that tile, because the dispatch edge is at least one
``clk`` edge after the handshake edge.

When a tile's first beat is accepted in ACCEPT into an empty skid buffer, its
dispatch edge is the next ``clk`` edge, so a write accepted after the
handshake edge applies to the next tile. When the first beat waits in the
skid buffer (after the previous tile's end-of-tile beat), its dispatch edge
is not visible at the ports, and a write accepted while it waits may apply to
either tile. A write has no effect on a tile that has already been
dispatched, and none on a resolve in progress.

STATUS and TILE_COUNT are sampled at the edge at which the read is accepted.
TILE_COUNT counts a tile at the second ``clk`` edge after the handshake of its
beat 255, and PX_PENDING falls at the edge of that handshake, so a read
accepted at a later edge returns PX_PENDING low. A change of either register
at the edge of the read may or may not be included, so your testbench must
accept both values there.


AXI4-Lite behaviour
===================

Writes
------

A write is accepted at an edge at which ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wvalid`` and ``s_axi_wready`` are all high.
``s_axi_awready`` and ``s_axi_wready`` are always equal, and they are high
only in a cycle in which both valids are high and ``s_axi_bvalid`` is low, so
the address and data handshakes always happen at the same edge. The readies
rise in the cycle after the first edge at which both valids are high and
``s_axi_bvalid`` is low, so the write is accepted at the next edge.
The master must not wait for one ready before raising the other valid.

``s_axi_bvalid`` rises at the acceptance edge and stays high, with
``s_axi_bresp`` stable, until the edge at which ``s_axi_bready`` is high. No
further write is accepted while a response is pending.

Each byte b of the register is written when ``s_axi_wstrb[b]`` is 1. A write
with ``s_axi_wstrb`` zero changes nothing and is answered as any other write
to its address.

Reads
-----

A read is accepted at an edge at which ``s_axi_arvalid`` and ``s_axi_arready``
are both high. ``s_axi_arready`` is driven from registers and does not depend
on ``s_axi_arvalid``, so it can be high before a read arrives, and it is low in
every cycle in which ``s_axi_rvalid`` is high. ``s_axi_arready`` is high in
every other cycle out of reset, so a read is accepted at the first edge at
which ``s_axi_arvalid`` is high and ``s_axi_rvalid`` is low. ``s_axi_rvalid``
rises at the
acceptance edge and stays high, with ``s_axi_rdata`` and ``s_axi_rresp``
stable, until the edge at which ``s_axi_rready`` is high. No further read is
accepted while read data is pending. The read and write channels are
independent, and one read and one write can be accepted at the same edge.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Address (bits [7:2])
     - Read
     - Write
   * - CLEAR_COLOR, DEPTH_TOL
     - data, OKAY (2'b00)
     - written, OKAY (2'b00)
   * - STATUS, TILE_COUNT
     - data, OKAY (2'b00)
     - no effect, SLVERR (2'b10)
   * - any other offset
     - 0, DECERR (2'b11)
     - no effect, DECERR (2'b11)


Port timing
===========

The fragment and pixel link delays count from the mean clock arrival at the
block's port registers. Shader export and the memory write path are clocked
from the same core clock tree and share that arrival, so the clock insertion
inside the block does not reduce these budgets. The port registers are
placed within 30 ps of the mean arrival.

The AXI4-Lite delays count from the rising edge of ``axi_clk`` at its pin,
because the AXI master is clocked by that pin. The master sees an ordinary
synchronous slave on its clock. It may launch an input up to 1,100 ps after
an ``axi_clk`` edge at the pin and must hold it for 0 ps after that edge.
The outputs change no earlier than the edge and settle within 1,100 ps of
it. Inside the block
the forwarded clock reaches the pin no earlier than the AXI registers' mean
arrival (the port buffer is delayed until it does), so neither direction
needs a hold delay chain. The resets are asynchronous inputs: each is bounded
by a maximum delay of one period of its clock and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 40 22 19 19

   * - Ports
     - Reference
     - Input delay
     - Output delay
   * - ``frag_valid``, ``frag_data``, ``frag_eot``, ``px_ready``
     - ``clk``, mean arrival
     - 0 to 445 ps
     -
   * - ``frag_ready``, ``px_valid``, ``px_data``, ``px_last``
     - ``clk``, mean arrival
     -
     - 0 to 555 ps
   * - ``s_axi_*``
     - ``axi_clk`` at its pin
     - 0 to 1,100 ps
     - 0 to 1,100 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - ``clk``, mean arrival
     - 0 to 445 ps
     -
   * - ``scan_out``
     - ``clk``, mean arrival
     -
     - 0 to 555 ps
   * - ``rst_n``, ``s_axi_aresetn``
     - asynchronous
     - at most one period
     -
   * - every port in scan shift and capture
     - ``clk`` at 10 ns, mean arrival
     - 0 to 3.0 ns
     - 0 to 3.0 ns

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.


Resets
======

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each
is asserted asynchronously and released synchronously to its own clock.

Assertion acts at once. The handshake outputs of the domain (``frag_ready``
and ``px_valid`` for the core, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` for AXI) fall
without waiting for a clock edge, and no transfer of that domain is accepted
from the assertion until the fourth rising edge of the domain's clock after
the release, that edge included. The registers of the domain take their
reset values synchronously, by the fifth edge of the domain's clock after
assertion (the partitions register the core reset twice more), and stay in
reset until the release has passed the synchronizer. A transfer offered in
the first cycle after a reset ends therefore waits, and it is accepted later
without loss. On the fragment link it waits until INIT has finished.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum time low
   * - ``rst_n``
     - 4 ``clk`` cycles
   * - ``s_axi_aresetn``
     - 4 ``axi_clk`` cycles
   * - both together
     - both low at the same time for at least 4 ``clk`` cycles, for the
       divider to be restarted

Core reset alone
----------------

A core reset abandons the tile in progress. Fragments already accepted are
dropped, ``px_valid`` falls without a transfer, and the rest of the tile,
including its ``px_last``, never appears. The skid buffer, the lanes, the
sequencer, resolve, the egress queue, the beat counter and TILE_COUNT are
reset. After the release the sequencer clears every slot (INIT), spends one
cycle in FLUSH while the last clear is written, and then enters ACCEPT.
``frag_ready`` rises at the 137th ``clk`` edge after the release.

A STATUS or TILE_COUNT read accepted before the fifth ``clk`` edge after the
assertion may return a value from before the reset or one that the core
reached after it. From that edge STATUS reads 0x0000_0008 until INIT ends,
and 0x0000_000C in the one FLUSH cycle that follows.

Shader export and the memory write path must be reset with the core. The
first beat accepted after a core reset is a tile's first beat, and the first
pixel beat after it is beat 0 of a tile. The AXI domain is not affected.
Its registers keep their values, AXI transfers continue, and ``axi_clk``
keeps running.

AXI reset alone
---------------

An AXI reset drops any response that has not been transferred, and the AXI
master outside must be reset with it. CLEAR_COLOR and DEPTH_TOL return to 0
by the third ``axi_clk`` edge after assertion. The core keeps running. A tile
already dispatched keeps its own copies, and the next tile samples the reset
values unless they are written again first. A tile whose first beat is
dispatched in the first three ``axi_clk`` cycles of the reset samples the old
values, those of a write that the reset overtook, or 0. STATUS and TILE_COUNT
are core state and are not changed. ``axi_clk`` keeps running.

Both resets
-----------

When both resets are asserted together, each domain behaves as above. In
addition, the divider is restarted once, as described in `Clocks`_, by a
one-cycle pulse that is made from both resets being low and synchronized to
``clk``. The pulse comes at the third ``clk`` edge after the first of the two
resets is released. If both are low together again before that edge, that
restart is dropped and the new period gives its own. With an
overlap shorter than 4 ``clk`` cycles the restart may or may not happen.
``axi_clk`` keeps toggling in every case, and the two resets can be released
in either order.

A register never holds a mix of two values. A reset at any point of a write
leaves each register with its old value, the written value or its reset
value, and each tile copy with one of the values that its register held.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more fragments of one beat to the same pixel
     - They issue on the same lane in fragment index order, one a cycle, and
       the result is that of applying them one after the other.
   * - Fragments to the same pixel in consecutive beats, or in consecutive
       cycles
     - Applied in beat order without a stall. Each fragment sees the result
       of every earlier one.
   * - Fragments on different lanes
     - The order is free, because lanes share no pixel.
   * - The last fragments of a tile and the resolve reads
     - Every fragment of the tile, including those of the end-of-tile beat,
       is merged before its word is read.
   * - A resolve read and the clear of the same word
     - The read returns the word with every fragment of the tile applied.
       The clear follows, and every word is empty before any fragment of the
       next tile reads it.
   * - Resolve and the next tile
     - ``frag_ready`` is low outside ACCEPT. At most one beat of the next
       tile is accepted after the end-of-tile beat, and it waits in the skid
       buffer until ACCEPT. The next tile merges into empty slots.
   * - ``px_ready`` low during resolve
     - Reads pause when the egress has no room. No beat is lost, and
       ``frag_ready`` stays low until the tile's reads and clears are
       complete.
   * - An AXI read and write accepted at the same edge, same register
     - The read returns the old value. The write takes effect at that edge.
   * - Two writes to one register
     - The later accepted write wins. Only one write is outstanding at a
       time.
   * - A register write against a tile's first beat
     - As in `Register timing`_. A write accepted at or before the first
       beat's handshake edge applies to that tile, and one accepted at or
       after its dispatch edge applies to the next.
   * - A register write during a tile or its resolve
     - No effect on that tile. It applies to a later tile.
   * - A STATUS or TILE_COUNT read at the edge at which the value changes
     - Either the old or the new value is returned.
   * - A core reset against a fragment or pixel transfer
     - No transfer is accepted after the assertion. The tile is abandoned.
   * - An AXI reset against a write
     - The write is either accepted before the assertion, and takes effect,
       or not accepted at the port. A write whose handshake edge comes after
       the assertion may still be written inside. Its response is lost. The
       register then returns to 0.
   * - An AXI reset against a tile's first beat
     - The tile takes the value before the reset, the value of a write that
       the reset overtook, or 0.
