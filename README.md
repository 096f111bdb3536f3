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

This is the closure pass, and it is not closed. Run r15 (runs/r15_closure_make.rst)
is an uninterrupted `make signoff` from an empty build folder in a fresh
clone at commit 1cc0656, followed by `make tap-spread` and `make handoff`;
make ended with exit 0. Both partitions give SIGNOFF PASS, and every
database of every level, from the partitions' views to the top's final
netlist and DEF, equals r14's byte for byte (the top's equals r14b's, whose
last two ECO sessions had been run by hand), so the figures below are a
make's from an empty folder. Two later commits change the top's ECO on
trial evidence only: 66454f9 takes the earliest clock leaves later by
threshold voltage on the routed parasitics, and 60e1d0b counts the
partitions' input pins in the last repeater scan. No make from an empty
folder has run at either; their trial figures are given apart below.

On r15 every check of sign-off passes at the top except the two listed in
signoff/pending: the static drop (5.05% VDD / 4.67% VSS against 2.5%, a
tool limitation, below) and the mutant bar (25 of 30 against 26). With its
pending rows as committed, sign-off's verdict at the top is SIGNOFF OPEN,
not PASS. The project's own checks pass at the top except flat timing,
whose misses are all pending rows: the clk skew (105.1 ps at SS against
100), the tap spread (28.7 / 32.3 ps against 20) and the partitions' budgets
(up to 11.3 ps at SS, 8.9 ps of hold at FF).

On r15's route database, with commands as make runs them, the two later
commits gave (trials 1 and 3 of r15): sign-off's slack, electrical and
clocks checks pass (setup +9.0 ps, hold +3.2 ps), clk skew 98.2 ps at SS,
and the banks' budgets at SS met; the tap spread (27.6 / 31.7 ps),
resolve's input budget at SS (11.2 ps) and the hold shares at FF stay open.

| level | sign-off verdict | misses | run |
|---|---|---|---|
| tbuf_resolve | SIGNOFF PASS (release PASS in r12, the same layout) | none | r15 |
| tbuf_bank | SIGNOFF PASS (release PASS in r12, the same layout) | none | r15 |
| tbuf | SIGNOFF OPEN (27 checks passed, 2 open) | static drop 5.05% / 4.67% (limit 2.5%, a tool limitation, pending); mutants 25 of 30 (pending) | r15 |

| target | specification | measured | run |
|---|---|---|---|
| fragments a cycle, conflict-free quads | 8.0 | 8.000 | bench `test=workload` |
| resolve cycles a tile, px_ready high | at most 256 | 256 | bench `test=workload` |
| setup slack at SS, extracted, 5% OCV | 0 or better | resolve +8.6 ps, bank +10.0 ps, top +5.6 ps | r15 |
| hold slack, extracted | 0 or better | resolve +5.3 ps, bank +3.5 ps, top +1.2 ps | r15 |
| clock-pin slew at TT | at most 60 ps | met at every level | r15 |
| partition insertion from the clk pin, SS, extracted | one common insertion | bank 302.4 ps, resolve 300.5 ps | r15 |
| clock insertion, flat, SS | at most 595 ps | 574.0 ps | r15 |
| clock skew, flat, SS and FF | at most 100 ps | 105.1 ps at SS (pending; 98.2 ps in trial 3 at 60e1d0b), 87.2 ps at FF; clk_axi 87.9 and 66.9 ps | r15 |
| H-tree tap spread, SS and FF | at most 20 ps | 28.7 and 32.3 ps in flat timing (pending) | r15 |
| static drop | top 2.5%, partitions 0.5% | bank 0.36%, resolve 0.26%; top 5.05% VDD / 4.67% VSS by sign-off (a tool limitation), 1.18% VDD / 2.07% VSS at the partitions' pins by `make ir-partitions` | r15 |
| utilization | bank 54%, resolve 50% | 57.5%, 54.9% after tree and hold repair | r15 |
| SLVT share | at most 28% of cells | bank 0.1%, resolve 0%, top 0.9% | r15 |
| hold buffers | under 10% of cell area | bank 8.50%, resolve 6.95%, top 8.50% | r15 |
| SRAMs | 32 at the planned four slots | 40 at SLOTS 5 as built | r15 |
| scan chains | twelve, flushed | every bit of all twelve chains arrives (`make scan-sim`) | r15 |
| lines and branches covered | 90% | 99.3%, 99.4% at the top | sign-off coverage |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 at the top (pending) | r15 |

