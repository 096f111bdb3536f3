# Clock tree and routing settings

# H-tree buffers
set htree_root_buffer BUFx16f_ASAP7_75t_L
set htree_tap_buffer BUFx12_ASAP7_75t_L
set htree_divider_buffer BUFx12_ASAP7_75t_L
set htree_balance_ps 4.0
set clock_insertion_ps 320

# No net may share its name with an instance
# A SPEF names a net's inner nodes NET:N, which the timer reads as pin N of the instance NET. With the
# tree's buffers and nets named alike (run r13), every session that read the routed SPEF lost those
# nodes (STA-1652) and timed the registers below 84 leaf and delay buffers up to 26 ps early at SS.
proc check_net_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] != "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {$clashes != {}} {
        utl::error FLW 73 "[llength $clashes] nets share their names with instances: [lrange $clashes 0 9]"
    }
}

# Insertion of the routed partitions from their clk pins, at the slow corner
# Each partition pads its root on the placement estimate, which reads long by an amount of its own, so
# the taps are balanced with the insertion that scripts/partition_insertion.tcl measures on the routed
# and extracted partition.
proc partition_insertion {block} {
    set file build/$block/insertion.txt
    if {![file exists $file] || ![regexp -line {^mean_ps ([0-9.]+)$} [exec cat $file] -> value]} {
        utl::error FLW 81 "$file holds no insertion of $block"
    }
    return $value
}
set bank_insertion_ps [partition_insertion tbuf_bank]
set resolve_insertion_ps [partition_insertion tbuf_resolve]
set htree_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set htree_tap_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set htree_delay_step_ps 20.0
set htree_axi_lead_ps 30.0
# Lead of the fragment link's port registers over the logic trees, at the slow corner on the estimate
set htree_port_lead_ps 40.0
# Tap balance on the routed layout: rounds of one threshold-voltage swap, and the spread to stop at
set tap_balance_rounds 20
set tap_balance_target_ps 8.0
set htree_forward_window_ps 5.0
set htree_divider_masters {u_clkgen.u_divider DFFHQNx2_ASAP7_75t_L u_clkgen.u_axi_mux.u_mux AO22x2_ASAP7_75t_L}
set htree_cts_options {}

# Leaf balance below the logic taps: a leaf more than a step ahead of the tap's 90th percentile of
# leaf arrivals takes a copy of its driver (or the leaf buffer behind a clock gate), for a few rounds.
set htree_leaf_step_ps 12.0
set htree_leaf_percentile 0.9
set htree_leaf_rounds 5
set htree_leaf_buffer BUFx8_ASAP7_75t_L
# Held at 58 ps, because 65 ps left 4 ingress registers at 60.7 ps at TT once routed (run r09).
set htree_leaf_slew_ps 58.0
# An AXI leaf over 70 um of the channel between the bank rows read 98 ps at TT once routed (run r08).
set htree_axi_leaf_slew_ps 40.0
set htree_leaf_drivers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Routing
# The fragment pins and the ingress crowd the strip under bank 2, so global routing may end with a
# few overflows there and leaves them to the detailed router.
set route_adjustment 0.15
set route_options {-allow_congestion}

