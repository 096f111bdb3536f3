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
# margin, above), hold (hold repair), hook (the level's own repairs),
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
# Move each new cell that lies over a macro to the nearest side of it
# The slew repair drops wire buffers along long nets over the partitions, where there is no row, and
# clearing fill around such a buffer's own place frees no site (DPL-0036 in the top's slow session;
# clearing 10 um around every new cell then took 18,702 fill cells, and the session had not ended
# 80 minutes later). A cell beside the macro's row halo needs only the fill next to it cleared.
proc move_new_cells_off_macros {gap_um} {
    set block [ord::get_db_block]
    set gap [ord::microns_to_dbu $gap_um]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] != "PLACED" || [info exists ::was_placed([$inst getName])]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]
                || [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
                continue
            }
            set x [$box xMin]
            set y [$box yMin]
            set w [expr {[$box xMax] - $x}]
            set h [expr {[$box yMax] - $y}]
            set best {}
            foreach {nx ny} [list \
                [expr {[$macro xMin] - $gap - $w}] $y [expr {[$macro xMax] + $gap}] $y \
                $x [expr {[$macro yMin] - $gap - $h}] $x [expr {[$macro yMax] + $gap}]] {
                # A side that lands on another macro is no place either
                set free [expr {$nx >= [$core xMin] && $nx + $w <= [$core xMax]
                    && $ny >= [$core yMin] && $ny + $h <= [$core yMax]}]
                foreach other $macros {
                    if {$nx + $w > [$other xMin] && $nx < [$other xMax]
                        && $ny + $h > [$other yMin] && $ny < [$other yMax]} {
                        set free 0
                        break
                    }
                }
                set distance [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$free && ($best == {} || $distance < [lindex $best 0])} {
                    set best [list $distance $nx $ny]
                }
            }
            if {$best == {}} {
                break
            }
            $inst setLocation [lindex $best 1] [lindex $best 2]
            incr moved
            break
        }
    }
    return $moved
}
set block [ord::get_db_block]
puts "ECO: [move_new_cells_off_macros 1.5] new cells moved off the macros"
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
    eco_mark "detailed route"

    # Route in detail, routing again any net whose pin lost its access point
    # The router can stop with DRT-1231 on a pin beside a new buffer, and routes it once its wires are gone.
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $output_drc -db_process_node 7 \
            -droute_end_iter 64 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
            error $message
        }
        set iterm [$block findITerm [string map {\\ ""} $pin_name]]
        if {$iterm == "NULL"} {
            set iterm [$block findITerm $pin_name]
        }
        if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL"} {
            error $message
        }
        puts "ECO: routing [[$iterm getNet] getName] again for $pin_name"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
} else {
    global_route -end_incremental
    global_connect
}
eco_mark "done routing"
set violations 0
if {[file exists $output_drc]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $output_drc]]]
}
puts "ECO: detailed route left $violations violations"

# Write the views
write_db $build_dir/$eco_output.odb
if {$eco_output == "final"} {
    write_def $build_dir/final.def
    write_verilog $build_dir/final.v
    write_verilog -include_pwr_gnd $build_dir/final_pg.v
}
if {$violations > 0} {
    utl::warn FLW 71 "the hold repair left $violations routing violations, see $output_drc"
}
# The summary times the SPEF read back, since extract_parasitics alone leaves the timer on the estimate.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
read_spef $build_dir/$eco_output.spef
report_stage $eco_output
