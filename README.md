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

This is the closure pass, and it is not closed. Run r19 (runs/r19_closure_make.rst)
is a `make signoff` from an empty build folder in a fresh clone at commit
af0ef77. Its flow and sign-off ran uninterrupted; its project checks were
restarted once, by hand, after a `make tap-spread` started beside the make
had rewritten the partitions' insertion files and the checks' make began
the top's flow again from its clock stage (stopped, the files' dates set
back, then `make signoff-checks`; the final databases are the flow's). Both
partitions give SIGNOFF PASS and equal r17's byte for byte. At r19 the AXI
registers stay in the channel between the west banks and the tap-balance
stage also takes late clock leaves faster (commit af0ef77).

On r19 every check of sign-off passes at the top except the two listed in
signoff/pending: the static drop (5.05% VDD / 4.67% VSS against 2.5%, a
tool limitation, below) and the mutant bar (25 of 30 against 26). With its
pending rows as committed, sign-off's verdict at the top is SIGNOFF OPEN,
not PASS. The project's own checks pass at every level except flat timing,
which now meets the clk insertion (544.8 ps at SS against 595; 606.2 ps in
r17), the skew (94.1 ps at SS and 59.3 ps at FF against 100; 134.5 ps in
r17) and the tap spread (7.8 / 12.9 ps against 20), and misses only rows
that are pending: the partitions' hold shares at FF (resolve 110 inputs by
up to 5.5 ps, one input of each bank by up to 0.6 ps) and resolve's
`line_valid` inputs at SS (7.7 ps over its input share). The cause of
both is the top tree's early-to-late spread, which flat timing counts
against each port share and a partition alone does not see; commit
d04b1fb gives the partition SDCs that spread and takes resolve's line gate
enables past their hold buffers. Those partitions met sign-off's timing
checks when rebuilt alone (trial 3 of r19) and have not been through a
make. `make signoff` at r19 ended with an error in flat timing only
because the insertion and skew rows of signoff/pending had come to pass;
the commit that records r19 removes them, and with it flat timing on r19's
databases reads OPEN.

| level | sign-off verdict | misses | run |
|---|---|---|---|
| tbuf_resolve | SIGNOFF PASS (release PASS in r12, the same layout) | none | r19 |
| tbuf_bank | SIGNOFF PASS (release PASS in r12, the same layout) | none | r19 |
| tbuf | SIGNOFF OPEN (27 checks passed, 2 open) | static drop 5.05% / 4.67% (limit 2.5%, a tool limitation, pending); mutants 25 of 30 (a tool limitation, pending) | r19 |

| target | specification | measured | run |
|---|---|---|---|
| fragments a cycle, conflict-free quads | 8.0 | 8.000 | bench `test=workload` |
| resolve cycles a tile, px_ready high | at most 256 | 256 | bench `test=workload` |
| setup slack at SS, extracted, 5% OCV | 0 or better | resolve +8.6 ps, bank +10.0 ps, top +17.2 ps | r19 |
| hold slack, extracted | 0 or better | resolve +5.3 ps, bank +3.5 ps, top +4.6 ps | r19 |
| clock-pin slew at TT | at most 60 ps | met at every level | r19 |
| partition insertion from the clk pin, SS, extracted | one common insertion | bank 302.4 ps, resolve 300.5 ps | r19 |
| clock insertion, flat, SS | at most 595 ps | 544.8 ps | r19 |
| clock skew, flat, SS and FF | at most 100 ps | 94.1 ps at SS, 59.3 ps at FF; clk_axi 9.9 and 7.7 ps | r19 |
| H-tree tap spread, SS and FF | at most 20 ps | 7.8 and 12.9 ps in flat timing | r19 |
| static drop | top 2.5%, partitions 0.5% | bank 0.36%, resolve 0.26%; top 5.05% VDD / 4.67% VSS by sign-off (a tool limitation), 1.18% VDD / 2.07% VSS at the partitions' pins by `make ir-partitions` | r19 |
| utilization | bank 54%, resolve 50% | 57.5%, 54.9% after tree and hold repair | r19 |
| SLVT share | at most 28% of cells | bank 0.1%, resolve 0%, top 1.4% | r19 |
| hold buffers | under 10% of cell area | bank 8.50%, resolve 6.95%, top 8.09% | r19 |
| SRAMs | 32 at the planned four slots | 40 at SLOTS 5 as built | r19 |
| scan chains | twelve, flushed | every bit of all twelve chains arrives (`make scan-sim`) | r19 |
| lines and branches covered | 90% | 99.3%, 99.4% at the top | sign-off coverage |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 at the top (pending) | r19 |

Every figure of the tables comes from r19 (commit af0ef77); runs/signoff.csv
holds sign-off's own. No
release has been made: release 1.0 waits for a top that is signed off.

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
  on r13c, r14a, r14b, r15, r17 and r19 with signoff 1.6d: the same 5.05% / 4.67%. Without the partitions'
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
  port) and resolve's line gate enables have been built only alone (trial 3
  of r19): the bank's hold buffers then rose to 9.66% of its cell area,
  near the limit of 10%.
- The top's ECO detailed route has met pins without access point (DRT-1231)
  on scan flops and routes their nets again; none occurred in r13 or r14.
- Flat timing counts the top's port delays from a register chosen among all
  levels' registers.
- The four-state simulation models the asynchronous clear of the
  synchronizer cells on the falling edge of the reset only, so its bench
  asserts the resets with an edge at time 0.
- Hand-off views (`make handoff`) and the pin-order files are built from the
  final databases; release 1.0 has not been made, since the top is not
  signed off. The integration notes (doc/integration.rst) give r19's
  figures, with a few of r14b and r15 where the layout facts are the same.
- The route and ECO stage summaries before commit 7db1bd5 timed the
  placement or global-route estimate, not the extracted parasitics; figures
  of earlier runs quoted from those summaries are estimates.

CI (`.ci/run`, 6 to 11 minutes on 8 threads; 402 s in a clean clone with an empty HOME at commit 4711455, beside a layout run) runs sign-off's lock, design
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
