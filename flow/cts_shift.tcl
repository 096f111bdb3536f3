# Hold repair in scan shift

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set_thread_count $thread_count

# Load the tree with the shift constraints
# In shift the AXI registers take clk through the test mux rather than the divider, so their
# clock arrives earlier than in the functional mode and the chain links between domains need
# their own hold repair.
read_db $build_dir/5_cts.odb
read_timing_views
set_dont_use_cells
set ::clock_tree_built 1

# The SDC counts the port delays from the registers' mean clock arrival as it is read, so it is read with
# scan_en held on the port: the mean is then over the ungated registers, the stricter hold reference for
# the outputs. The port is released after the read, and the SDC's own case on the SE pins opens the gates.
set_case_analysis 1 [get_ports scan_en]
read_constraints flow/sdc/$level.shift.sdc
unset_case_analysis [get_ports scan_en]
set_parasitics
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Repair hold at the fast corner
repair_hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_shift_check.rpt
global_connect
write_db $build_dir/5_cts.odb
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/cts_shift_hold.rpt
