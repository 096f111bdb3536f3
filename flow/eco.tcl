# Hold repair on the routed layout

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

# Mark the time of each step in the log
proc eco_mark {step} {
    puts "ECO: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $step"
}

# Load the routed database with its extracted parasitics
# The SDC measures the registers' mean clock arrival, which the port delays count from, as it is read,
# so the SPEF is read ahead of it and the mean is the extracted one.
# The top runs the ECO in two sessions of one corner each, fast then slow, and names their databases.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
read_db $build_dir/$eco_input.odb
read_timing_views
set_dont_use_cells
set ::clock_tree_built 1
set_parasitics
read_spef $build_dir/$eco_input.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Watch every change of the session for the incremental global route (see below)
global_route -start_incremental

# Repair hold where the extracted wires leave a miss
# The routed estimate reads a few picoseconds better than extraction on short input paths, so the
# last misses are repaired here, by default with the margin of the earlier stages.
eco_mark "hold repair"
set before [sta::worst_slack_cmd min]
puts [format "ECO: hold WNS %.1f ps before repair" [expr {1e12 * $before}]]
set nets_before [dict create]
foreach net [[ord::get_db_block] getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
        set was_placed([$inst getName]) 1
        set master_before([$inst getName]) [$inst getMaster]
    }
}
# Delay cells straight on the register pins that miss hold once extracted
# repair_hold times the nets that it changes on the placement estimate, so it can mend a pin by a change
# on other nets that looks better there than their wires do: in a last fast session of the top it mended
# u_egress.entry[379]_reg/SI (-0.2 ps at FF once extracted) without a cell on its own path, and the
# routed pin was -0.8 ps (run r14 trial). Run ahead of every other change, while the timer holds the
# extracted parasitics alone, this step gives each register data pin under the margin, in func and with
# the test ports released, a buffer of its own beside it. A pin with under eco_hold_pin_setup_ps of
# setup slack at the loaded corner is left to hold repair, since the buffer costs setup at SS.
set eco_hold_pin_cell BUFx2_ASAP7_75t_R
set eco_hold_pin_setup_ps 500.0
proc add_hold_pin_delays {margin_ps} {
    release_test_ports
    # The endpoints are taken first, since a later timing query frees the paths (a crash otherwise).
    # Slacks are in the library's unit, picoseconds.
    set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $margin_ps \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {get_property $path endpoint}]
    set pins {}
    foreach pin $endpoints {
        if {[get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_hierarchical]} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup == "" || $setup < $::eco_hold_pin_setup_ps} {
            puts "ECO: hold pin [get_full_name $pin] left to hold repair (setup slack $setup ps)"
            continue
        }
        lappend pins $pin
    }
    hold_test_ports
    set count 0
    foreach pin $pins {
        set name eco_hold_pin_$count
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $::eco_hold_pin_cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        puts "ECO: hold pin [get_full_name $pin] behind $name"
        incr count
    }
    puts "ECO: $count register pins under the hold margin behind a buffer of their own"
}

# A session runs the steps that ECO_STEPS names: holdpins (a buffer on each register pin under the hold
# margin, above), hold (hold repair), hook (the level's own repairs), vt (cells of the setup paths under
# the level's margin one Vt down, flow/eco_vt.tcl),
# clockleaves (the level's split of clock leaves with a slow edge once extracted), repeaters (the level's
# repeaters on nets over the slew limit once extracted, alone) and design (slew,
# capacitance and fanout on the estimate). By default it runs hold, hook and design.
set eco_steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "hold hook design"}]
if {"holdpins" in $eco_steps} {
    add_hold_pin_delays $eco_hold_margin_ps
}
if {"hold" in $eco_steps} {
    unset_case_analysis [get_ports scan_en]
    repair_hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_pct
    set_case_analysis 0 [get_ports scan_en]
}
if {"hook" in $eco_steps} {
    run_hook eco_repair
}
if {"vt" in $eco_steps} {
    eco_mark "setup by threshold voltage"
    swap_vt_on_setup_paths $eco_setup_margin_ps 4
}
if {"clockleaves" in $eco_steps} {
    split_slow_clock_leaves
}
if {"repeaters" in $eco_steps} {
    add_slew_repeaters [expr {[info exists ::env(ECO_REPEATER_MARGIN_PCT)] ? $::env(ECO_REPEATER_MARGIN_PCT) : 0}]
}

