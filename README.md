# Tomtit-TBUF

Tomtit-TBUF is the 8x coverage-mask antialiasing tile buffer of a tile-based
GPU shader core, built in ASAP7 at 900 MHz. It keeps five coverage slots for
every pixel of a 32 x 32 tile, merges up to eight fragments a cycle into them,
and resolves each tile into four RGBA8 pixels a cycle for the memory write
path. An AXI4-Lite port holds the clear color, the depth tolerance and the
status. The top level `tbuf` contains four hardened `tbuf_bank` partitions
(two lanes of five 128 x 64 SRAMs each) and one `tbuf_resolve`.

[![tbuf of release 1.1 as routed in run r24, four banks around the resolve column, the channel between the bank rows with the ECO's cells, and the logic strip along the south edge](runs/tbuf_eco_final_small.png)](runs/tbuf_eco_final.png)

*The top of release 1.1 as routed in run r24 (323.3 x 165.8 um), drawn by
`make picture PICTURE_DIR=build/tbuf_eco` with the M8 and M9 supply mesh
hidden and the metals below it dimmed. The four `tbuf_bank` partitions
(`u_bank0` to `u_bank3`, white frames) each hold a row of ten slot SRAMs
(orange), and `u_resolve` is the column between them. The top's own logic
(blue) fills the channel between the bank rows and the strip along the
south edge. The 15 cells that the release 1.1 ECO added (red) lie in the
channel, from the sequencer's credit logic in the east to the AXI read data
register in the west. The clock H-tree (yellow) starts at the `clk` pin in
the middle of the south edge. Its trunk runs along the strip to the taps of
resolve and the logic, and from the bar one wire rises to the channel and
runs west and east along it to the taps of the bank pairs. The tree's wires
on M6 and M7 are drawn wide, and its lower wires, delay pads and leaf
buffers' nets thin. Below the south edge are the fragment pins (green),
`clk` and the pixel pins (magenta). runs/tbuf_final.png shows release 1.0
(run r23) the same way.*

## Status

Release 1.1 is run r24 (runs/r24_release_make.rst): one uninterrupted
`make signoff` from an empty build folder in a fresh clone. It rebuilt every
level of release 1.0 equal to r23 (the same route and final databases, LEFs
and timing views byte for byte) and then made the release 1.1 ECO on the 1.0
top. The run started at commit 3401b76, and its checkout was moved on to the
commits that wrote the ECO stage (0bac994) and the ECO's pending rows
(f346658) while the 1.0 levels were built; no file that a 1.0 stage reads
changed (runs/r24_release_make.rst lists the moves).

Release 1.1 adds STATUS bit 4, PX_PENDING, high while a beat of a resolved
tile has not yet been transferred on the pixel link, so that a driver can
tell from STATUS when the block holds no fragment and no pixel. It is a
functional ECO on the routed 1.0 top (`make eco`, eco/): the 1.0 RTL, bench
and flow scripts are unchanged, the change is a patch set in eco/ applied to
a copy, and the ECO adds 15 cells (12 of the new cone and 3 repeaters on its
longest net), removes 3 and reroutes 97 nets. Ports, pins, pin order,
outline, clock tree and the placement of every other 1.0 cell are unchanged
(sign-off's frozen check), and the ECO's netlist is proved equal to the
patched RTL's synthesis.

- Signed off: `tbuf_bank` and `tbuf_resolve`, unchanged from release 1.0
  (SIGNOFF PASS).
- Not signed off: the top of release 1.0 (`tbuf`) and of release 1.1
  (`tbuf_eco`, the ECO). Each gives SIGNOFF OPEN: every check passes but
  the two rows that signoff/pending holds as limitations of the `signoff`
  command, the static drop (5.05% VDD / 4.67% VSS against 2.5%) and the
  mutant bar (25 of 30 caught against 26). `signoff run --release`, which
  leaves nothing open, fails the ECO on those two rows alone (SIGNOFF FAIL,
  29 checks passed), as it failed the 1.0 top in r23. Each row has a
  stand-in check of the project's own, which passes on both tops (see Open
  items).
- The project's own checks all pass on both tops: flat timing of the three
  levels in func, shift and capture at SS and FF (every partition budget
  kept), check_final, the scan shift simulation of all twelve chains,
  `make ir-partitions`, the four-state reset simulation on the RTL and on
  the routed netlists, the ECO's own timing check of its changed endpoint
  and nets, and the release 1.1 bench on the patched sources.

| level | sign-off verdict | misses | run |
|---|---|---|---|
| tbuf_resolve | SIGNOFF PASS (27 checks passed) | none | r24 |
| tbuf_bank | SIGNOFF PASS (29 checks passed) | none | r24 |
| tbuf, release 1.0 | SIGNOFF OPEN (27 checks passed), not signed off | static drop 5.05% / 4.67% (limit 2.5%) and mutants 25 of 30 (bar 26), both tool limitations (pending; stand-ins under Open items) | r24 |
| tbuf_eco, release 1.1 | SIGNOFF OPEN (28 checks passed), not signed off | the same two tool rows, with the same figures | r24 |

The targets, for the top of release 1.1 (the ECO) and the partitions:

| target | specification | measured | run |
|---|---|---|---|
| fragments a cycle, conflict-free quads | 8.0 | 8.000 | bench `test=workload` on the patched sources |
| resolve cycles a tile, px_ready high | at most 256 | 256 | bench `test=workload` on the patched sources |
| setup slack at SS, extracted, 5% OCV | 0 or better | resolve +14.6 ps, bank +13.2 ps, top +10.5 ps (+11.2 ps in 1.0) | r24 |
| hold slack, extracted | 0 or better | resolve +5.5 ps, bank +2.4 ps, top +3.6 ps (+4.3 ps in 1.0) | r24 |
| clock-pin slew at TT | at most 60 ps | met at every level | r24 |
| partition insertion from the clk pin, SS, extracted | one common insertion | bank 303.1 ps, resolve 303.8 ps | r24 |
| clock insertion, flat, SS | at most 595 ps | 562.2 ps | r24 |
| clock skew, flat, SS and FF | at most 100 ps | 94.1 ps at SS, 59.9 ps at FF; clk_axi 8.7 and 7.3 ps | r24 |
| H-tree tap spread, SS and FF | at most 20 ps | 7.4 and 16.2 ps in flat timing | r24 |
| partition port budgets, flat | each share kept | every setup and hold share kept in every mode (closest: 8.2 ps to spare in setup at SS, 6.5 ps in hold at FF) | r24 |
| static drop | top 2.5%, partitions 0.5% | top 5.05% VDD / 4.67% VSS by sign-off (a tool limitation), 1.18% VDD / 2.07% VSS at the partitions' pins by `make ir-partitions`; the partitions' own checks pass | r24 |
| utilization | bank 54%, resolve 50% | 57.8%, 53.5% after tree and hold repair (each within its band of 5 points) | r24 |
| SLVT share | at most 28% of cells | bank 0.1%, resolve 0.0%, top 1.0% | r24 |
| hold buffers | under 10% of cell area | bank 9.66%, resolve 4.57%, top 8.26% | r24 |
| SRAMs | 32 at the planned four slots | 40 at SLOTS 5 as built | r24 |
| scan chains | twelve, flushed | every bit of all twelve chains arrives (`make scan-sim`) | r24 |
| lines and branches covered | 90% | 99.3% of lines, 99.4% of branches at the top, on the patched sources | sign-off coverage, r24 |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 at the top (a tool limitation, pending) | r24 |
| size of the ECO | the plan's goals: at most 20 cells added, 10 removed, 150 nets rerouted | 15 added, 3 removed, 97 rerouted | r24 |

Every figure of the tables comes from r24, whose build is that of commit
f346658 (the commits after it change documents and run records alone);
runs/signoff.csv holds sign-off's own. Release 1.0 was run r23 and is
rebuilt exactly by r24.

The release is made with the tops' two tool rows open: each is a
limitation of the `signoff` command, which the project neither changes nor
works round, and neither top is signed off until the command can judge it.

RTL freeze: the routed runs of this pass called for no RTL change, so the
RTL is frozen as it stands at commit d144c56, the last commit that changed
it. Release 1.1 changes the RTL only through eco/rtl.patch, for the STATUS
bit that the chip's driver asks for, and rtl/ stays as released in 1.0. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit. CI runs coverage from the freeze on.

## Tools

The project needs the installed tools of an ASAP7 flow machine: Yosys (with
read_slang), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python
3.11 or newer, rumur (for `make model`) and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed
off.

The Python scripts use the standard library (tomllib is why 3.11 is needed)
and the packages below. No other package is imported by the build or the
checks.

| package | imported by | comes from |
|---|---|---|
| numpy | scripts/ir_partitions.py (`make ir-partitions`, part of `make signoff`) | PyPI. The flow machine's `python3` has it, and `make ir-partitions` installs it with pip when it or scipy is missing |
| scipy | scripts/ir_partitions.py | PyPI, installed with pip by `make ir-partitions` (its step `ir-solver`) when missing, because the flow machine's `python3` does not have it |
| odb | scripts/pin_order.py (`make handoff`, `make check-final`) | OpenROAD, run as `openroad -python`; it is not a PyPI package |
| pya | scripts/layout_picture.py (`make picture`) and the platform's def2stream.py, which flow/gds.sh runs to write the GDS | KLayout, run as `klayout -zz` |

flow/gds.sh also runs the platform's generate_klayout_tech.py with
`$PYTHON_EXE` (or `python3`), which needs the standard library alone.

## Use

| command | what it does |
|---|---|
| `make sim` | builds the bench with Verilator and runs every bench run |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the Murphi models of the lane pipeline and the tile sequence |
| `make place LEVEL=tbuf_bank` | synthesis, floorplan, power grid and placement of one level |
| `make gds LEVEL=tbuf_bank` | the same level on through clock tree, routing, hold ECO and GDS |
| `make partition-tbuf_bank` | a partition to GDS with its LEF and timing views (`make signoff` builds both partitions side by side) |
| `make abstract LEVEL=tbuf_bank` | a routed partition's LEF and its SS, FF and TT timing views for the top |
| `make xsim` | the four-state reset simulation in Icarus |
| `make xsim-gates` | the same simulation on the routed netlists of the top and its partitions, with the kit's cell models (`make xsim-gates-fault`: its planted fault) |
| `make scan-sim LEVEL=tbuf` | flushes a pattern through every scan chain of a level's final netlist |
| `make check-final LEVEL=tbuf` | SLVT share, hold-buffer area, utilization, channels and pin order of a final database |
| `make check-untimed` | counts the register data pins that the committed SDC of each level and mode leaves without a setup or a hold check, on the placed partitions and the synthesized top (`UNTIMED_STAGE=final`: on every level's final database; `make check-untimed-fault`: its planted fault) |
| `make flat-timing` | every level's final netlist and SPEF in one timing session, func, shift and capture, SS and FF |
| `make ir-partitions` | the top's static drop with each partition's current spread over its via landings |
| `make eco` | the release 1.1 ECO on the routed 1.0 top, into build/tbuf_eco (needs the 1.0 levels built) |
| `make eco-sim` | the release 1.1 bench on the patched sources (`make eco-sim-fault`: its two planted faults of the new bit) |
| `make eco-checks` | the project's checks on the ECO's database; `make eco-signoff`: its sign-off |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlists, one SPEF at nominal RC and SDCs of every finished level, in build/handoff: release 1.1, with the ECO's top (`HANDOFF_TOP_DIR=build/tbuf` gives the 1.0 top's) |
| `make picture` | the top's layout pictures, runs/tbuf_final.png and runs/tbuf_final_small.png (`PICTURE_DIR=build/tbuf_eco` draws the ECO's top, into runs/tbuf_eco_final.png) |
| `make tap-spread` | the top's tap arrivals, spread and AXI clock at SS, TT and FF |
| `make sim-reads` | the SRAM read count of the workload against the reference model |
| `make signoff` | every level of release 1.0 to GDS, then the ECO, `signoff run` of each, and the checks above (hours, outside CI) |
| `make ci` | the test command of CI (`.ci/run` calls it) |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification: plan, interface, design review |
| rtl/ | SystemVerilog RTL, one module a file |
| sim/ | the project's own SRAM and kit cell models for simulation |
| tb/, tests/cases/ | testbench and its generated vectors |
| model/ | reference model, vector generator, Murphi models |
| flow/ | Yosys and OpenROAD scripts, one a stage; SDCs in flow/sdc |
| signoff/ | sign-off configuration; the limits files are the specification's |
| scripts/ | the project's own checks |
| eco/ | release 1.1: the patches of the 1.0 sources, the ECO's scripts and its bench faults |
| designs/ | the partitions' and the ECO's design files for sign-off |
| runs/ | run table and run records |

## Open items

Every sign-off miss and every miss of the project's own checks is listed in
signoff/pending with its figure. Beyond those rows:

- Sign-off's static drop at the top attaches each partition's whole current
  to one point of each of its supply straps, the point nearest the
  partition's centre (seen in the network that OpenROAD's `write_pg_spice`
  writes), so its figure is mostly the partition's own 0.12 um M5 strap
  between that point and the top's nearest via stack. That part is the
  partition's own drop, which its sign-off judges (0.36% in the bank). The
  row stays open as a tool limitation, and `make ir-partitions`
  (scripts/ir_partitions.py) stands in: the same network and powers with each
  partition's current spread over the via stacks that land on its pins. It
  reproduces sign-off's figure exactly when it keeps sign-off's attachment,
  and its planted faults (`make ir-partitions-fault`) fail it. Tried again
  on r13c, r14a, r14b, r15, r17, r19, r20, r21, r22, r23 and r24 (both
  tops) with signoff 1.6d: the same 5.05% / 4.67%. Without the partitions'
  own sign-off runs in the build folder (r13b), sign-off counts no power for
  them and reads 0.36%, which judges nothing.
