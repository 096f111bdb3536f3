# Functional ECO on the routed top

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

proc eco_mark {step} {
    puts "ECO: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $step"
}

# Load the released database at the fast corner
read_db $::env(ECO_START_ODB)
read_timing_views
set_dont_use_cells
set ::clock_tree_built 1
set_parasitics
read_spef $::env(ECO_START_SPEF)
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Record the start
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) 1
}
global_route -start_incremental

# Find a cell or net by its netlist name
# The database keeps a backslash before each bracket of a name that is not a bus bit.
proc eco_find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object == "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object == "NULL"} {
        utl::error FLW 206 "no [string tolower $kind] $name in the database"
    }
    return $object
}

# Add the new cone
proc eco_add_cell {name master connections} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell == "NULL"} {
        utl::error FLW 201 "no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net_name} $connections {
        odb::dbITerm_connect [$inst findITerm $pin] [eco_find Net $net_name]
    }
    lappend ::eco_new_cells $inst
}

# Move a register pin from its old net to the new cone
proc eco_reconnect {register pin net_name old_name} {
    set block [ord::get_db_block]
    set iterm [[eco_find Inst $register] findITerm $pin]
    if {[$iterm getNet] == "NULL" || [$iterm getNet] != [eco_find Net $old_name]} {
        utl::error FLW 203 "$register/$pin is not on $old_name"
    }
    lappend ::eco_old_nets [$iterm getNet]
    $iterm disconnect
    odb::dbITerm_connect $iterm [eco_find Net $net_name]
    lappend ::eco_endpoints "[[$iterm getInst] getName]/$pin"
}

set eco_new_cells {}
set eco_old_nets {}
set eco_endpoints {}
eco_mark "patch"
source $::env(ECO_PATCH_TCL)
puts "ECO: [llength $eco_new_cells] cells added, [llength $eco_endpoints] register pins moved to the new cones"

# Remove what the change leaves dead
# A net without loads loses its driver, unless that is a register, a macro or a port, and the driver's
# own input nets are looked at in turn.
set removed {}
set queue $eco_old_nets
while {$queue != {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver != "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
foreach line $removed {
    puts "ECO: removed $line"
}
puts "ECO: [llength $removed] dead cells removed"

# Place each new cell at the middle of the pins that it connects, off the macros
set gap [ord::microns_to_dbu 1.5]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
            [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_of_macros {x y w h} {
    foreach box $::macros {
        lassign $box bx0 by0 bx1 by1
        if {$x + $w > $bx0 && $x < $bx1 && $y + $h > $by0 && $y < $by1} {
            return 0
        }
    }
    return 1
}
# Put a cell on the nearest row place to (x, y) that is clear of the macros
proc seat_cell {inst x y} {
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    set best {}
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx1 - $rx0 < $w} {
            continue
        }
        set candidates [list [expr {min(max($x, $rx0), $rx1 - $w)}]]
        foreach macro $::macros {
            lassign $macro mx0 my0 mx1 my1
            if {$my1 > $ry0 && $my0 < $ry1} {
                lappend candidates [expr {min(max($mx0 - $w, $rx0), $rx1 - $w)}] [expr {min(max($mx1, $rx0), $rx1 - $w)}]
            }
        }
        foreach nx $candidates {
            set distance [expr {abs($nx - $x) + abs($ry0 - $y)}]
            if {($best == {} || $distance < [lindex $best 0]) && [clear_of_macros $nx $ry0 $w $h]} {
                set best [list $distance $nx $ry0]
            }
        }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    $inst setPlacementStatus PLACED
}

# The cells are placed in the order that the patch made them, inputs first, so that a cell can
# follow the new cells that feed it.
foreach inst $eco_new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer == $inst || [$peer getPlacementStatus] == "NONE"} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    seat_cell $inst [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

# Clear the fill under and beside the new cells
# Fill is cleared along the cell's own row and the rows next to it, since the rows are 0.27 um high.
proc clear_fill {cells margin_um} {
    set margin [ord::microns_to_dbu $margin_um]
    set row_margin [ord::microns_to_dbu [expr {min($margin_um, 0.3)}]]
    set doomed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set fill [$inst getBBox]
        foreach cell $cells {
            set box [$cell getBBox]
            if {[$fill xMax] > [$box xMin] - $margin && [$fill xMin] < [$box xMax] + $margin
                && [$fill yMax] > [$box yMin] - $row_margin && [$fill yMin] < [$box yMax] + $row_margin} {
                lappend doomed $inst
                break
            }
        }
    }
    foreach inst $doomed {
        lappend ::eco_fill_removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    return [llength $doomed]
}

# Legalize the new cells alone
# A cell that finds no free site gets the fill around it cleared wider, and only that cell.
# The start cells are locked by name and unlocked by name afterwards, because a handle kept across the
# fill's removal can point at a destroyed instance, and setting its status corrupts the database.
proc lock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists ::start_cell([$inst getName])] && [$inst getPlacementStatus] == "PLACED"} {
            $inst setPlacementStatus LOCKED
            set ::locked_cell([$inst getName]) 1
        }
    }
}
proc unlock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists ::locked_cell([$inst getName])]} {
            $inst setPlacementStatus PLACED
        }
    }
    array unset ::locked_cell
}
proc place_new_cells {} {
    set block [ord::get_db_block]
    set cells $::eco_new_cells
    foreach margin {2.0 5.0 10.0 20.0} {
        puts "ECO: [clear_fill $cells $margin] fill cells cleared within $margin um of [llength $cells] new cells"
        utl::teeStringBegin
        set failed [catch {detailed_placement} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set cells {}
        foreach {match name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
            lappend cells [$block findInst $name]
        }
        if {$cells == {}} {
            error $message
        }
    }
    error $message
}
set eco_fill_removed {}
eco_mark "placement"
lock_start_cells
place_new_cells

# Repair slew and capacitance on the new nets alone
# Every other net is marked dont_touch for the repair and gets its own mark back afterwards. The
# estimate reads long wires short, so the repair runs with 30% margin: the first routed trial left the
# 220 um net from the credit compare to the STATUS select at 588 ps of slew at SS, against 320 ps.
proc new_cell_outputs {} {
    set nets {}
    foreach inst $::eco_new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}
eco_mark "slew repair of the new nets"
estimate_parasitics -placement
set touch_marks {}
foreach net [$block getNets] {
    lappend touch_marks $net [$net isDoNotTouch]
    $net setDoNotTouch 1
}
foreach net [new_cell_outputs] {
    $net setDoNotTouch 0
}
release_test_ports
repair_design -slew_margin 30 -cap_margin 30
hold_test_ports
foreach {net mark} $touch_marks {
    $net setDoNotTouch $mark
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])] && [lsearch -exact $eco_new_cells $inst] < 0} {
        lappend repair_cells $inst
    }
}
puts "ECO: [llength $repair_cells] buffers on the new nets: [lmap inst $repair_cells {$inst getName}]"
if {$repair_cells != {}} {
    foreach inst $repair_cells {
        set box [$inst getBBox]
        seat_cell $inst [$box xMin] [$box yMin]
    }
    set eco_new_cells [concat $eco_new_cells $repair_cells]
    place_new_cells
}