# Repair slew, capacitance and fanout after the last hold repair
# Hold buffers load the nets that they are put on, so the electrical repair comes last, with the test
# ports released as in the route stage. It runs on the placement estimate, because the resizer stops
# with RSZ-0074 on the global routes of a net that the hold repair has split.
if {"design" in $eco_steps} {
    eco_mark "slew repair"
    estimate_parasitics -placement
    release_test_ports
    # The estimate reads long wires short, so a session may ask for a wider margin (ECO_SLEW_MARGIN_PCT).
    if {[info exists ::env(ECO_SLEW_MARGIN_PCT)]} {
        set eco_slew_margin_pct $::env(ECO_SLEW_MARGIN_PCT)
    }
    repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
    hold_test_ports
}

# Treat a cell that a repair resized to another width as new
# It is placed again with the new buffers and its nets are routed again, because a wider cell left in
# place overlapped the fill beside it and its moved pin lost its wire (the top's slow session).
set resized_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) == [$inst getMaster]} {
        continue
    }
    if {[$master_before($name) getWidth] != [[$inst getMaster] getWidth]} {
        unset was_placed($name)
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
                lappend resized_nets [$iterm getNet]
            }
        }
    }
}
puts "ECO: [llength [lsort -unique $resized_nets]] nets of resized cells"

# Clear the fill around each new buffer
# Only nearby fill is removed, because remove_fillers followed by filler_placement took over half an
# hour on the bank, most of it in creating the fill instances again.
proc clear_fill_near_new_cells {margin_um {names {}}} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu $margin_um]
    set boxes {}
    set fills {}
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            lappend fills $inst
        } elseif {$names != {}} {
            if {[lsearch -exact $names [$inst getName]] >= 0} {
                lappend boxes [$inst getBBox]
            }
        } elseif {[$inst getPlacementStatus] == "PLACED" && ![info exists ::was_placed([$inst getName])]} {
            lappend boxes [$inst getBBox]
        }
    }
    # Collect first and destroy afterwards, since a destroyed instance must not be visited again.
    set doomed {}
    foreach other $fills {
        set fill [$other getBBox]
        foreach box $boxes {
            if {[$fill xMax] > [$box xMin] - $margin && [$fill xMin] < [$box xMax] + $margin
                && [$fill yMax] > [$box yMin] - $margin && [$fill yMin] < [$box yMax] + $margin} {
                lappend doomed $other
                break
            }
        }
    }
    foreach other $doomed {
        odb::dbInst_destroy $other
    }
    return [llength $doomed]
}
# Move each new cell that lies off the rows to the nearest free place on a row
# The slew repair drops wire buffers along long nets over the partitions, where there is no row, and
# clearing fill around such a buffer's own place frees no site (DPL-0036 in the top's slow session;
# clearing 10 um around every new cell then took 18,702 fill cells, and the session had not ended
# 80 minutes later). A cell beside the macro's row halo needs only the fill next to it cleared.
# Moved to the nearest side of the macro alone, a repeater of the top's second slew session landed
# where no row lies within 20 um, and placement failed (trial of the second slew session on run
# r20's databases), so the new place is the nearest one on a row, gap_um clear of every macro.
proc move_new_cells_off_macros {gap_um} {
    set block [ord::get_db_block]
    set gap [ord::microns_to_dbu $gap_um]
    # A cell that already stands on a row and meets no macro stays; a new place keeps the gap as well.
    set macros {}
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] != "PLACED" || [info exists ::was_placed([$inst getName])]} {
            continue
        }
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set w [expr {[$box xMax] - $x}]
        set h [expr {[$box yMax] - $y}]
        if {[eco_on_row $x $y $w $h $rows] && [eco_clear_of $x $y $w $h $outlines]} {
            continue
        }
        set best {}
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            if {$rx1 - $rx0 < $w || ($best != {} && abs($ry0 - $y) >= [lindex $best 0])} {
                continue
            }
            # Candidates: straight across onto the row, and beside each macro that the row meets
            set xs [list [expr {min(max($x, $rx0), $rx1 - $w)}]]
            foreach macro $macros {
                lassign $macro mx0 my0 mx1 my1
                if {$my1 > $ry0 && $my0 < $ry1} {
                    lappend xs [expr {min(max($mx0 - $w, $rx0), $rx1 - $w)}] [expr {min(max($mx1, $rx0), $rx1 - $w)}]
                }
            }
            foreach nx $xs {
                set distance [expr {abs($nx - $x) + abs($ry0 - $y)}]
                if {($best == {} || $distance < [lindex $best 0]) && [eco_clear_of $nx $ry0 $w $h $macros]} {
                    set best [list $distance $nx $ry0]
                }
            }
        }
        if {$best == {}} {
            continue
        }
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
    }
    return $moved
}
# Whether a cell meets none of the boxes, and whether its centre lies on a row
proc eco_clear_of {x y w h boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x + $w > $bx0 && $x < $bx1 && $y + $h > $by0 && $y < $by1} {
            return 0
        }
    }
    return 1
}
proc eco_on_row {x y w h rows} {
    set cx [expr {$x + $w / 2}]
    set cy [expr {$y + $h / 2}]
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$cx >= $rx0 && $cx <= $rx1 && $cy >= $ry0 && $cy <= $ry1} {
            return 1
        }
    }
    return 0
}
set block [ord::get_db_block]
puts "ECO: [move_new_cells_off_macros 1.5] new cells moved onto rows clear of the macros"
set cleared [clear_fill_near_new_cells 2.0]
puts "ECO: $cleared fill cells cleared"
set placed_before {}
foreach inst [$block getInsts] {
    if {[info exists was_placed([$inst getName])]} {
        lappend placed_before $inst
    }
}