- The mutant bar (25 of 30 caught against 26) is open as a tool
  limitation, at the top of release 1.0 and on the ECO's patched sources,
  whose draw is the same. The one survivor over the bar, a lane's slot SRAM read enable
  stuck at 1, adds reads whose data nothing uses: simulated beside the
  unchanged design on the same inputs (the bench runs and 10 million random
  cycles with resets, a one-off comparison that is not kept), it changed no
  output with scan_en at 0, and px_data only with scan_en at 1, where the
  clock gates open. Sign-off's help sets such a mutant aside for macros with
  the pin names of a kit's RAM (fakeram, OpenRAM, IHP); the slot SRAM is
  ASAP7's own fakeregfile_128x64, whose pins are none of those, and sign-off
  reports a difference in the proof's first frame. A top bench that counted
  the SRAM reads through a bind into the SRAM model caught it (26 of 30,
  trial 1 of r20), and sign-off's design check failed that bench, since it
  reaches inside the design. The read-count bench (tb/tbuf_reads_tb.sv,
  `make sim-reads`, part of `make sim`) stands in outside sign-off, and its
  planted fault (`make sim-reads-fault`, in CI) fails it. The other four
  survivors, in the popcount ranking, change nothing that replacement can
  meet at five slots (signoff/pending gives the argument).
