# Tomtit-TBUF resolve partition (tbuf_resolve): the specification's limits

kind = "block"
kit = "asap7"

# about 20,000 cells
cells = 40000

# static drop inside the partition; the top has 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# outline at RTL freeze: 50% utilization as placed, the column spanning both bank rows
[[goal]]
figure = "die_area_um2"
max = 5566.0