# Place the new cells and reroute the nets that they touch
set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
        lappend changed $net
    }
}
foreach net [lsort -unique $resized_nets] {
    if {[lsearch -exact $changed $net] < 0} {
        lappend changed $net
    }
}
puts "ECO: [llength $changed] nets changed"

# Route again the signal nets that detailed routing left with a violation
set input_drc [expr {$eco_input == "6_route" ? "$report_dir/route_drc.rpt" : "$report_dir/eco_drc_$eco_input.rpt"}]
set output_drc [expr {$eco_output == "final" ? "$report_dir/eco_drc.rpt" : "$report_dir/eco_drc_$eco_output.rpt"}]
file delete $output_drc
if {[file exists $input_drc]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} [exec cat $input_drc]] {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net == "NULL"} {
            set net [$block findNet $name]
        }
        if {$net != "NULL" && [$net getSigType] == "SIGNAL" && [lsearch -exact $changed $net] < 0} {
            lappend changed $net
            puts "ECO: routing [$net getName] again"
        }
    }
}
if {[llength $changed] > 0} {
    # Lock the cells that were placed before, so that only the new buffers move
    foreach inst $placed_before {
        $inst setPlacementStatus LOCKED
    }
    # The cells are unlocked only after the incremental route, which would otherwise take each of
    # them for a moved cell and route every net again.
    # A buffer that the slew repair drops on a long wire over a partition has no free site within the
    # cleared fill (DPL-0036 in the top's slow session), so the fill is cleared wider until it fits.
    eco_mark "placement"
    # Only the fill around the cells that found no site is cleared again.
    foreach margin {5.0 10.0 20.0 0} {
        utl::teeStringBegin
        set failed [catch {detailed_placement} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$margin == 0} {
            error $message
        }
        set unplaced {}
        foreach {match name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
            lappend unplaced $name
        }
        if {$unplaced == {}} {
            error $message
        }
        puts "ECO: placement failed on [llength $unplaced] cells,\
            [clear_fill_near_new_cells $margin $unplaced] fill cells cleared within $margin um of them"
    }
    # The locked cells are listed again, since a retry destroys fill cells that the list held.
    # Setting the placement status of a destroyed instance corrupted the database: the fill placement
    # after a retry then never ended, in the hash table of instance names (the top's slew session, run r20).
    set placed_before {}
    foreach inst [$block getInsts] {
        if {[info exists was_placed([$inst getName])]} {
            lappend placed_before $inst
        }
    }
    foreach net $changed {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Route the changed nets globally
    # The incremental global route routes again a net whose pins moved or that was made while it
    # watched. Started after the repairs, it took the repairs' new nets for old ones, and 40 new nets
    # of the top's slow session whose cells the placer did not move got neither guides nor wires (run
    # r11), so it starts ahead of the repairs. A full global route gave those nets guides, but gave
    # the nets that keep their wires new guides too, and the detailed router stopped on them ("pin
    # not visited", run r11).
    eco_mark "global route, [llength $changed] nets changed"
    global_route -end_incremental
    foreach inst $placed_before {
        $inst setPlacementStatus PLACED
    }
    set unguided {}
    foreach net $changed {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {$unguided != {}} {
        utl::error FLW 72 "[llength $unguided] changed nets have no global route: [lrange $unguided 0 9]"
    }
    eco_mark "fill"
    filler_placement -prefix ECOFILL_ $fill_cells
    global_connect
} else {
    global_route -end_incremental
    global_connect
}

# Hand the database to the routing session
# Detailed routing runs in a session of its own (flow/eco_route.tcl, started by flow/eco.sh), which can
# start again from this database. A detailed_route that stopped with DRT-1231 (a pin without access
# point) and ran again in the same session kept the first run's partial work: in the bank's ECO of
# trial 3 of run r20 the second run began at 244 violations, rose to 920 and ended at 244.
set route_file [open $build_dir/${eco_output}_fill.txt w]
puts $route_file "route [expr {[llength $changed] > 0}]"
close $route_file
write_db $build_dir/${eco_output}_fill.odb
eco_mark "placed and globally routed"
