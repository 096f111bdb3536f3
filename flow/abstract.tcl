# Partition views for the top level

source flow/common.tcl
source flow/$level/config.tcl
set corner $::env(CORNER)
set_thread_count $thread_count
read_db $build_dir/final.odb

# Load one corner alone
# With several corners loaded the model mixes their delays, and a fast view then hides hold at the top.
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}

# Read the constraints without the input driver
# The model would count the driver's delay into every arc, and the top has drivers of its own.
set ::env(TBUF_TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Write the abstract once
if {$corner == $setup_corner} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# Write the timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
report_clock_latency -include_internal_latency > $report_dir/abstract_latency_$corner.rpt