- The routed H-tree does not keep the clock stage's balance: the clock
  stage balances the taps on an estimate with M5's resistance, and routed,
  the taps spread over 30.2 ps at SS before the tap-balance stage in r19
  (75.5 ps in r13b). The stage's threshold-voltage swaps bring them to 9.6 /
  11.0 ps, and flat timing reads 7.8 / 12.9 ps (r19). The global router
  keeps the top's clock layers (M6 and M7) for neither the trunk nor the
  bar (r11, r15), so the route stage gives those two nets guides of its own
  (commits 8bea087 and 922e634).
- The clock stage's tree builder moves the AXI clock mux, which the H-tree
  script places beside the divider at the clock root, to the root of the
  AXI registers' tree in the channel (seen in a replay of the clock stage,
  trial 1 of r19), so the divider flop's output drives about 115 um of wire
  to the mux (124 ps of slew at SS, r17 trial 2). The pad of the divider's
  branch takes the delay into account; not changed.
- The early-leaf step of the tap-balance stage follows the latest register:
  in r19 it took 13 leaves of the ingress later (17 swaps), which narrows
  the lead that the fragment inputs' hold relies on; the top's hold buffers
  were 8.09% of its cell area. The late-leaf step made no swap in r19.
- The partition SDCs of commit d04b1fb (the top tree's spread at every
  port) and resolve's line gate enables close every port budget in flat
  timing (r20 to r23), and cost area: the bank's hold buffers are 9.66% of
  its cell area, near the limit of 10%. Resolve's hold repair uses delay
  cells (HB1xp67 to HB4xp67) and then the plain buffers for the nets that
  they leave (commit 8b6c2d0), which brought its final utilization from
  55.2% (r21) to 53.5% (r22), inside its band of 50 +/- 5.
