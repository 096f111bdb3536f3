# Balance the H-tree taps on the routed layout by threshold voltage
#
# The taps are balanced at clock tree synthesis on the placement estimate, which reads every tree wire
# with M5's resistance. Routed, the trunk and the bar's two arms ran partly on M2 to M4 and the bar's
# arms took different layers, so the taps spread over 23.8 ps at SS and 22.7 ps at FF once extracted
# (run r11) against 20 ps, and not in the same order at both corners: the resolve tap, whose branch is
# mostly delay cells, was the latest at SS and among the earliest at FF, while the west and east arms,
# mostly wire, kept their 12 ps difference at both.
#
# A cell of another threshold voltage has the same footprint and pins, so a swap needs no placement
# and no routing. This stage loads the slow and the fast corner together with the routed parasitics,
# reads the arrival at each tap's output at both, and swaps one cell of a tap's own branch at a time
# (the tap buffer and the delay buffers between it and the trunk) to the neighbouring threshold voltage,
# taking each round the swap that lowers the larger of the two spreads most. The ECO that follows
# repairs hold on the new arrivals. The setup ECO by threshold voltage runs here too, for the same reason.

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

read_db $build_dir/6_route.odb
read_timing_views
set_dont_use_cells
set ::clock_tree_built 1
set_parasitics
read_spef $build_dir/6_route.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set scenes {SS FF}

# Taps and the cells of each tap's own branch
set taps {}
foreach tap {west east resolve logic_west logic logic_east ports} {
    if {[$block findInst htree_$tap] != "NULL"} {
        lappend taps $tap
    }
}
proc branch_cells {tap} {
    set block [ord::get_db_block]
    set cells [list [$block findInst htree_$tap]]
    # The bar's driver feeds both bar ends, so it belongs to the branches of both.
    if {$tap in {west east}} {
        lappend cells [$block findInst htree_bar]
    }
    foreach inst [$block getInsts] {
        if {[string match "htree_delay_${tap}_*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Late arrival of the rising clock at a tap's output, at one scene
# The pin property gives the latest over all loaded scenes, so the scene's own report is read.
proc tap_arrival {tap scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene [get_pins htree_$tap/Y]
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        utl::error FLW 90 "no rising clk arrival at htree_$tap/Y at $scene: $text"
    }
    return $late
}

# The larger of the two corners' spreads, and the sum of squared distances from each corner's mean
proc spreads {} {
    set result {}
    foreach scene $::scenes {
        set values [lmap tap $::taps {tap_arrival $tap $scene}]
        lappend result [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    return $result
}
proc tap_cost {} {
    set spread 0.0
    set squares 0.0
    foreach scene $::scenes {
        set values [lmap tap $::taps {tap_arrival $tap $scene}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
        foreach value $values {
            set squares [expr {$squares + ($value - $mean) ** 2}]
        }
    }
    return [list $spread $squares]
}
proc report_taps {label} {
    foreach scene $::scenes {
        puts [format "Tap balance %s %s: %s" $label $scene \
            [join [lmap tap $::taps {format "%s %.1f" $tap [tap_arrival $tap $scene]}] ", "]]
    }
    puts [format "Tap balance %s: spread %s ps" $label [join [lmap value [spreads] {format %.1f $value}] " / "]]
}

# The same cell at the neighbouring threshold voltages
proc vt_neighbours {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem vt]} {
        return {}
    }
    set order {R L SL}
    set index [lsearch -exact $order $vt]
    set result {}
    foreach step {-1 1} {
        set other [expr {$index + $step}]
        if {$other >= 0 && $other < [llength $order]} {
            set master [[ord::get_db] findMaster $stem[lindex $order $other]]
            if {$master != "NULL"} {
                lappend result $master
            }
        }
    }
    return $result
}

report_taps before
# A swap is taken when it lowers the larger spread; when none does, the swap that brings the taps
# closest together without widening the larger spread, so that a tap which no single swap can move by
# the right amount (a bar end's one buffer) is met by moving the others. A cell is swapped twice at most.
set swaps 0
set swapped [dict create]
for {set round 0} {$round < $tap_balance_rounds} {incr round} {
    lassign [tap_cost] current_spread current_squares
    if {$current_spread <= $tap_balance_target_ps} {
        break
    }
    set best {}
    foreach tap $taps {
        foreach inst [branch_cells $tap] {
            if {[dict exists $swapped [$inst getName]] && [dict get $swapped [$inst getName]] >= 2} {
                continue
            }
            set original [$inst getMaster]
            foreach master [vt_neighbours [$original getName]] {
                $inst swapMaster $master
                lassign [tap_cost] spread squares
                if {$spread < $current_spread - 0.2} {
                    set key [list 0 $spread]
                } elseif {$spread < $current_spread + 0.2 && $squares < $current_squares - 2.0} {
                    set key [list 1 $squares]
                } else {
                    set key {}
                }
                if {$key != {} && ($best == {} || [lindex $key 0] < [lindex $best 0]
                    || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1]))} {
                    set best [list {*}$key $inst $master $spread]
                }
            }
            $inst swapMaster $original
        }
    }
    if {$best == {}} {
        break
    }
    lassign $best kind value inst master spread
    puts [format "Tap balance round %d: %s to %s, spread %.1f ps" $round [$inst getName] [$master getName] $spread]
    $inst swapMaster $master
    dict incr swapped [$inst getName]
    incr swaps
}
report_taps after

# Early clock leaves of the top's own registers, by threshold voltage
# The leaf balance of the clock stage leaves a leaf up to its step ahead of its tap's late leaves on the
# estimate, and routed, two leaves of eleven ingress control registers (new_tile_q, issued_q, valid0_q,
# valid1_q) came 13 ps ahead of every other register of the top, which set the clk skew of flat timing at
# 105.1 ps at SS against 100 (run r14b). With the routed parasitics loaded, each leaf whose earliest
# register lies more than the skew limit less a margin before the latest register of clk takes one cell
# at a time one threshold voltage slower, from its leaf driver up the chain of single-load buffers that
# feeds it, until it is inside. A swap keeps footprint and pins, so nothing is placed or routed again,
# and the fast session that follows repairs the hold that the later leaf costs its input paths.
# The margin covers what the ECO sessions still move: the latest register came 6.4 ps later and the two
# leaves 7.2 ps later from this stage to the end of the ECO (run r14b). The settings stand here, not with
# the clock stage's, so that a change to them rebuilds the top from this stage on.
set leaf_skew_limit_ps 100.0
set leaf_skew_margin_ps 6.0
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
proc register_leaves {{with_axi 0}} {
    set leaves [dict create]
    set axi [dict create]
    foreach pin [register_clock_pins clk_axi] {
        dict set axi [get_full_name $pin] 1
    }
    foreach pin [register_clock_pins clk] {
        if {!$with_axi && [dict exists $axi [get_full_name $pin]]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        # The divider hangs on a branch of its own, ahead of every other register by design.
        if {[[$iterm getNet] getName] == "htree_tap_divider"} {
            continue
        }
        dict lappend leaves [$driver getName] $pin
    }
    return $leaves
}
proc leaf_earliest {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {late_arrival $pin}]]
}
proc balance_early_leaves {} {
    set leaves [register_leaves]
    set latest [tcl::mathfunc::max {*}[lmap pin [concat {*}[dict values $leaves]] {late_arrival $pin}]]
    set threshold [expr {$latest - $::leaf_skew_limit_ps + $::leaf_skew_margin_ps}]
    set swaps 0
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
        puts [format "Leaf %s: %d registers from %.1f to %.1f ps at the slow corner, the latest register at %.1f ps" \
            $name [llength $pins] $before $earliest $latest]
    }
    return $swaps
}

