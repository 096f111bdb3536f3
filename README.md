# Tomtit-TBUF

Tomtit-TBUF is the 8x coverage-mask antialiasing tile buffer of a tile-based
GPU shader core, built in ASAP7 at 900 MHz. It keeps five coverage slots for
every pixel of a 32 x 32 tile, merges up to eight fragments a cycle into them,
and resolves each tile into four RGBA8 pixels a cycle for the memory write
path. An AXI4-Lite port holds the clear color, the depth tolerance and the
status. The top level `tbuf` contains four hardened `tbuf_bank` partitions
(two lanes of five 128 x 64 SRAMs each) and one `tbuf_resolve`.

[![tbuf of release 1.2 as routed in run r26, four banks around the resolve column, the channel between the bank rows and the logic strip along the south edge](runs/tbuf_final_small.png)](runs/tbuf_final.png)

*The top of release 1.2 as routed in run r26 (323.3 x 165.8 um), drawn by
`make picture` at commit 438040e, with the M8 and M9 supply mesh hidden and
the metals below it dimmed. The four `tbuf_bank` partitions (`u_bank0` to
`u_bank3`, white frames) each hold a row of ten slot SRAMs (orange), and
`u_resolve` is the column between them. The top's own logic (blue) fills
the channel between the bank rows and the strip along the south edge. The
clock H-tree (yellow) starts at the `clk` pin in the middle of the south
edge. Its trunk runs along the strip to the taps of resolve and the logic,
and from the bar one wire rises to the channel and runs west and east along
it to the taps of the bank pairs. The tree's wires on M6 and M7 are drawn
wide, and its lower wires, delay pads and leaf buffers' nets thin. Below
the south edge are the fragment pins (green), `clk` and the pixel pins
(magenta). runs/tbuf_eco_final.png shows release 1.1 (run r24), with the
cells of its ECO.*

## Status

Release 1.2 is run r26 (runs/r26_release_make.rst), a `make signoff` from
an empty build folder in a fresh clone. It started at commit c69686a; the
end of a working session stopped it in the top's ECO sessions, and it was
resumed on the same build folder from the last finished stage in a fresh
clone of 6800255, whose changes touch no stage's input but a comment. Its
checkout was moved on to 59d197f (flat timing, documents) before sign-off,
and to 438040e (the leaf-skew stage) after flat timing had found the
`clk` skew 1.5 ps over its limit; that stage then ran on the build's
database, and the top was signed off and checked again. The build is that
of commit 438040e; the commits after it change documents, run records and
sign-off's recorded figures alone.

Release 1.2 is built from the RTL. It holds STATUS bit 4, PX_PENDING, which
release 1.1 added as an ECO on the routed 1.0 top, and it mends two faults
of the earlier releases:

- A reset asserted just before a clock edge could leave CLEAR_COLOR,
  DEPTH_TOL, the read data or the egress's tile count partly written,
  because the port block, which the reset pin forces without a clock, also
  gated the accepts inside. Those now take the synchronized reset, and the
  port block drives the port outputs alone. `make reset-paths` (in CI)
  checks the synthesized and the routed top for any other path from a
  synchronizer that a reset pin clears; on the RTL of release 1.1 it fails
  with 122 registers and clock gates.
- The shift SDCs held scan_en on the port, which left every register behind
  a clock gate untimed in shift (2,760 of resolve's 2,774 register data
  pins). They now hold it on the scan flops' SE pins, so sign-off's shift
  mode and the handed-off SDCs time every register; `make check-untimed`
  (in CI) counts the register data pins that any mode leaves untimed.

The hold-buffer share of check_final now counts the buffers that the top's
last ECO session puts ahead of single register pins (`eco_hold_pin_<N>`),
which it had left out: 61 of them in r26, in a share of 8.64%. Flat timing
judges shift at SS on setup and on hold, and at FF on hold.