# Hold of the scan modes
# In shift and capture the clock mux passes clk straight to the AXI registers, up to 90 ps ahead of the
# divided clock. With test_mode released the timer takes that bypass as the early clock path, so the
# route and ECO stages also repair the hold misses that the scan modes show (33 buffers on the first
# pass's global route, clear_color to cfg_clear_color at -11.6 ps).
proc repair_scan_mode_hold {} {
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    repair_hold -hold_margin $::eco_hold_margin_ps -max_buffer_percent $::hold_buffer_pct
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Route guides of the H-tree's trunk and bar on M6 and M7
# The global router kept the clock layers for neither net: in run r15 the trunk ran 87 um on M2 and 76 um
# on M4 along the strip, and the bar branched 40 um short of the channel, so that the west arm ran 41 um
# up on M5 and the east arm 43 um along on M4. Routed so, the strip's far taps came late at FF by their
# wire, the east arm 17 ps ahead of the west one at both corners, and the taps spread over 25.5 ps at SS
# and 27.9 ps at FF after the tap-balance stage. After the global route, each of the two nets gets the
# guides of a comb instead: a spine on M6 along one gcell row, an M7 column from each pin to it, and a
# stack of via guides from M1 to M7 in each pin's gcell. The trunk's spine runs along the strip level with
# its driver, the root at the clk pin, and the bar's along the channel between the bank rows level with
# the two bar ends, from an M7 column that rises from the bar's driver over resolve, so that the two arms
# are mirror images. Spine and columns are three gcells wide, so that the router can pass the power grid's
# via stacks. With the trunk's spine level with the tap buffers 19 um north of the root (run r17), the
# divider's branch beside the root went up to the spine and back, 28.7 ps later at SS, and the AXI
# registers at the end of the channel came up to 606.2 ps against the 595 ps of flat timing.
proc clock_guide {net layer via ix0 iy0 ix1 iy1} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set xs [[$block getGCellGrid] getGridX]
    set ys [[$block getGCellGrid] getGridY]
    lassign [list [expr {max(0, min($ix0, $ix1))}] [expr {min([llength $xs] - 1, max($ix0, $ix1))}]] ix0 ix1
    lassign [list [expr {max(0, min($iy0, $iy1))}] [expr {min([llength $ys] - 1, max($iy0, $iy1))}]] iy0 iy1
    set die [$block getDieArea]
    set x1 [expr {$ix1 + 1 < [llength $xs] ? [lindex $xs [expr {$ix1 + 1}]] : [$die xMax]}]
    set y1 [expr {$iy1 + 1 < [llength $ys] ? [lindex $ys [expr {$iy1 + 1}]] : [$die yMax]}]
    set rect [odb::Rect]
    $rect init [lindex $xs $ix0] [lindex $ys $iy0] $x1 $y1
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
}
proc gcell_of {iterm} {
    set grid [[ord::get_db_block] getGCellGrid]
    lassign [$iterm getAvgXY] found x y
    return [list [lsearch -bisect -integer [$grid getGridX] $x] [lsearch -bisect -integer [$grid getGridY] $y]]
}
proc comb_guides {net spine_row} {
    $net clearGuides
    set columns {}
    foreach iterm [$net getITerms] {
        lassign [gcell_of $iterm] ix iy
        foreach layer {M1 M2 M3 M4 M5 M6} via {M2 M3 M4 M5 M6 M7} {
            clock_guide $net $layer $via $ix $iy $ix $iy
        }
        clock_guide $net M7 M7 [expr {$ix - 1}] $iy [expr {$ix + 1}] $spine_row
        clock_guide $net M6 M7 [expr {$ix - 1}] [expr {$spine_row - 1}] [expr {$ix + 1}] [expr {$spine_row + 1}]
        lappend columns $ix
    }
    set x0 [expr {[tcl::mathfunc::min {*}$columns] - 1}]
    set x1 [expr {[tcl::mathfunc::max {*}$columns] + 1}]
    clock_guide $net M6 M6 $x0 [expr {$spine_row - 1}] $x1 [expr {$spine_row + 1}]
    puts [format "Clock guides: %s on M6 along gcell row %d from column %d to %d, %d pins" \
        [$net getName] $spine_row $x0 $x1 [llength $columns]]
}
# The global router writes every net's guides again at the end of an incremental route, so the hook runs
# after the route stage's last one.
proc hook_route_guides {} {
    set block [ord::get_db_block]
    set trunk [$block findNet htree_trunk]
    comb_guides $trunk [lindex [gcell_of [$trunk getFirstOutput]] 1]
    set ends [lmap name {htree_west htree_east} {lindex [gcell_of [[$block findInst $name] findITerm A]] 1}]
    comb_guides [$block findNet htree_arms] [expr {([lindex $ends 0] + [lindex $ends 1]) / 2}]
}

# Slew after the hold repair
# The route stage runs at the fast corner, and the hold buffers that it adds left 16 pins over the
# 320 ps slew limit at the slow corner (370 ps at most). The fast corner's slew is about 0.87 of the
# slow one's there, so slew and capacitance are repaired again with 15% margin.
proc hook_route_repair {} {
    repair_scan_mode_hold
    release_test_ports
    repair_design -slew_margin 15 -cap_margin 15
    hold_test_ports
}

# Setup ECO by threshold voltage at the slow corner
# On the global-route estimate the tile copies of the registers in the channel still missed by 5.5 ps
# after setup repair, behind 90 ps of clock skew from the strip's state register, so the slow session
# of the ECO moves the cells of the paths under the margin one Vt down before its hold repair.
set eco_setup_margin_ps 5.0
source flow/eco_vt.tcl

# Repeaters on the nets whose extracted slew is over the limit
# The slew repair that follows runs on the placement estimate (the resizer stops with RSZ-0074 on the
# routed parasitics of a net that the hold repair has split), and that estimate read the lane outputs
# that cross resolve to the east banks short: an INVx2 driving 164 um to u_bank1/frag_depth[17] read
# 46 fF and 387 ps once extracted, against 320 ps (run r11). While the extracted parasitics are still
# loaded, each net with a pin over the limit gets a buffer halfway between its driver
# and the centre of its far loads, which the placement and routing of the ECO then take up.
set eco_repeater_cell BUFx4_ASAP7_75t_L

