# Tile buffer top, scan shift

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI clock
# In shift the test mux passes clk to the AXI registers. clk_axi is kept as a copy traced through
# gates only, so that the AXI interface has the same clocks in both modes.
set axi_mux_out [get_pins u_clkgen.u_axi_mux.u_mux/Y]
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 1 -combinational $axi_mux_out

# Forwarded AXI clock
create_generated_clock -name clk_axi_out -source $axi_mux_out -master_clock clk_axi -combinational \
    [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode high makes the mux pass clk, and scan_en high shifts every chain and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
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

# Partitions
# The partitions enter as extracted timing models, which are held to the 10% derate of a
# typical-only view, so every partition instance gets 10% at every corner. Flat timing reads the
# partitions' netlists instead, and there only the slot SRAMs have a typical view alone.
if {[llength [get_lib_cells -quiet */tbuf_bank]] > 0} {
    set partitions [get_cells {u_bank0 u_bank1 u_bank2 u_bank3 u_resolve}]
    set_timing_derate -early 0.90 -cell_delay $partitions
    set_timing_derate -late 1.10 -cell_delay $partitions
} else {
    set slot_ram [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -early 0.90 -cell_delay $slot_ram
    set_timing_derate -late 1.10 -cell_delay $slot_ram
}

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Core ports
set core_inputs [get_ports {frag_valid frag_data* frag_eot px_ready scan_en test_mode scan_in*}]
set core_outputs [get_ports {frag_ready px_valid px_data* px_last scan_out*}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI4-Lite
# The interface counts from the mean arrival of clk_axi at the AXI registers, whose clock leaves
# the chip as axi_clk from the same mux.
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* \
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready \
    s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_edge -max 3000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 3000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Asynchronous resets
# rst_n and s_axi_aresetn reach only the clear pins of two-stage synchronizers, which retime the
# release. Their assertion is asynchronous, so it is bounded to one shift period with no hold check.
set reset_ports [get_ports {rst_n s_axi_aresetn}]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