- Signed off: `tbuf_bank` and `tbuf_resolve` (SIGNOFF PASS).
- Not signed off: the top, `tbuf`. It gives SIGNOFF OPEN: every check passes
  but the two rows that signoff/pending holds as limitations of the
  `signoff` command, the static drop (5.05% VDD / 4.67% VSS against 2.5%)
  and the mutant bar (25 of 30 caught against 26), as for the tops of
  releases 1.0 and 1.1. `signoff run --release`, which leaves nothing open,
  passes both partitions (30 and 28 checks) and fails the top on those two
  rows alone (SIGNOFF FAIL, 28 checks passed), as it failed the tops of 1.0
  and 1.1. Each tool row has a stand-in check of the project's own, which
  passes (see Open items).
- The project's own checks all pass on r26: flat timing of the three
  levels in func, shift and capture at SS and FF (every partition budget
  kept), check_final at every level, the scan shift simulation of all
  twelve chains, `make ir-partitions`, the four-state reset simulation on
  the RTL and on the routed netlists, `make reset-paths` on the routed top,
  `make check-untimed` on every level's final database, and the planted
  faults of check_final's ECO hold buffers and of flat timing's shift
  setup.

| level | sign-off verdict | misses | run |
|---|---|---|---|
| tbuf_resolve | SIGNOFF PASS (27 checks passed) | none | r26 |
| tbuf_bank | SIGNOFF PASS (29 checks passed) | none | r26 |
| tbuf | SIGNOFF OPEN (27 checks passed), not signed off | static drop 5.05% / 4.67% (limit 2.5%) and mutants 25 of 30 (bar 26), both tool limitations (pending; stand-ins under Open items) | r26 |

The targets, for release 1.2:

| target | specification | measured | run |
|---|---|---|---|
| fragments a cycle, conflict-free quads | 8.0 | 8.000 | sign-off's bench, r26 |
| resolve cycles a tile, px_ready high | at most 256 | 256 | sign-off's bench, r26 |
| setup slack at SS, extracted, 5% OCV | 0 or better | resolve +14.6 ps, bank +13.2 ps, top +12.6 ps | r26 |
| hold slack, extracted, every mode, SS and FF | 0 or better | resolve +5.5 ps, bank +2.4 ps, top +2.1 ps at SS, +4.4 ps at FF; in shift, where every gated register is now timed, the same | r26 |
| clock-pin slew at TT | at most 60 ps | met at every level | r26 |
| partition insertion from the clk pin, SS, extracted | one common insertion | bank 303.1 ps, resolve 303.8 ps | r26 |
| clock insertion, flat, SS | at most 595 ps (714 ps for clk_axi) | 559.1 ps (clk_axi 482.0 ps) | r26 |
| clock skew, flat, SS and FF | at most 100 ps | 96.8 ps at SS, 66.2 ps at FF; clk_axi 7.5 and 5.5 ps | r26 |
| H-tree tap spread, SS and FF | at most 20 ps | 13.7 and 12.3 ps in flat timing | r26 |
| partition port budgets, flat | each share kept | every setup and hold share kept in every mode (closest: 9.4 ps to spare in setup at SS, resolve's `line_valid[2]`; 6.4 ps in hold at FF, resolve's `line_data[746]`) | r26 |
| static drop | top 2.5%, partitions 0.5% | top 5.05% VDD / 4.67% VSS by sign-off (a tool limitation), 1.18% VDD / 2.07% VSS at the partitions' pins by `make ir-partitions`; the partitions' own checks pass | r26 |
| utilization | bank 54%, resolve 50% | 57.8%, 53.5% after tree and hold repair (each within its band of 5 points) | r26 |
| SLVT share | at most 28% of cells | bank 0.1%, resolve 0.0%, top 1.6% | r26 |
| hold buffers | under 10% of cell area | bank 9.66%, resolve 4.57%, top 8.64% (with the 61 `eco_hold_pin` buffers) | r26 |
| SRAMs | 32 at the planned four slots | 40 at SLOTS 5 as built | r26 |
| scan chains | twelve, flushed | every bit of all twelve chains arrives (`make scan-sim`) | r26 |
| lines and branches covered | 90% | 99.3% of lines, 99.4% of branches at the top | sign-off coverage, r26 |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 at the top (a tool limitation, pending) | r26 |

Every figure of the tables comes from r26; runs/signoff.csv holds
sign-off's own. Release 1.1 was run r24 (runs/r24_release_make.rst), and
its ECO's scripts and patches stay in eco/ and signoff/tbuf_eco.toml,
outside the build and CI: they run at commit 1411a4f (`make eco`,
`make eco-signoff`, `make eco-checks` there).