# With a margin, a net also counts when a pin of the top's own cells comes within that share of the
# cells' 320 ps limit (max_transition of every input pin in the kit's Liberty): the last fast session's
# changes and the router left lane_depth[94]_reg/D at 357 ps after a slow session (run r13).
set eco_slew_limit_ps 320.0

# A partition's input pin has a bound of its own, at every margin and in every slow session
# The partitions' timing views give their input pins scalar setup and hold constraints and no slew
# limit, and each partition times its inputs from a BUFx2 driving its own pin alone (about 11 ps), so
# the top's slew at the pin shows only in flat timing. In run r22 the top's final layout read 108
# partition input pins over 150 ps at SS, 33 over 250 ps and u_bank3/scan_in[1] at 381.8 ps (a BUFx4
# 60 um away, its wire routed on the lower metals at 5.4 kOhm and 38 fF); resolve's delay cell at
# u_resolve/scan_in[1] took 162 ps at 261 ps of slew against 103.5 ps in resolve's own timing, and
# flat timing read that input share 8.3 ps over, u_bank3/scan_in[0] 0.2 ps over at 256 ps. Each net
# that drives a partition input pin over this bound at the slow corner gets a repeater.
set eco_partition_pin_slew_ps 150.0
proc add_slew_repeaters {{margin_pct 0}} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins [lmap {match pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {set pin}]
    set margin_pins {}
    if {$margin_pct > 0} {
        set threshold [expr {$::eco_slew_limit_ps * (1.0 - $margin_pct / 100.0)}]
        # Driver pins count too: an input port's buffer driving a partition pin alone reached 321.4 ps at
        # its own output in sign-off (input660/Y, run r14 trial), where no load pin has a limit of its own.
        # A partition's input pin counts below, against its own bound, although its timing view gives it
        # no limit: the driver of u_bank3/scan_in[1], an input buffer 170 um away, came out at 304.4 ps and
        # the partition pin at 541.5 ps, 17.1 ps over the bank's input share in flat timing (run r15
        # trial), where its twin one run earlier had just crossed the threshold and been buffered.
        foreach pin [get_pins -hierarchical *] {
            set direction [get_property $pin direction]
            set partition [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::hard_blocks}]
            if {$direction ni {input output} || $partition} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew != "" && $slew > $threshold} {
                lappend margin_pins $pin
            }
        }
    }
    # Partition input pins, against the lower of their own bound and the margin's threshold
    set bound $::eco_partition_pin_slew_ps
    if {$margin_pct > 0} {
        set bound [expr {min($bound, $threshold)}]
    }
    set partition_pins 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] != "input"
            || [get_property [get_cells -of_objects $pin] ref_name] ni $::hard_blocks} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew != "" && $slew > $bound} {
            lappend margin_pins $pin
            incr partition_pins
        }
    }
    puts "ECO: $partition_pins partition input pins over [format %.0f $bound] ps"
    # The database's net is taken from the timer's, since a bus bit's name is escaped in the database
    # (lane_depth\[65\]) and a lookup by the timer's name misses it. The pins of the margin scan are kept
    # as objects, because the escaped name of a partition's bus pin (u_bank3/scan_in\[1\]) finds no pin.
    set nets {}
    foreach pin $margin_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            set db_net [sta::sta_to_db_net $net]
            if {$db_net != "NULL" && [lsearch -exact $nets $db_net] < 0} {
                lappend nets $db_net
            }
        }
    }
    foreach pin [lsort -unique $pins] {
        set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
        if {[llength $net] == 1} {
            set db_net [sta::sta_to_db_net $net]
            if {$db_net != "NULL" && [lsearch -exact $nets $db_net] < 0} {
                lappend nets $db_net
            }
        }
    }
    set count 0
    foreach net $nets {
        if {[$net getSigType] != "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set loads {}
        set farthest 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] != "INPUT"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            lappend loads [list $iterm $x $y $distance]
            set farthest [expr {max($farthest, $distance)}]
        }
        set far {}
        foreach load $loads {
            if {[lindex $load 3] >= 0.5 * $farthest} {
                lappend far $load
            }
        }
        if {$far == {}} {
            continue
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
        set x [ord::dbu_to_microns [expr {round(($dx + $cx) / 2.0)}]]
        set y [ord::dbu_to_microns [expr {round(($dy + $cy) / 2.0)}]]
        insert_buffer -buffer_cell $::eco_repeater_cell -load_pins [lmap load $far {sta_pin [lindex $load 0]}] \
            -location [list $x $y] -buffer_name eco_repeater_$::eco_repeater_count \
            -net_name eco_repeater_net_$::eco_repeater_count
        puts "ECO: repeater eco_repeater_$::eco_repeater_count on [$net getName], [llength $far] of [llength $loads] loads"
        incr ::eco_repeater_count
        incr count
    }
    puts "ECO: $count repeaters on nets over the slew limit once extracted"
}
set eco_repeater_count 0