# Delay the new paths that miss hold at the fast corner
# The cone is timed on the placement estimate with the test ports released, as the flow's hold
# sessions time it, and each endpoint under the margin gets delay cells in front of its pin. The
# estimate reads short paths a few picoseconds better than extraction, so the margin here is 10 ps
# over the flow's own.
set eco_extra_hold_ps 10.0
proc hold_slack {pin_name} {
    release_test_ports
    set slack [get_property [get_pins $pin_name] slack_min]
    hold_test_ports
    return $slack
}
estimate_parasitics -placement
set delay_cells {}
foreach endpoint $eco_endpoints {
    set slack [hold_slack $endpoint]
    puts [format "ECO: %s hold slack %.1f ps on the estimate" $endpoint $slack]
    set count 0
    while {$slack < $eco_hold_margin_ps + $eco_extra_hold_ps} {
        if {$count >= 6} {
            utl::error FLW 204 "$endpoint still misses hold after $count delay cells"
        }
        set name eco11_hold_[llength $delay_cells]
        set iterm [$block findITerm $endpoint]
        lassign [$iterm getAvgXY] found x y
        unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list [get_pins $endpoint]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
        set cell [$block findInst $name]
        lappend delay_cells $cell
        lappend eco_new_cells $cell
        place_new_cells
        estimate_parasitics -placement
        set slack [hold_slack $endpoint]
        incr count
        puts [format "ECO: %s hold slack %.1f ps with %d delay cells" $endpoint $slack $count]
    }
}

# Route the changed nets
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
foreach net $changed {
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: net [$net getName] to route"
}
eco_mark "global route, [llength $changed] nets changed"
global_route -end_incremental
unlock_start_cells
set unguided {}
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {$unguided != {}} {
    utl::error FLW 205 "[llength $unguided] changed nets have no global route: $unguided"
}

# Fill again and hand over to detailed routing
filler_placement -prefix ECO11FILL_ $fill_cells
global_connect
set summary [open $build_dir/eco_patch.txt w]
puts $summary "cells_added [llength $eco_new_cells]"
puts $summary "cells_removed [llength $removed]"
puts $summary "delay_cells [llength $delay_cells]"
puts $summary "nets_changed [llength $changed]"
foreach inst $eco_new_cells {
    set box [$inst getBBox]
    puts $summary [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
foreach line $removed {
    puts $summary "removed $line"
}
foreach name $eco_fill_removed {
    puts $summary "fill_removed $name"
}
foreach endpoint $eco_endpoints {
    puts $summary "endpoint $endpoint"
}
foreach net $changed {
    puts $summary "net [$net getName]"
}
close $summary
puts [exec cat $build_dir/eco_patch.txt]
set route_file [open $build_dir/final_fill.txt w]
puts $route_file "route 1"
close $route_file
write_db $build_dir/final_fill.odb
eco_mark "placed and globally routed"
