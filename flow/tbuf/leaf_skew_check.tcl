# Time the final top after the leaf swaps in one mode at one corner, and fail on a setup or hold miss
# A session of its own, since with several corners loaded a divided clock gets the slow corner's
# latency at the fast one too.

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

read_db $build_dir/final.odb
read_timing_views
set_dont_use_cells
set ::clock_tree_built 1
set_parasitics
read_spef $build_dir/final.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set corner $::env(TIMING_CORNERS)
set mode [lindex [split [file tail $sdc_file] .] 1]
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set report [open $report_dir/leaf_skew.rpt a]
puts $report [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]
close $report
puts [format "Leaf skew check %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]
if {$setup_wns < 0 || $hold_wns < 0} {
    utl::error FLW 81 "the top misses timing in $mode at $corner after the leaf swaps, see $report_dir/leaf_skew.rpt"
}
