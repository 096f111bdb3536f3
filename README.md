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

This is the first full pass. Every level is built by `make` from the
committed files, from synthesis through scan, clock tree, routing, ECO and
GDS, and has been run through `signoff`; flat timing, the scan shift
simulation and the final layout checks have run on the results. Both
partitions give SIGNOFF PASS. The top does not: its static drop, hold at
the slow corner, slews and four clock pins miss, as listed below and in
signoff/pending with their figures.

The partition figures come from run r07, made with the scripts of commit
980bd23 and the bank's setup ECO of commit 2b38007. The top's figures come
from run r09, made with the scripts of commit f4d93d3. The flat timing
figures come from r09's results with the scripts of the commit that adds
this text.

| level | sign-off verdict | misses | run |
|---|---|---|---|
| tbuf_resolve | SIGNOFF PASS | none | r07 |
| tbuf_bank | SIGNOFF PASS | none | r07 |
| tbuf | SIGNOFF FAIL | static drop 7.6% (limit 2.5%); hold -13.7 ps at SS on 21 AXI scan inputs; 16 pins over the 320 ps slew limit; clock slew 60.7 ps at TT on 4 pins (limit 60); mutants 25 of 30 | r09 |

| target | specification | measured | run |
|---|---|---|---|
| fragments a cycle, conflict-free quads | 8.0 | 8.000 | bench `test=workload` |
| resolve cycles a tile, px_ready high | at most 256 | 256 | bench `test=workload` |
| setup slack at SS, extracted, 5% OCV | 0 or better | resolve +12.6 ps, bank +8.5 ps, top +8.2 ps | r07, r09 |
| hold slack, extracted | 0 or better | resolve +5.6 ps, bank +3.5 ps; top met at FF, -13.7 ps at SS (21 endpoints) | r07, r09 |
| flat timing, all levels, SS and FF, func, shift and capture | no miss, budgets kept | setup +8.5 ps, hold +3.5 ps at FF, capture hold -11.6 ps at SS; bank and resolve inputs over their shares by up to 11.8 ps | r09 |
| H-tree tap spread | at most 20 ps | 88.2 ps at SS, 53.5 ps at FF, the resolve tap taken about 70 ps late on purpose (pending) | r09 |
| insertion delay at the core registers | at most 595 ps | 518 ps latest, 474 ps mean, at SS, flat (the latest from the capture session, where the AXI registers come early) | r09 |
| insertion delay at the AXI registers | at most 714 ps | 592 ps latest at SS, flat; 84 ps after the core registers' mean | r09 |
| clock skew | at most 100 ps | resolve 66.5 ps, bank 61.7 ps, top 158.8 ps flat at SS over clk's registers with the AXI ones (pending), 85 ps over the core registers alone, 89.1 ps at FF | r07, r09 |
| static drop | top 2.5%, partitions 0.5% | resolve 0.26%, bank 0.36%, top 7.63% from the bumps with each bank at 83.6 mW (pending) | r07, r09 |
| utilization | bank 54%, resolve 50% | 57.5%, 54.7% after tree and hold repair | r07 |
| SLVT share | at most 28% of cells | bank 0.1%, resolve 0%, top 0.1% | r07, r09 |
| hold buffers | under 10% of cell area | bank 8.5%, resolve 6.6%, top 16.1% (pending) | r07, r09 |
| plain top channels | at most 12 um | widest 4.32 um | r09 |
| cells as placed | about 119,000 (an estimate) | 112,626 after tree and repair (4 x 18,228 + 20,184 + 19,530) | r07, r09 |
| scan chains | twelve, flushed | twelve, every bit arrives (`make scan-sim`) | r07, r09 |
| lines and branches covered | 90% | 99.3%, 99.4% at the top | sign-off coverage |
| mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 at the top | sign-off mutants |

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

- The databases of r07 and r09 were each written by their make stage from
  committed files, but not in one `make signoff` from an empty folder. The
  bank's ECO was run a second time after its setup ECO was added (its tree
  and route databases were marked up to date by hand, since that change acts
  in the ECO alone), and the top was rebuilt once the bank's LEF had changed
  (r08, r09). A clean `make signoff` builds the same sequence of stages with
  the same scripts; it has not been run end to end.
- The top's static drop is 7.63% once each bank counts with its own 83.6 mW
  (run r09). The grid from the bumps into the banks needs more metal and
  more via stacks; the top must then be rebuilt from its grid.
- The top's ECO detailed route left 194 violations of the router's own rules
  (supply rails against clock nets on M1 and M2 in the strip) after it routed
  a scan enable branch again on a pin without access point. Sign-off's routing
  and LVS checks passed on that layout.
- The top repairs hold at FF alone, so hold at SS is not repaired there: the
  split AXI leaves left 21 AXI scan inputs short at SS (r09).
- The resolve tap is taken about 70 ps after the bank taps, because resolve's
  routed tree is 69 ps shorter than the bank's (233 against 302 ps). This
  balances the registers (within 21 ps across the regions at SS) but breaks
  the 20 ps tap spread. Padding resolve's own tree to the bank's insertion
  would keep both.
- The partitions' ECO reads the SDC ahead of the SPEF, so their port
  reference is measured without wire parasitics; their sign-off hold passes.
- The locked limits give clocks and ports for func and shift only, so scan
  capture (review R14) is timed by the project's flat timing alone
  (`flow/sdc/tbuf.capture.sdc`), where it misses hold by 11.6 ps at SS.
- Flat timing counts the top's port delays from a register chosen among all
  levels' registers.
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
`check-final-fault`, `flat-timing-fault`, `flat-timing-capture-fault`) each
failed their check when they were written, and run outside CI too.
