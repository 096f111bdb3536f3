==========================================
r06: tbuf from placement to sign-off
==========================================

The top was placed again on the routed partitions' views, with the H-tree
of ``flow/tbuf/htree.tcl``, routed on M2 to M7 and streamed with the
partitions' GDS.

Floorplan
=========

The trial global route of r04 overflowed by 1,463 in the strip under
bank 2. Two changes took it to 8 before any other work: the strip grew from
12.96 um to 21.6 um (die 323.298 x 165.780 um), and the M8 straps moved from
a 5.4 um to a 10.8 um pitch, which halves the via stacks from M8 down to the
partitions' M5 that block M6 and M7 over the partitions. The routing stage
later found 405 overflows in the same place once the tree and the hold
buffers were in (``frag_data`` and the ingress lanes at x 60 to 120 um,
y 0 to 30 um), so the top's placement density went from 0.60 to 0.50 and its
global route keeps a layer adjustment of 0.15 and may end with a few
overflows for the detailed router.

H-tree
======

The root buffer stands at the ``clk`` pin. The trunk feeds the two bar ends
in the channel between the bank rows (each drives the two banks of its
column), the resolve tap, three taps for the thirds of the top's strip and
the divider branch. Three findings shaped the script:

- The divider flop and the clock mux sat at the west end of the strip with
  the AXI registers, 150 um down the trunk, and their slow edges gave the
  AXI registers 810 ps of insertion at SS (limit 714 ps). They now stand
  beside the root, mapped to LVT (``DFFHQNx2``, ``AO22x2``).
- With both corners loaded, the timer mixed the corners in the latency of
  the divided clock, and hold repair chased misses of up to -214 ps at SS
  that do not exist. The top builds its tree at SS alone and repairs setup
  at SS and hold at FF in sessions of their own.
- One logic tap in the middle of the 323 um strip left the registers at its
  ends 120 ps behind the middle. The strip now has three taps, and the taps
  are balanced after the trees and pads are built below them, since those
  set the load that each tap drives.

Tap arrivals after balancing (SS, placement estimate):

::

   tap west       167.1 ps
   tap east       166.4 ps
   tap resolve    166.9 ps
   tap logic      165.7 ps
   tap logic_west   157.2 ps
   tap logic_east   156.9 ps
   clk registers       466.6 ps
   clk_axi registers   559.3 ps

Routing
=======

Global routing ended with 0 overflow on M2 to M7 and detailed routing with
0 violations after about 50 minutes on 8 threads (13,065 violations after
the first pass, 3,704 after the second, 24 before the last). The top's ECO
stage was not run in this pass: its database is the routed one, written out
as ``final.odb``.

Sign-off
========

``signoff run signoff/tbuf.toml`` (the partitions as their routed LEF, GDS
and timing views):

::

   FAIL  structure    fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  electrical   fail slew/func/SS: 71 pins over; worst u_clkgen.u_axi_mux.u_select_inv/A 0.8123 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.10602 ns, u_ingress.entry0_data_q[509]_reg/QN to u_sequencer.step_q[0]_reg/D
                      fail hold/shift/FF: -0.016226 ns, clear_color[3]_reg/QN to u_ingress.new_tile_q_reg/SI
   FAIL  clocks       fail port_skew/func/SS/clk: 0.061685 ns (at most 0.05555); slew/func/TT: 79.331 ps (at most 60)
   OPEN  mutants      25 of 30 caught (pending)
   FAIL  drc          fail rule/M6.W.2: 386 of 'Max. vertical width of M6 : 640nm' at (110.04, 1.54) in tbuf ...
   FAIL  levels       fail tbuf_bank: no run of its own has judged this GDS
   SIGNOFF FAIL tbuf (not signed off): 22 passed; failed: structure, drc, slack, clocks, electrical, levels; open: mutants

The unread address bits are the byte offset inside a 32-bit register and are
now listed under ``[[allow]]``; the run has not been repeated. The test_mode
net to the clock mux select is unbuffered over 160 um, because repair skips
nets held by case analysis. The M6 width markers sit at the via stacks from
the top's M5 straps to the 1.2 um M8 straps. Static drop from the bumps is
1.62% (limit 2.5%), coverage 99.3% of lines and 99.4% of branches.

Flat timing
===========

``make flat-timing`` read every level's netlist and SPEF in one session a
mode and corner (about 1.5 minutes on 4 threads):

::

   mode   corner check      WNS ps         TNS ps  untimed  result
   func   SS     setup      -106.0         -708.2        0  FAIL
   func   FF     hold         -0.4           -0.8        0  FAIL
   shift  SS     setup      4496.5            0.0        0  pass
   shift  FF     hold        -16.2          -76.3        0  FAIL

   func_SS   clk       16976 registers  mean   432.5  min   350.2  max   484.1  skew  133.9
   func_SS   clk_axi      98 registers  mean   481.6  min   478.5  max   484.1  skew    5.6
             clk_axi mean less clk mean: 49.1
             tap spread 21.4
   func_FF   clk       16976 registers  mean   259.9  min   205.8  max   288.7  skew   82.9
   func_FF   clk_axi      98 registers  mean   270.2  min   267.6  max   272.1  skew    4.5
             clk_axi mean less clk mean: 10.3
             tap spread 6.1

Insertion stays under the limits (484 ps against 595 ps for clk, 484 ps
against 714 ps for clk_axi, latest register at SS), but the skew at SS and the
extracted tap spread at SS miss. The partition budgets hold on most ports;
three bank inputs take 338.2 ps of their 333 ps share and two resolve inputs
miss hold by 2.1 ps. Each miss is in signoff/pending.

Other checks
============

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_final`` (top)
     - SLVT 6 of 18,812 cells, channels at most 4.32 um, pins in order;
       hold buffers 15.0% of cell area (pending)
   * - scan shift simulation (top with both partitions)
     - twelve chains, every bit arrives; chain 10 changes clock 54 times
       between clk and clk_axi
