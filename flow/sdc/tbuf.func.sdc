# Tile buffer top, functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# AXI clock
# clk_axi is created on the test mux output rather than on the divider flop, because the tree builder
# fails on a generated clock at a flop's own output.
set axi_mux_out [get_pins u_clkgen.u_axi_mux.u_mux/Y]
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 $axi_mux_out

# Forwarded AXI clock
# axi_clk clocks the AXI master outside. It is traced through gates only, so that its latency never
# runs through a register.
create_generated_clock -name clk_axi_out -source $axi_mux_out -master_clock clk_axi -combinational \
    [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode low makes the mux pass the divider, and scan_en low selects the functional data of every
# scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Fragment link
set fragment_inputs [get_ports {frag_valid frag_data* frag_eot}]
set_input_delay {*}$core_edge -max 445 $fragment_inputs
set_input_delay {*}$core_edge -min 0 $fragment_inputs
set_output_delay {*}$core_edge -max 555 [get_ports frag_ready]
set_output_delay {*}$core_edge -min 0 [get_ports frag_ready]

# Resolved pixel link
set pixel_outputs [get_ports {px_valid px_data* px_last}]
set_input_delay {*}$core_edge -max 445 [get_ports px_ready]
set_input_delay {*}$core_edge -min 0 [get_ports px_ready]
set_output_delay {*}$core_edge -max 555 $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_edge -max 445 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 555 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# AXI4-Lite
# The AXI master is clocked by axi_clk, so the interface counts from the forwarded clock at that pin.
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* \
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready \
    s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay -clock clk_axi_out -max 1100 $axi_inputs
set_input_delay -clock clk_axi_out -min 0 $axi_inputs
set_output_delay -clock clk_axi_out -max 1100 $axi_outputs
set_output_delay -clock clk_axi_out -min 0 $axi_outputs

# Asynchronous resets
# rst_n and s_axi_aresetn reach only the clear pins of two-stage synchronizers, which retime the
# release. Their assertion is asynchronous, so it is bounded to one core period with no hold check.
set reset_ports [get_ports {rst_n s_axi_aresetn}]
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
