# Tomtit-TBUF

Tomtit-TBUF is the 8x coverage-mask antialiasing tile buffer of a tile-based
GPU shader core, built in ASAP7 at 900 MHz. It keeps five coverage slots for
every pixel of a 32 x 32 tile, merges up to eight fragments a cycle into them,
and resolves each tile into four RGBA8 pixels a cycle for the memory write
path. An AXI4-Lite port holds the clear color, the depth tolerance and the
status. The top level `tbuf` contains four hardened `tbuf_bank` partitions
(two lanes of five 128 x 64 SRAMs each) and one `tbuf_resolve`.

![tbuf routed, four banks around the resolve column and the logic strip along the south edge](runs/tbuf_final_small.png)

## Status

This is the closure pass. The latest run, r22 (runs/r22_closure_make.rst),
is one uninterrupted `make signoff` from an empty build folder in a fresh
clone at commit 8b6c2d0, whose checkout moved on to commit bac6015 (a
change of signoff/pending alone, which no flow stage reads) before its
sign-off and checks began; it ended with exit 2, on flat timing. Both
partitions give SIGNOFF PASS. The top gives SIGNOFF OPEN: every check
passes but the two rows that signoff/pending holds as tool limitations,
the static drop and the mutant bar, so the top is not signed off and no
release has been made (`signoff run --release` allows nothing open). The
project's own checks pass but one: flat timing finds two partition scan
inputs over their setup share at SS in func, `u_resolve/scan_in[1]` by
8.3 ps and `u_bank3/scan_in[0]` by 0.2 ps (pending, with their cause: the
top brings about 260 ps of slew to those pins, and the partitions time
their inputs at a BUFx2's). Run again with those two rows, flat timing
reads OPEN on them alone. `signoff run --release` on r22's results (each
with its own output folder) gives SIGNOFF PASS for tbuf_bank (30 checks
passed) and tbuf_resolve (28), and SIGNOFF FAIL for tbuf (28 passed;
failed ir and mutants, the two tool rows).

What r22 closed, open in r21: resolve's final utilization, 53.5% against
the band of 50 +/- 5 (55.2% in r21), with delay cells for its hold repair
and the plain buffers for the nets that they leave (commit 8b6c2d0).

| level | sign-off verdict | misses | run |
|---|---|---|---|
| tbuf_resolve | SIGNOFF PASS (27 checks passed) | none | r22 |
| tbuf_bank | SIGNOFF PASS (29 checks passed) | none | r22 |
| tbuf | SIGNOFF OPEN (27 checks passed), not signed off | static drop 5.05% / 4.67% (limit 2.5%) and mutants 25 of 30 (bar 26), both tool limitations (pending; stand-ins under Open items) | r22 |

| target | specification | measured | run |
|---|---|---|---|
| fragments a cycle, conflict-free quads | 8.0 | 8.000 | bench `test=workload` |
| resolve cycles a tile, px_ready high | at most 256 | 256 | bench `test=workload` |
| setup slack at SS, extracted, 5% OCV | 0 or better | resolve +14.6 ps, bank +13.2 ps, top +13.7 ps | r22 |
| hold slack, extracted | 0 or better | resolve +5.5 ps, bank +2.4 ps, top +4.3 ps | r22 |
| clock-pin slew at TT | at most 60 ps | met at every level | r22 |
| partition insertion from the clk pin, SS, extracted | one common insertion | bank 303.1 ps, resolve 303.8 ps | r22 |
| clock insertion, flat, SS | at most 595 ps | 563.0 ps | r22 |
| clock skew, flat, SS and FF | at most 100 ps | 94.8 ps at SS, 60.6 ps at FF; clk_axi 8.7 and 7.3 ps | r22 |
| H-tree tap spread, SS and FF | at most 20 ps | 7.3 and 17.0 ps in flat timing | r22 |
| partition port budgets, flat | each share kept | every hold share kept at FF in every mode (closest: 6.5 ps to spare); setup shares kept but two scan inputs at SS in func, 8.3 and 0.2 ps over (pending) | r22 |
| static drop | top 2.5%, partitions 0.5% | top 5.05% VDD / 4.67% VSS by sign-off (a tool limitation), 1.18% VDD / 2.07% VSS at the partitions' pins by `make ir-partitions`; the partitions' own checks pass | r22 |
| utilization | bank 54%, resolve 50% | 57.8%, 53.5% after tree and hold repair (each within its band of 5 points) | r22 |
| SLVT share | at most 28% of cells | bank 0.1%, resolve 0.0%, top 1.1% | r22 |
| hold buffers | under 10% of cell area | bank 9.66%, resolve 4.57%, top 8.27% | r22 |
| SRAMs | 32 at the planned four slots | 40 at SLOTS 5 as built | r22 |
| scan chains | twelve, flushed | every bit of all twelve chains arrives (`make scan-sim`) | r22 |
| lines and branches covered | 90% | 99.3%, 99.4% at the top | sign-off coverage, r22 |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 at the top (a tool limitation, pending) | r22 |

Every figure of the tables comes from r22 (built from commit 8b6c2d0, the
same files as bac6015); runs/signoff.csv holds sign-off's own. No release
has been made: release 1.0 waits for a top that sign-off passes, which the
two tool rows prevent, and for flat timing without the two scan input
shares.

