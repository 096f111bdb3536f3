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

This is the closure pass, and it is not closed. Run r13 (runs/r13_closure_make.rst)
is the first uninterrupted `make signoff` from an empty build folder, at
commit 5d4ca17 (r13a): both partitions give SIGNOFF PASS, equal to r12's
byte for byte. Its top could not be signed off, because the clock tree named
nets like instances, which sign-off's netlist reader refuses; fixed at
95f6967. The top was then rebuilt from its clock stage on the same
partitions and placement (r13b, commit 95f6967), and its last ECO session
run again with a step of its own for slow clock leaves and near-limit slews
(r13c, commit eaabbae). These two steps ran in copies of r13a's build folder,
not in a new make from an empty folder. Commits 7db1bd5 and 5ca1e30 also
changed scripts that the partitions read (the stage summaries now time the
extracted SPEF; the ECO runs named steps whose default is the old
sequence), so make at this commit builds the partitions again; by the
scripts their cells and wires stay the same, which no run has shown.

On r13c every check of sign-off passes at the top except two that are listed
in signoff/pending: the static drop (5.05% VDD / 4.67% VSS against 2.5%, a
tool limitation, below) and the mutant bar (25 of 30 against 26). With its
pending rows as committed, sign-off's verdict at the top is SIGNOFF OPEN,
not PASS. The project's own flat timing still misses the tap spread, the
partitions' budgets by up to 11.2 ps, and, since r13c's clock-leaf buffers,
the clk skew (136.5 ps at SS against 100) and insertion (598.3 against
595 ps); each is a row of signoff/pending.

| level | sign-off verdict | misses | run |
|---|---|---|---|
| tbuf_resolve | SIGNOFF PASS (release PASS in r12, the same layout) | none | r13 |
| tbuf_bank | SIGNOFF PASS (release PASS in r12, the same layout) | none | r13 |
| tbuf | SIGNOFF OPEN (27 checks passed, 2 open) | static drop 5.05% / 4.67% (limit 2.5%, a tool limitation, pending); mutants 25 of 30 (pending) | r13c |

| target | specification | measured | run |
|---|---|---|---|
| fragments a cycle, conflict-free quads | 8.0 | 8.000 | bench `test=workload` |
| resolve cycles a tile, px_ready high | at most 256 | 256 | bench `test=workload` |
| setup slack at SS, extracted, 5% OCV | 0 or better | resolve +8.6 ps, bank +10.0 ps, top +7.1 ps | r13, r13c |
| hold slack, extracted | 0 or better | resolve +5.3 ps, bank +3.5 ps, top +3.8 ps | r13, r13c |
| clock-pin slew at TT | at most 60 ps | met at every level (top: 10 AXI registers at 82.9 ps in r13b, met after r13c's clock-leaf buffers) | r13, r13c |
| partition insertion from the clk pin, SS, extracted | one common insertion | bank 302.4 ps, resolve 300.5 ps | r13 |
| clock skew, flat, SS and FF | at most 100 ps | 136.5 ps at SS, 88.5 ps at FF (pending) | r13c |
| H-tree tap spread, SS and FF | at most 20 ps | 24.0 and 28.1 ps in flat timing (pending) | r13c |
| static drop | top 2.5%, partitions 0.5% | bank 0.36%, resolve 0.26%; top 5.05% VDD / 4.67% VSS by sign-off (a tool limitation), 1.18% VDD / 2.07% VSS at the partitions' pins by `make ir-partitions` | r13, r13c |
| utilization | bank 54%, resolve 50% | 57.5%, 54.9% after tree and hold repair | r13 |
| SLVT share | at most 28% of cells | bank 0.1%, resolve 0%, top 0.9% | r13, r13c |
| hold buffers | under 10% of cell area | bank 8.50%, resolve 6.95%, top 8.43% | r13, r13c |
| SRAMs | 32 at the planned four slots | 40 at SLOTS 5 as built | r13 |
| scan chains | twelve, flushed | every bit of all twelve chains arrives (`make scan-sim`) | r13, r13c |
| lines and branches covered | 90% | 99.3%, 99.4% at the top | sign-off coverage |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 at the top (pending) | r13c |

The figures of the partitions come from r13a (runs/signoff.csv holds
sign-off's own), those of the top from r13c (commit eaabbae) unless named
otherwise. No release has been made: release 1.0 waits for a top that is
signed off.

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
  on r13c with signoff 1.6d: the same 5.05% / 4.67%. Without the partitions'
  own sign-off runs in the build folder (r13b), sign-off counts no power for
  them and reads 0.36%, which judges nothing.
- Sign-off's bench may not look inside the design, so the SRAM read count
  (tb/tbuf_reads_tb.sv, `make sim-reads`) runs outside sign-off, and the
  mutant of the read enable stuck at 1 survives there.
- The routed H-tree does not keep the clock stage's balance: the bar's arms,
  mostly wire routed on M6 and M7, arrive 25 to 40 ps earlier than the
  estimate on M5's resistance that the clock stage balances on, and the taps
  behind delay cells about 20 ps later (75.5 ps of spread at SS before the
  tap-balance stage, 24.0 ps after it and in flat timing). Estimating the
  top's clock wires with M7's resistance was tried on the clock stage alone
  and not routed.
- The AXI registers on two leaves of the tree lie in two groups 130 um apart;
  the last ECO session's buffers bring their clock-pin slew under 60 ps but
  put them about 24 ps late, which sets the flat clock skew and insertion
  misses of r13c.
- The top's ECO detailed route has met pins without access point (DRT-1231)
  on scan flops and routes their nets again; none occurred in r13.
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
  signed off. The integration notes (doc/integration.rst) give r13c's
  figures.
- The route and ECO stage summaries before commit 7db1bd5 timed the
  placement or global-route estimate, not the extracted parasitics; figures
  of earlier runs quoted from those summaries are estimates.

CI (`.ci/run`, 7 to 11 minutes on 8 threads; 674 s in a clean clone with an empty HOME at commit eaabbae, beside a sign-off run) runs sign-off's lock, design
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