- The bank's route stage keeps M5 signal wires off the strip from 0.04 to
  0.40 um inside each slot SRAM's pin edge, as obstructions that stay in its
  database: the router had dropped a via from an M5 track there into the
  SRAM's M4 obstruction (r20's short). The bank has routed clean with it
  in r21, and r22 and r23 repeat r21's layout byte for byte.
- ECO detailed routing meets pins without access point (DRT-1231) on scan
  flops: the bank's ECO did in r21 to r23, on a net that it had not
  changed, and resolve's in r22 and r23. Such a
  pin's net loses its wires and detailed routing starts again in a new
  session (flow/eco.sh); run again in the same session, the router kept the
  first run's partial work and stopped at 244 violations (trial 3 of r20).
- The top's slew session moves nets that it does not change, and in r21 its
  routing took scan_out[3] from +5.9 to -8.7 ps at SS (the flow's
  summary); the second slew session's threshold-voltage step mended it
  (+5.4 ps). Each later session can move such a net again; the hold session
  runs at FF alone and does not time SS.
- Sign-off does not judge the slew at a partition's input pin, since the
  partitions' timing views give those pins no limit, and each partition
  times its inputs as driven by a BUFx2 at the pin. The top's slow ECO
  sessions bound it at 150 ps at SS (commit 754e2d1); the hold session
  after them runs at FF and does not look at it. A timing session of r23's
  final top at SS (outside the repository, not part of any check) read no
  partition input pin over 150 ps and 28 over 120 ps. The repeater step
  places each repeater halfway in a straight line between driver and
  loads, not along the route, so a net that runs along the strip and up a
  channel took two sessions to come under the bound
  (`u_bank3/scan_in[1]`, runs/r23_closure_make.rst).