# Clock leaves whose registers see a slow clock edge once extracted
# Two leaves of the tree's split step each carry AXI registers in two groups along the channel between
# the bank rows, about 130 um apart, with the leaf's BUFx16f between them: routed, their wires gave
# 83 ps of clock-pin slew at TT against 60 (run r13, 10 pins; 89 ps at SS), while the driver's own
# output slew was 27 ps. One buffer at the centre of all the registers left them at 93 ps, and a
# buffer behind the driver at the centre of each side mended the slew but put the registers a buffer
# later, about 24 ps, which broke the clock skew and insertion in flat timing (run r13c). A leaf with a
# register clock pin over eco_clock_leaf_slew_ps at SS is therefore split by the side of its driver,
# and each side whose farthest register lies over eco_clock_leaf_reach_um away gets a leaf buffer
# of its own at its centre, fed from the driver's input net, so that its registers stay one buffer
# below that net: on r13c's database the AXI registers then reached 561.0 ps at SS at the latest,
# against 598.3 behind the added buffers (run r14 trial). A driver left with no load is removed.
# At 55 ps the ingress leaf was split too, its registers at 59.8 ps at TT, and the buffer's delay on
# the capture side left two fragment inputs 7.5 ps short of hold at FF (run r13c).
set eco_clock_leaf_slew_ps 62.0
set eco_clock_leaf_reach_um 20.0
set eco_clock_leaf_buffer BUFx8_ASAP7_75t_L
set eco_clock_leaf_count 0
proc split_slow_clock_leaves {} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::hard_blocks} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew == "" || $slew <= $::eco_clock_leaf_slew_ps} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            set db_net [sta::sta_to_db_net $net]
            if {$db_net != "NULL" && [lsearch -exact $nets $db_net] < 0} {
                lappend nets $db_net
            }
        }
    }
    set reach [ord::microns_to_dbu $::eco_clock_leaf_reach_um]
    set master [[ord::get_db] findMaster $::eco_clock_leaf_buffer]
    set count 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set input_net "NULL"
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
                set input_net [$iterm getNet]
            }
        }
        if {$input_net == "NULL" || ![string match BUF* [[$driver_inst getMaster] getName]]} {
            puts "ECO: clock leaf [$net getName] is not driven by a clock buffer, left as it is"
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set sides [dict create west {} east {}]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] != "INPUT"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            dict lappend sides [expr {$x < $dx ? "west" : "east"}] [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
        }
        dict for {side loads} $sides {
            if {$loads == {} || [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 3}]] <= $reach} {
                continue
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
            set name eco_clock_leaf_$::eco_clock_leaf_count
            set copy [odb::dbInst_create $block $master $name]
            $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block eco_clock_leaf_net_$::eco_clock_leaf_count]
            $copy_net setSigType CLOCK
            incr ::eco_clock_leaf_count
            foreach iterm [$copy getITerms] {
                if {[$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getSigType] == "SIGNAL"} {
                    $iterm connect $input_net
                } elseif {[$iterm getIoType] == "OUTPUT"} {
                    $iterm connect $copy_net
                }
            }
            foreach load $loads {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            puts [format "ECO: clock leaf %s, %s side: %d registers behind a buffer beside %s at (%.1f, %.1f)" \
                [$net getName] $side [llength $loads] [$driver_inst getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr count
        }
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] == "INPUT"} {
                incr loaded
            }
        }
        if {$loaded == 0} {
            puts "ECO: [$driver_inst getName] drives nothing now and is removed"
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $net
        }
    }
    puts "ECO: $count clock leaf buffers beside their drivers"
}

proc hook_eco_repair {} {
    set loaded [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : $::corners}]
    if {$::setup_corner in $loaded} {
        swap_vt_on_setup_paths $::eco_setup_margin_ps 4
    }
    repair_scan_mode_hold
    if {$::setup_corner in $loaded} {
        add_slew_repeaters
    }
}
