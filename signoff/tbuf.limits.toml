# Tomtit-TBUF top level (tbuf): the specification's limits

kind = "block"
kit = "asap7"

# the top's own logic is about 11,000 cells
cells = 22000

# static drop, 2.5% here and 0.5% inside each partition
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: divided AXI clock and its forwarded copy, core clock, scan shift
[[timing.clock]]
name = ["clk_axi*"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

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

# scan capture at the test clock, with the AXI registers on the bypass
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite, against the forwarded clock at the axi_clk pin
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "pin"

# fragment and resolved-pixel links, against clk
[[timing.port]]
name = ["frag_*", "px_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# reset, test and forwarded-clock ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift and capture, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# eight fragments a cycle when the two quads fall on different lanes
[[goal]]
figure = "bench_fragments_per_cycle"
min = 8.0

# a tile resolves in 256 cycles with px_ready high
[[goal]]
figure = "bench_resolve_cycles"
max = 256

# outline at RTL freeze: four banks and the resolve column, channels of at most 12 um, and the logic strip
[[goal]]
figure = "die_area_um2"
max = 53600.0
