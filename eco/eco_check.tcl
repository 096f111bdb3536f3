# Timing of the changed nets after the ECO's routing

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set corner $::env(TIMING_CORNERS)
set_thread_count $thread_count

# Load the routed ECO with its extraction
read_db $build_dir/final.odb
read_timing_views
set ::clock_tree_built 1
set spef_file [expr {[info exists ::env(ECO_CHECK_SPEF)] ? $::env(ECO_CHECK_SPEF) : "$build_dir/final.spef"}]
read_spef $spef_file
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read what the patch changed
set endpoints {}
set nets {}
foreach line [split [exec cat $build_dir/eco_patch.txt] "\n"] {
    if {[regexp {^endpoint (\S+)} $line -> pin]} {
        lappend endpoints $pin
    } elseif {[regexp {^net (\S+)} $line -> name]} {
        lappend nets $name
    }
}
if {$endpoints == {} || $nets == {}} {
    utl::error FLW 211 "$build_dir/eco_patch.txt names no endpoint or no net"
}

# Time each new endpoint in func and with the test ports released
set failures 0
set report [expr {[info exists ::env(ECO_CHECK_REPORT)] ? $::env(ECO_CHECK_REPORT) : "$report_dir/eco_check_$corner.txt"}]
set out [open $report w]
puts $out "ECO check at $corner on $build_dir/final.odb with $spef_file"
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    foreach mode {func released} {
        if {$mode == "released"} {
            release_test_ports
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        hold_test_ports
        puts $out [format "endpoint %-28s %-8s setup %8.1f ps  hold %8.1f ps" $endpoint $mode $setup $hold]
        if {$setup < 0 || $hold < 0} {
            incr failures
        }
    }
}

# Check the slew on every changed net against the flow's limit
set limit_ps $eco_slew_limit_ps
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net == ""} {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net == ""} {
        puts $out "net $name missing"
        incr failures
        continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew != ""} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    set flag [expr {$worst > $limit_ps ? "over" : "ok"}]
    puts $out [format "net %-32s slew %7.1f ps (limit %.1f) %s" $name $worst $limit_ps $flag]
    if {$flag == "over"} {
        incr failures
    }
}
puts $out [format "design setup WNS %.1f ps, hold WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $out "failures $failures"
close $out
puts [exec cat $report]
if {$failures > 0} {
    utl::error FLW 212 "$failures changed endpoints or nets fail at $corner, see $report"
}