# Late clock leaves, by threshold voltage
# The clock stage's leaf balance holds an early leaf back with a copy of its driver ahead of it, and
# four such copies below the logic tap (BUFx8, 24 registers each) came 20 ps after every other leaf
# once routed, up to 576.7 ps at SS against the earliest register's 475.7 ps (run r17 trial 2), while
# the early ingress leaves were at RVT already, so the early-leaf step could not close the gap. Each
# leaf whose latest register lies more than the skew limit less the margin after the earliest register
# of clk, the AXI registers included, takes one cell at a time one threshold voltage faster, from its
# driver up its chain of single-load buffers. This runs after the early-leaf step, from the earliest
# register that step leaves.
proc faster_vt {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem vt]} {
        return "NULL"
    }
    return [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
}
proc leaf_latest {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
}
proc balance_late_leaves {} {
    set leaves [register_leaves 1]
    set earliest [tcl::mathfunc::min {*}[lmap pin [concat {*}[dict values $leaves]] {late_arrival $pin}]]
    set threshold [expr {$earliest + $::leaf_skew_limit_ps - $::leaf_skew_margin_ps}]
    set swaps 0
    dict for {name pins} $leaves {
        set latest [leaf_latest $pins]
        if {$latest <= $threshold} {
            continue
        }
        set before $latest
        foreach inst [leaf_chain [[ord::get_db_block] findInst $name]] {
            while {$latest > $threshold} {
                set master [faster_vt [[$inst getMaster] getName]]
                if {$master == "NULL"} {
                    break
                }
                $inst swapMaster $master
                incr swaps
                set latest [leaf_latest $pins]
                puts [format "Leaf %s: %s to %s, latest register %.1f ps" $name [$inst getName] [$master getName] $latest]
            }
        }
        puts [format "Leaf %s: %d registers from %.1f to %.1f ps at the slow corner, the earliest register at %.1f ps" \
            $name [llength $pins] $before $latest $earliest]
    }
    return $swaps
}
set leaf_swaps [balance_early_leaves]
set late_leaf_swaps [balance_late_leaves]

# Setup ECO by threshold voltage ahead of the hold repairs
# A cell moved one Vt down is faster at every corner, and the slow session of the ECO did it after the
# fast session's hold repair (65 cells in run r11), where no later session looks at hold at FF. Done
# here, the fast session repairs hold on the faster cells; the slow session swaps only what is left.
swap_vt_on_setup_paths $eco_setup_margin_ps 4

# Keep the routed parasitics and the router's report for the ECO, which reads them under this stage's name
write_db $build_dir/7_taps.odb
file copy -force $build_dir/6_route.spef $build_dir/7_taps.spef
if {[file exists $report_dir/route_drc.rpt]} {
    file copy -force $report_dir/route_drc.rpt $report_dir/eco_drc_7_taps.rpt
}
set report [open $report_dir/tap_balance.rpt w]
puts $report "$swaps threshold-voltage swaps on the taps' branches, $late_leaf_swaps on late and $leaf_swaps on early register leaves"
foreach scene $scenes value [spreads] {
    puts $report [format "%s: %s; spread %.1f ps" $scene \
        [join [lmap tap $taps {format "%s %.1f" $tap [tap_arrival $tap $scene]}] ", "] $value]
}
close $report