The release is made with the top's two tool rows open: each is a
limitation of the `signoff` command, which the project neither changes nor
works round, and the top is not signed off until the command can judge it.

RTL freeze: the RTL was frozen at commit d144c56. Commit bca22ee changed it
for the reset fault above and took in the PX_PENDING patch of release 1.1;
runs/rtl_freeze.rst gives the reason. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. CI runs
coverage from the freeze on.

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
| `make check-final LEVEL=tbuf` | SLVT share, hold-buffer area, utilization, channels and pin order of a final database (`make check-final-fault`, `make check-final-eco-hold-fault`: planted faults of its hold-buffer share) |
| `make reset-paths` | where the asynchronous assertion of the reset pins reaches in the synthesized top (`RESET_NETLIST=build/tbuf/final.v`: in the routed one; `make reset-paths-fault`: its planted fault) |
| `make check-untimed` | counts the register data pins that the committed SDC of each level and mode leaves without a setup or a hold check, on the placed partitions and the synthesized top (`UNTIMED_STAGE=final`: on every level's final database; `make check-untimed-fault`: its planted fault) |
| `make flat-timing` | every level's final netlist and SPEF timed together: setup at SS in func and shift, hold at FF in every mode and at SS in shift and capture (`make flat-timing-fault`, `make flat-timing-shift-fault`, `make flat-timing-capture-fault`: its planted faults) |
| `make ir-partitions` | the top's static drop with each partition's current spread over its via landings |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlists, one SPEF at nominal RC and SDCs of every finished level, in build/handoff |
| `make picture` | the top's layout pictures, runs/tbuf_final.png and runs/tbuf_final_small.png |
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
| eco/ | release 1.1's ECO: the patches of the 1.0 sources, its scripts and bench faults, outside the build; they run at commit 1411a4f |
| designs/ | the partitions' design files for sign-off, and release 1.1's ECO's |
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
  on r13c, r14a, r14b, r15, r17, r19, r20, r21, r22, r23, r24 (both
  tops) and r26 with signoff 1.6d: the same 5.05% / 4.67%. Without the partitions'
  own sign-off runs in the build folder (r13b), sign-off counts no power for
  them and reads 0.36%, which judges nothing.
- The mutant bar (25 of 30 caught against 26) is open as a tool
  limitation at the top. Releases 1.0, 1.1 and 1.2 have the same draw and
  the same survivors, none of them in the RTL that 1.1 and 1.2 changed.
  The one survivor over the bar, a lane's slot SRAM read enable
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
  after them runs at FF and the leaf-skew stage swaps only clock cells, and
  neither looks at it. A timing session of r26's final top at SS (outside
  the repository, not part of any check) read two partition input pins
  over 150 ps, the worst `u_bank0/rsv_addr[6]` at 150.4 ps, and 30 over
  120 ps (28 in r23, none over 150 ps). Flat timing, which times the
  partitions' netlists with those slews, passes. The repeater step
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
  r26, the release run of 1.2; the views are not committed. The
  integration notes (doc/integration.rst) give r26's figures.
  build/handoff holds one top at a time: clear build/handoff/tbuf before
  you switch `HANDOFF_TOP_DIR`, since its views are newer than either
  database. The one SPEF of each level is named for nominal RC (`_rcnom`)
  because the platform's extraction rules are a single set that names no
  corner; that the set is nominal is an inference. The top's FF session of
  the hand-off Liberty reports a hold WNS of +2.3 ps where sign-off reads
  +4.4 ps at FF (r26), and `write_timing_model` writes the two `axi_clk`
  arcs of the top in no fixed order; neither was looked into further.