Every figure of the tables comes from r15 (commit 1cc0656) unless it names a
trial; runs/signoff.csv holds sign-off's own. No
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
  on r13c, r14a, r14b and r15 with signoff 1.6d: the same 5.05% / 4.67%. Without the partitions'
  own sign-off runs in the build folder (r13b), sign-off counts no power for
  them and reads 0.36%, which judges nothing.
- Sign-off's bench may not look inside the design, so the SRAM read count
  (tb/tbuf_reads_tb.sv, `make sim-reads`) runs outside sign-off, and the
  mutant of the read enable stuck at 1 survives there. Sign-off's own
  analysis of reads that no output uses did not set that mutant aside (its
  proof reports a difference in its first frame); why was not found.
- The routed H-tree does not keep the clock stage's balance: the bar's arms,
  mostly wire routed on M6 and M7, arrive 25 to 40 ps earlier than the
  estimate on M5's resistance that the clock stage balances on, and the taps
  behind delay cells about 20 ps later (75.5 ps of spread at SS before the
  tap-balance stage in r13b, 28.7 ps in r15's flat timing). After the swaps
  the east arm stays 17 ps ahead of the west one: the bar is one net of three
  pins, and the router branched it 40 um short of the channel, so the west
  arm runs 41 um on M5 and the east arm 43 um on M4 (r15). Two-pin arms
  brought the routed taps to 9.6 / 19.6 ps after the swaps in trial 4 of
  r15, but the tree came about 40 ps later (latest register 593.8 ps against
  595), so they are not adopted. Estimating the top's clock wires with M7's
  resistance was tried on the clock stage alone and not routed.
- The AXI registers on two leaves of the tree lie in two groups 130 um apart,
  which the clock stage's split by halves does not separate; the slow ECO
  session splits those leaves again once extracted (a buffer for each
  group, fed from the driver's input). Splitting them at the clock stage
  by location would need no ECO step; not tried.
- The clk skew at SS (105.1 ps in r15) is set by eleven ingress control
  registers 13 ps ahead of all others on two leaves of the led port tap;
  commit 66454f9 takes them later by threshold voltage (95.7 ps in trial 1),
  not yet in a make from an empty folder.
- The partitions' input pins have no slew limit in their timing views, and
  up to 573 ps of slew at SS reached them in r15; commit 60e1d0b counts them
  in the last repeater scan (trial 3), not yet in a make from an empty
  folder.
- The top's ECO detailed route has met pins without access point (DRT-1231)
  on scan flops and routes their nets again; none occurred in r13 or r14.
- The global router leaves the clock layers (M6 and M7) that the top sets for
  its tree: the trunk and the bar's arms run partly on M2 to M4 (r11); the
  routed taps are balanced again by threshold voltage instead.
- Flat timing counts the top's port delays from a register chosen among all
  levels' registers.
- The four-state simulation models the asynchronous clear of the
  synchronizer cells on the falling edge of the reset only, so its bench
  asserts the resets with an edge at time 0.
- Hand-off views (`make handoff`) and the pin-order files are built from the
  final databases; release 1.0 has not been made, since the top is not
  signed off. The integration notes (doc/integration.rst) give r15's
  figures.
- The route and ECO stage summaries before commit 7db1bd5 timed the
  placement or global-route estimate, not the extracted parasitics; figures
  of earlier runs quoted from those summaries are estimates.

CI (`.ci/run`, 6 to 11 minutes on 8 threads; 378 s in a clean clone with an empty HOME at commit d6e6fa2) runs sign-off's lock, design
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
