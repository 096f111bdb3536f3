# Clock insertion of a routed partition

# Load the final database at the slow corner with its extracted parasitics
source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
read_db $build_dir/final.odb
foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
# Read the constraints without the input driver, as the timing views are written
set ::env(TBUF_TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Report the register arrivals from the clk pin
set values [lmap pin [register_clock_pins clk] {late_arrival $pin}]
puts [format "partition_insertion: %s registers %d mean %.1f min %.1f max %.1f ps at SS, extracted" $level \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
