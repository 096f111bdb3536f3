# Tomtit-TBUF bank partition (tbuf_bank): the specification's limits

kind = "block"
kit = "asap7"

# about 22,000 cells
cells = 44000

# static drop inside the partition; the top has 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# slot SRAMs
[power]
macro_mw.fakeregfile_128x64 = 3.0

# core clock and scan shift
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline at RTL freeze: 54% utilization as placed, SRAM row included
[[goal]]
figure = "die_area_um2"
max = 9470.0
