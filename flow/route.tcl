# Routing

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

# Load the database with its built tree
read_db $build_dir/5_cts.odb
read_timing_views
set_dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics
set_propagated_clock [all_clocks]

# Route globally
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose \
    {*}$route_options
estimate_parasitics -global_routing
report_stage grt_before_repair

# Repair slew, capacitance and fanout on the routed estimate
# The tree moves clock gates and the clock mux away from the logic that drives their enables and select,
# which the earlier repairs did not see; the margin leaves room for extraction.
release_test_ports
repair_design -slew_margin 10 -cap_margin 10
hold_test_ports

# Repair hold and setup on the routed estimate
# Hold reads about 15 ps worse with routed wires than after the tree. The changed nets are routed
# again incrementally, scan data inputs included as in the tree stage.
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
set_case_analysis 0 [get_ports scan_en]
set loaded [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : $corners}]
if {$setup_corner in $loaded} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
}
run_hook route_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
# A level may set some nets' guides of its own, after the last global route, which writes every net's again
run_hook route_guides
estimate_parasitics -global_routing
report_stage grt

# Fill the rows ahead of detailed routing
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/route_check.rpt
global_connect
write_db $build_dir/6_grt.odb

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt \
    -db_process_node 7 -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/route_drc.rpt]]]
}
puts "Detailed route: $violations violations"

# Connect fill and taps to the supplies
global_connect
write_db $build_dir/6_route.odb
if {$violations > 0} {
    utl::warn FLW 70 "detailed route left $violations violations, see $report_dir/route_drc.rpt"
}

# Extract for the hold repair that follows
# The summary times the SPEF read back: extract_parasitics alone leaves the timer on the estimate, so that
# the route and ECO summaries repeated the global route's slack (run r13: 192.2 and 5.0 ps at both).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
read_spef $build_dir/6_route.spef
report_stage route
