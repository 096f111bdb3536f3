# Placement

source flow/common.tcl
source flow/$level/config.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

# Load the grid database with both corners
read_db $build_dir/3_pdn.odb
read_timing_views
set_dont_use_cells
read_constraints $sdc_file
set_parasitics

# Place globally, timing driven unless the level sets place_timing_driven to 0
if {![info exists place_timing_driven]} {
    set place_timing_driven 1
}
if {$place_timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}
run_hook global_place

# Stitch scan chains by location
source flow/scan_stitch.tcl

# Repair slew, capacitance and fanout
# The test ports are released while their fanout (scan_en reaches every scan flop) is buffered.
estimate_parasitics -placement
buffer_ports -buffer_cell $place_buffer
release_test_ports
repair_design
hold_test_ports

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
run_hook place
check_placement -verbose -report_file_name $report_dir/place_check.rpt

# Connect new cells to the supplies and check the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/place_pdn_$net.rpt
}
check_macros

# Every endpoint must be timed
estimate_parasitics -placement
check_timing_setup

write_db $build_dir/4_place.odb

# Reports
report_stage place

# Estimate congestion with a trial global route, which is not saved
# Overflow repair stops after five rounds, since this route only shows where congestion lies.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $report_dir/place_congestion.rpt -verbose