- The bench: sign-off takes at most twelve bench runs, so the PX_PENDING
  sequence (held `px_ready`, partial release, resets in mid drain, sweeps
  of the read against beat 255 and into RESOLVE) runs at the end of the
  registers run. The bench finds its vectors beside its own source file
  (`` `__FILE__ ``), so a bench compiled by a relative path in one folder
  and run from another misses them, and fails. A PX_PENDING that falls one
  edge late passes the bench, which accepts either value at the edge of a
  change as the interface allows; its two planted faults of the bit are
  caught (`make sim-px-fault`, in CI). test_mode is never 1 in the bench.
- The bench runs without cell delays, so no bench run can show a register
  torn by a reset near an edge; `make reset-paths` checks the structure
  that prevents it instead. It traces the netlist from each synchronizer
  that a reset pin clears and does not evaluate logic, so a path that a
  constant blocks still fails it. It does not look inside the partitions,
  which take the top's registered reset, nor for a reset pin used without a
  synchronizer. The clock generator's restart synchronizer reaches the
  divider's input through the one-cycle restart pulse, which the check
  allows: both resets asserted again within that cycle can change the
  divider's input near an edge, while both domains are in reset, and the
  next release restarts the divider again. The RTL was left as it is there.
- The scan enable's own path is timed in no mode: every SDC holds the
  scan flops' SE pins constant (at 1 on the pins in shift, at 0 through the
  `scan_en` port in func and capture), so the wire from `scan_en` to the SE
  pins has no setup or hold check. `make check-untimed` reports those pins
  as held by the SDC and passes them; it judges every other register data
  pin (D and SI of every flop, the SRAM inputs) and fails on one left
  untimed. It reads one corner (SS), and a pin counts as timed when it has
  any checked path.
- An AXI reset that overtakes a write's handshake edge can leave the write
  taken inside while the port shows no handshake, until the synchronous
  reset clears the register two edges later; a tile dispatched then copies
  it (Tomtit-TBUF interface, section Where requests meet). The core side
  likewise can take a fragment or count a pixel beat after the assertion,
  and the state is then cleared with the rest of the domain.
- The four-state simulation on the routed netlists (`make xsim-gates`)
  leaves the reset chain unknown until the bench's unknown `scan_en` goes
  low in cycle 8, since the scan flops then select an unknown input; the
  top is reset by cycle 13, where checking starts. Its planted fault finds
  the driver of `u_egress.out_valid_q_reg`'s D input by the netlist's
  structure (pin B of `_15416_` in r26's top), and was caught on r26.
- The slow ECO sessions split clock leaves after the tap-balance stage has
  bounded the early ones, and a split leaf comes earlier: in r26 two
  ingress leaves came 101.5 ps before the latest `clk` register at SS. The
  leaf-skew stage (flow/tbuf/leaf_skew.tcl) after the last ECO session
  holds such leaves back by threshold voltage, 3 ps inside the limit, and
  times every mode at SS and FF; it places and routes nothing, so where
  every cell of a leaf's chain is already RVT it cannot close the gap, and
  the stage's report and flat timing then show the miss.
- The route and ECO stage summaries before commit 7db1bd5 timed the
  placement or global-route estimate, not the extracted parasitics; figures
  of earlier runs quoted from those summaries are estimates.

CI (`.ci/run`, about 20 minutes on 8 threads: 1,100 s for commit dfb6463 in
a clean clone with an empty HOME, 1,136 s at commit 50f1336 in a clean
clone with an empty HOME at a lower priority beside r26's release bars) runs sign-off's lock, design and bench checks at
every level, mutants and coverage at the top, the bench's two planted
faults of PX_PENDING (`make sim-px-fault`), the four-state simulation and
its planted fault, the SRAM read count's planted fault, the flow through
placement of both partitions and synthesis of the top, `make reset-paths`
on the synthesized top and its planted fault, `signoff run --early` at
every level, the floorplan check on both placed partitions, `make
check-untimed` on the placed partitions and the synthesized top, and the
planted faults of the floorplan check, of check-untimed and of the
placement stage's constraint check. `make signoff` runs outside CI, and
with it check_final and its planted fault of the top's ECO hold buffers,
flat timing and its planted shift setup miss, `make reset-paths` on the
routed top and `make check-untimed` on every level's final database. The
planted faults of the scan shift simulation, of check_final's hold-buffer
share and of flat timing in func and capture (`make scan-sim-fault`,
`check-final-fault`, `flat-timing-fault`, `flat-timing-capture-fault`)
each failed their check when they were written and run outside CI, as
does that of the gate-level four-state simulation (`make
xsim-gates-fault`).
