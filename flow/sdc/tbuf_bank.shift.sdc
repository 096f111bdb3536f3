# Bank partition, scan shift

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en high shifts every chain and opens every clock gate.
# The enable is held on the scan flops' SE pins rather than on the port, because a clock gate whose test
# enable is constant passes no edge in the timer, which would leave every register behind it untimed.
# The synthesized netlist has no scan flop yet.
set scan_enables {}
foreach pin [get_pins -quiet -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend scan_enables $pin
    }
}
if {[llength $scan_enables] > 0} {
    set_case_analysis 1 $scan_enables
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Top clock tree
# At the top, clk reaches the partition's pin through the H-tree, whose cells and wires are derated
# early and late as well, so every port path loses that spread against the partition's own registers:
# 13.1 ps at FF for resolve and 12.6 ps for a bank below the tree's common point (run r17), which flat
# timing counts and the partition alone does not see. The flow times the ports with it once the tree
# is built. A register-to-register path keeps its slack, since both ends see the same source latency.
# The timing views leave it out, because the top times its own tree.
if {[info exists ::clock_tree_built] && ![info exists ::env(TBUF_TIMING_VIEW)]} {
    set_clock_latency -source -early 0 [get_clocks clk]
    set_clock_latency -source -late 13 [get_clocks clk]
}

# Slot SRAMs
# The kit ships a typical view only, so the SRAM arcs get 10% at every corner.
set slot_ram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $slot_ram
set_timing_derate -late 1.10 -cell_delay $slot_ram

# Partition ports
# Every pin has a register beside it inside the partition, which takes at most 30% of the
# 10000 ps shift period (3000 ps). The top's register and wire take the other 7000 ps on each side.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 7000 [all_inputs -no_clocks]
set_input_delay {*}$core_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_edge -max 7000 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]
