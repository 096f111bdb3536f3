# Hold the earliest register leaves of clk back by threshold voltage on the final routed top
#
# The slow ECO sessions split clock leaves whose registers see a slow edge, and a split leaf drives
# fewer registers and comes earlier. The tap-balance stage, which takes early leaves later, runs before
# them, so nothing bounds those leaves after the split. This stage reads the last ECO session's database
# and parasitics at the slow corner, and each leaf whose earliest register lies more than the skew
# limit less a margin before the latest register of clk takes one cell at a time one threshold voltage
# slower, from its leaf driver up the chain of single-load buffers that feeds it, as the tap-balance
# stage does. A swap keeps footprint, pins and wires, so nothing is placed or routed again and the
# extracted parasitics stay those of the last session; the stage then times setup and hold at
# the slow corner, and each other mode and corner in a session of its own (flow/tbuf/leaf_skew_check.tcl),
# and fails on a miss.

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set sdc_file $::env(SDC_FILE)
set input $::env(LEAF_SKEW_INPUT)
set_thread_count $thread_count

read_db $build_dir/$input.odb
read_timing_views
set_dont_use_cells
set ::clock_tree_built 1
set_parasitics
read_spef $build_dir/$input.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# The plan's skew limit, and a margin for what flat timing reads beside this session: the partitions'
# registers, which this session times through their views, and the top's own.
set leaf_skew_limit_ps 100.0
set leaf_skew_margin_ps 3.0

proc leaf_chain {driver} {
    set chain [list $driver]
    set inst $driver
    for {set level 0} {$level < 3} {incr level} {
        set input [$inst findITerm A]
        if {$input == "NULL" || [$input getNet] == "NULL"} {
            break
        }
        set source [[$input getNet] getFirstOutput]
        if {$source == "NULL"} {
            break
        }
        set upper [$source getInst]
        set loads [llength [lsearch -all [lmap iterm [[$input getNet] getITerms] {$iterm getIoType}] INPUT]]
        if {![string match BUF* [[$upper getMaster] getName]] || $loads != 1} {
            break
        }
        lappend chain $upper
        set inst $upper
    }
    return $chain
}
proc slower_vt {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem vt]} {
        return "NULL"
    }
    return [[ord::get_db] findMaster $stem[dict get {SL L L R} $vt]]
}

# Leaves of the top's own clk registers, by leaf driver; the AXI registers and the divider, which is
# early by design, are left out
set axi [dict create]
foreach pin [register_clock_pins clk_axi] {
    dict set axi [get_full_name $pin] 1
}
set leaves [dict create]
foreach pin [register_clock_pins clk] {
    if {[dict exists $axi [get_full_name $pin]]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] getName] == "htree_tap_divider"} {
        continue
    }
    dict lappend leaves [[[[$iterm getNet] getFirstOutput] getInst] getName] $pin
}
proc leaf_earliest {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {late_arrival $pin}]]
}
set all_pins [concat {*}[dict values $leaves]]
set latest [tcl::mathfunc::max {*}[lmap pin $all_pins {late_arrival $pin}]]
set earliest_before [tcl::mathfunc::min {*}[lmap pin $all_pins {late_arrival $pin}]]
set threshold [expr {$latest - $leaf_skew_limit_ps + $leaf_skew_margin_ps}]
puts [format "Leaf skew: clk registers from %.1f to %.1f ps at the slow corner, threshold %.1f ps" \
    $earliest_before $latest $threshold]

set swaps 0
set changed {}
dict for {name pins} $leaves {
    set earliest [leaf_earliest $pins]
    if {$earliest >= $threshold} {
        continue
    }
    set before $earliest
    foreach inst [leaf_chain [[ord::get_db_block] findInst $name]] {
        while {$earliest < $threshold} {
            set master [slower_vt [[$inst getMaster] getName]]
            if {$master == "NULL"} {
                break
            }
            $inst swapMaster $master
            incr swaps
            set earliest [leaf_earliest $pins]
            puts [format "Leaf %s: %s to %s, earliest register %.1f ps" $name [$inst getName] [$master getName] $earliest]
        }
    }
    lappend changed $name
    puts [format "Leaf %s: %d registers from %.1f to %.1f ps at the slow corner" $name [llength $pins] $before $earliest]
}
set latest_after [tcl::mathfunc::max {*}[lmap pin $all_pins {late_arrival $pin}]]
set earliest_after [tcl::mathfunc::min {*}[lmap pin $all_pins {late_arrival $pin}]]

# Registers of the changed leaves, and the worst slacks of the whole top at the slow corner
set hold_pins {}
foreach name $changed {
    foreach pin [dict get $leaves $name] {
        lappend hold_pins [[[sta::sta_to_db_pin $pin] getInst] getName]
    }
}
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]

# Write the final views; the wires and so the parasitics are those of the input
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
file copy -force $build_dir/$input.spef $build_dir/final.spef
set list [open $build_dir/leaf_skew_registers.txt w]
puts $list [join $hold_pins \n]
close $list

set report [open $report_dir/leaf_skew.rpt w]
puts $report [format "clk registers from %.1f to %.1f ps at SS before, %.1f to %.1f ps after (threshold %.1f ps)" \
    $earliest_before $latest $earliest_after $latest_after $threshold]
puts $report "$swaps threshold-voltage swaps on [llength $changed] leaves of [llength $hold_pins] registers: [join $changed {, }]"
puts $report [format "func SS: setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
close $report
puts [exec cat $report_dir/leaf_skew.rpt]
if {$setup_wns < 0 || $hold_wns < 0} {
    utl::error FLW 80 "the top misses timing at SS after the leaf swaps, see $report_dir/leaf_skew.rpt"
}
