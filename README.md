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

This is the first full pass: every level has been taken from its placed
database through scan, clock tree, routing and GDS and run through
`signoff`, and flat timing, the scan shift simulation and the final layout
checks have run on the results. Nothing is signed off at the top, and only
`tbuf_resolve` gives SIGNOFF PASS. The figures come from the runs named
beside them. The layouts and the sign-off runs come from the scripts of
commit e1c1958, except where run r05 says that a partition database came from
an earlier revision of a late stage; the flat timing figures, with the clock
tree report, come from commit 9820bfc. Every miss is listed in
signoff/pending with its figure.

| level | sign-off verdict | misses | run |
|---|---|---|---|
| tbuf_resolve | SIGNOFF PASS | none | r05 |
| tbuf_bank | SIGNOFF FAIL | one M4 short at an SRAM pin; 8 clock-gate enables at 332 ps slew (limit 320 ps) | r05 |
| tbuf | SIGNOFF FAIL | setup -106 ps, hold -16 ps, slews, port-register skew, clock slew, 386 M6 width markers, the bank's run, 4 unread address bits (now allowed) | r06 |

| target | specification | measured | run |
|---|---|---|---|
| fragments a cycle, conflict-free quads | 8.0 | 8.000 | bench `test=workload` |
| resolve cycles a tile, px_ready high | at most 256 | 256 | bench `test=workload` |
| setup slack at SS, extracted, 5% OCV | 0 or better | resolve +7.7 ps, bank +11.8 ps, top -106.0 ps (8 endpoints) | r05, r06 |
| hold slack at FF, extracted | 0 or better | resolve +5.4 ps, bank +3.7 ps, top -0.4 ps (func), -16.2 ps (shift) | r05, r06 |
| flat timing, all levels, SS and FF, both modes | no miss, budgets kept | setup -106.0 ps, hold -16.2 ps; 7 bank inputs over their share by up to 5.2 ps, 2 resolve inputs short of hold by 2.1 ps | r06 |
| H-tree tap spread | at most 20 ps | 21.4 ps at SS, 6.1 ps at FF, extracted (pending) | r06 |
| insertion delay at the core registers | at most 595 ps | 484 ps latest, 433 ps mean, at SS, flat | r06 |
| insertion delay at the AXI registers | at most 714 ps | 484 ps latest at SS, flat; 49 ps after the core registers' mean | r06 |
| clock skew | at most 100 ps | resolve 66.8 ps, bank 61.8 ps, top 133.9 ps flat at SS (pending), 82.9 ps at FF | r05, r06 |
| static drop | top 2.5%, partitions 0.5% | resolve 0.26%, bank 0.36%, top 1.62% from the bumps | r05, r06 |
| utilization | bank 54%, resolve 50% | 57.5%, 54.7% after tree and hold repair (54.2%, 49.9% as placed) | r05 |
| SLVT share | at most 28% of cells | bank 0%, resolve 0%, top 0.03% | r05, r06 |
| hold buffers | under 10% of cell area | bank 8.5%, resolve 6.6%, top 15.0% | r05, r06 |
| plain top channels | at most 12 um | widest 4.32 um | r06 |
| cells as placed | about 119,000 (an estimate) | 111,891 after tree and repair (4 x 18,224 + 20,183 + 18,812) | r05, r06 |
| scan chains | twelve, flushed | twelve, every bit arrives (`make scan-sim`) | r05, r06 |
| lines and branches covered | 90% | 99.3%, 99.4% at the top | sign-off coverage |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 at the top | sign-off mutants |

RTL freeze: the routed runs of this pass called for no RTL change, so the
RTL is frozen as it stands at commit d144c56, the last commit that changed
it, and the freeze is declared with this pass. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit. CI
runs coverage from the freeze on.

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
| `make abstract LEVEL=tbuf_bank` | a routed partition's LEF and its SS, FF and TT timing views for the top |
| `make xsim` | the four-state reset simulation in Icarus |
| `make scan-sim LEVEL=tbuf` | flushes a pattern through every scan chain of a level's final netlist |
| `make check-final LEVEL=tbuf` | SLVT share, hold-buffer area, utilization, channels and pin order of a final database |
| `make flat-timing` | every level's final netlist and SPEF in one timing session, both modes, SS and FF |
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

- The partitions' databases of this pass were made by earlier revisions of
  the clock-tree shift repair, the route stage and the hold ECO (run r05), and
  the bank's ECO did not finish, so its final database is its routed one. The
  top's ECO stage was not run either. A clean `make signoff` has not been run
  and will differ from these results.
- The top's clock tree leaves about 150 ps between its gated and ungated
  registers and between regions of the strip (run r06), which drives its hold
  buffers to 15% of the cell area, its port-register skew over the limit and
  most of the hold misses. The tree builder does not balance the gated nets
  that the H-tree script hands it.
- In flat timing the partitions' registers arrive about 50 ps apart (banks
  441 ps, resolve 390 ps, late at SS), because the bank's root was padded to
  resolve's tree-stage insertion and the two moved apart afterwards.
- The scan capture mode (test_mode 1, scan_en 0) has no constraints yet
  (review R14).
- Flat timing counts the top's port delays from a register chosen among all
  levels' registers, which lies about 30 ps from the mean of the top's own.
- The four-state simulation models the asynchronous clear of the
  synchronizer cells on the falling edge of the reset only, so its bench
  asserts the resets with an edge at time 0.
- Mutants: 25 of 30 caught against a bar of 26; the five survivors change no
  port output, for the reasons given in signoff/pending.

CI (`.ci/run`, about 12 minutes on 8 threads) runs sign-off's lock, design
and bench checks at every level, mutants and coverage at the top, the
four-state simulation and its planted fault, the flow through placement of
both partitions and synthesis of the top, `signoff run --early` at every
level, the floorplan check on both placed partitions, and the planted faults
of the floorplan check and of the placement stage's constraint check.
`make signoff` runs outside CI. The planted faults of the scan shift
simulation, the final layout check and flat timing (`make scan-sim-fault`,
`check-final-fault`, `flat-timing-fault`) each failed their check when they
were written, and run outside CI too.