RTL freeze: the routed runs of this pass called for no RTL change, so the
RTL is frozen as it stands at commit d144c56, the last commit that changed
it. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit. CI runs coverage from the freeze on.

## Tools

The project needs the installed tools of an ASAP7 flow machine: Yosys (with
read_slang), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3,
rumur (for `make model`) and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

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
| `make scan-sim LEVEL=tbuf` | flushes a pattern through every scan chain of a level's final netlist |
| `make check-final LEVEL=tbuf` | SLVT share, hold-buffer area, utilization, channels and pin order of a final database |
| `make flat-timing` | every level's final netlist and SPEF in one timing session, func, shift and capture, SS and FF |
| `make ir-partitions` | the top's static drop with each partition's current spread over its via landings |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF and SDCs of every finished level, in build/handoff |
| `make tap-spread` | the top's tap arrivals, spread and AXI clock at SS, TT and FF |
| `make sim-reads` | the SRAM read count of the workload against the reference model |
| `make signoff` | every level to GDS, `signoff run` of each, and the checks above (hours, outside CI) |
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
  on r13c, r14a, r14b, r15, r17, r19, r20 and r21 with signoff 1.6d: the same 5.05% / 4.67%. Without the partitions'
  own sign-off runs in the build folder (r13b), sign-off counts no power for
  them and reads 0.36%, which judges nothing.
- The mutant bar (25 of 30 caught against 26) is open as a tool
  limitation. The one survivor over the bar, a lane's slot SRAM read enable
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
  timing (r20 to r22), and cost area: the bank's hold buffers are 9.66% of
  its cell area, near the limit of 10%. Resolve's hold repair uses delay
  cells (HB1xp67 to HB4xp67) and then the plain buffers for the nets that
  they leave (commit 8b6c2d0), which brought its final utilization from
  55.2% (r21) to 53.5% (r22), inside its band of 50 +/- 5.
- The bank's route stage keeps M5 signal wires off the strip from 0.04 to
  0.40 um inside each slot SRAM's pin edge, as obstructions that stay in its
  database: the router had dropped a via from an M5 track there into the
  SRAM's M4 obstruction (r20's short). The bank has routed clean with it
  once (r21 and its trial).
- ECO detailed routing meets pins without access point (DRT-1231) on scan
  flops: the bank's ECO did in r21, on a net that it had not changed. Such a
  pin's net loses its wires and detailed routing starts again in a new
  session (flow/eco.sh); run again in the same session, the router kept the
  first run's partial work and stopped at 244 violations (trial 3 of r20).
- The top's slew session moves nets that it does not change, and in r21 its
  routing took scan_out[3] from +5.9 to -8.7 ps at SS (the flow's
  summary); the second slew session's threshold-voltage step mended it
  (+5.4 ps). Each later session can move such a net again; the hold session
  runs at FF alone and does not time SS.
- The top does not bound the slew at the partitions' input pins below the
  320 ps limit, and sign-off does not judge those pins, since the
  partitions' timing views give them no limit. A timing session of r22's
  final top at SS (outside the repository) read 108 partition input pins
  over 150 ps and one over the limit: `u_bank3/scan_in[1]` at 381.8 ps. The
  top's slew sessions count partition pins only when they run with a
  margin (7_eco_slew does, at 5%), and the second slew session, at no
  margin, and the hold session after it do not look at them. The same
  slew is the cause of the two scan input shares over budget in flat
  timing.
- Flat timing counts the top's port delays from a register chosen among all
  levels' registers.
- The four-state simulation models the asynchronous clear of the
  synchronizer cells on the falling edge of the reset only, so its bench
  asserts the resets with an edge at time 0.
- Hand-off views (`make handoff`) and the pin-order files are built from the
  final databases; release 1.0 has not been made, since the top is not
  signed off. The integration notes (doc/integration.rst) give r19's
  figures (r22's open items are listed there too), with a few of r14b and r15 where the layout facts are the same.
- The route and ECO stage summaries before commit 7db1bd5 timed the
  placement or global-route estimate, not the extracted parasitics; figures
  of earlier runs quoted from those summaries are estimates.

CI (`.ci/run`, 6 to 13 minutes on 8 threads; 495 s in a clean clone with an empty HOME at commit bf5bf45, 957 s at commit 6cd6c3c at the lowest priority beside a flow run, 521 s at commit 78e91c7, 774 s at commit 98a98d0 beside the release-bar runs and a trial) runs sign-off's lock, design
and bench checks at every level, mutants and coverage at the top, the
four-state simulation and its planted fault, the SRAM read count's planted
fault, the flow through placement of
both partitions and synthesis of the top, `signoff run --early` at every
level, the floorplan check on both placed partitions, and the planted faults
of the floorplan check and of the placement stage's constraint check.
`make signoff` runs outside CI. The planted faults of the scan shift
simulation, the final layout check and flat timing (`make scan-sim-fault`,
`check-final-fault`, `flat-timing-fault`, `flat-timing-capture-fault`) each
failed their check when they were written, and run outside CI too.