- Flat timing counts the top's port delays from a register chosen among all
  levels' registers.
- The four-state simulation models the asynchronous clear of the
  synchronizer cells on the falling edge of the reset only, so its bench
  asserts the resets with an edge at time 0.
- Hand-off views (`make handoff`) are built from the final databases of
  r24, the release run of 1.1, with the ECO's top; the views are not
  committed. The integration notes (doc/integration.rst) give r24's
  figures. build/handoff holds one top at a time: clear build/handoff/tbuf
  before you switch `HANDOFF_TOP_DIR`, since its views are newer than
  either database. The one SPEF of each level is named for nominal RC
  (`_rcnom`) because the platform's extraction rules are a single set that
  names no corner; that the set is nominal is an inference. The top's FF
  session of the hand-off Liberty reports a hold WNS of -1.0 ps where
  sign-off reads +3.6 ps (+4.3 ps in 1.0), and `write_timing_model` writes
  the two `axi_clk` arcs of the top in no fixed order; neither was looked
  into further.
- The ECO (release 1.1, r24): the detailed router reroutes neighbours of
  the changed nets, 59 besides the ECO's own 38, which took the worst setup
  path at SS from +11.15 to +10.54 ps and the worst hold, now
  `clear_color[2]_reg` to `tile_count[6]_reg` in shift and capture at FF,
  from +4.27 to +3.6 ps. The cone copy reuses a gate of the routed
  netlist only where the new synthesis has the same structure, so part of
  the address decode, which the new synthesis builds differently, is
  copied (3 OR3 gates) beside the old one.
- The ECO's bench: sign-off takes at most twelve bench runs, so the
  release 1.1 sequence (held `px_ready`, partial release, resets in mid
  drain, sweeps of the read against beat 255 and into RESOLVE) runs at the
  end of the registers run. The patched bench finds its vectors beside its
  own source file (`` `__FILE__ ``), so a bench compiled by a relative path
  in one folder and run from another misses them, and fails. No mutant of
  sign-off's draw falls in the STATUS change, and a bit that falls one edge
  late passes the bench, which accepts either value at the edge of a
  change as the interface allows; the bench's two planted faults of the
  new bit are caught (`make eco-sim-fault`, in CI). test_mode is never 1
  in the bench, as in release 1.0.
- The four-state simulation on the routed netlists (`make xsim-gates`)
  leaves the reset chain unknown until the bench's unknown `scan_en` goes
  low in cycle 8, since the scan flops then select an unknown input; the
  top is reset by cycle 13, where checking starts. Its planted fault finds
  the driver of `u_egress.out_valid_q_reg`'s D input by the 1.0 netlist's
  structure.
- The route and ECO stage summaries before commit 7db1bd5 timed the
  placement or global-route estimate, not the extracted parasitics; figures
  of earlier runs quoted from those summaries are estimates.

CI (`.ci/run`, 6 to 13 minutes on 8 threads; 495 s in a clean clone with an empty HOME at commit bf5bf45, 957 s at commit 6cd6c3c at the lowest priority beside a flow run, 521 s at commit 78e91c7, 774 s at commit 98a98d0 beside the release-bar runs and a trial, 452 s at commit d9d35db beside the top's release bars, 406 s at commit e98aad6, 715 s at commit f346658 at a lower priority beside run r24, 547 s at commit 6ad4db3 beside the ECO's release bars) runs sign-off's lock, design
and bench checks at every level, mutants and coverage at the top of release
1.0 and on the ECO's patched sources, the release 1.1 bench and its two
planted faults of the new bit, the
four-state simulation and its planted fault, the SRAM read count's planted
fault, the flow through placement of
both partitions and synthesis of the top, `signoff run --early` at every
level, the floorplan check on both placed partitions, and the planted faults
of the floorplan check and of the placement stage's constraint check.
`make signoff` runs outside CI. The planted faults of the scan shift
simulation, the final layout check and flat timing (`make scan-sim-fault`,
`check-final-fault`, `flat-timing-fault`, `flat-timing-capture-fault`) each
failed their check when they were written, and run outside CI too, as do
those of the gate-level four-state simulation (`make xsim-gates-fault`)
and of the ECO's timing check (`make eco-check-fault`, part of
`make eco-checks`).
