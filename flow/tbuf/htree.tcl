# H-tree of the top level

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Add a placed clock buffer
proc htree_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Move loads onto a new net driven by a buffer
proc htree_net {name driver loads} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Move the AXI clock divider and its mux beside the clock root, in LVT
# Placed with the AXI registers at the west end, they sat at the end of 150 um of trunk, and the
# slow edges there gave the AXI registers 810 ps of insertion against 714.
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set divider_inst [$block findInst u_clkgen.u_divider]
set divider_cells [list $divider_inst [[[[$divider_inst findITerm D] getNet] getFirstOutput] getInst] \
    [$block findInst u_clkgen.u_axi_mux.u_mux] [$block findInst u_clkgen.u_axi_mux.u_select_inv]]
foreach inst $divider_cells offset {-3.0 -5.0 -3.0 -5.0} row {3 3 5 5} {
    $inst setLocation [expr {$pin_x + [ord::microns_to_dbu $offset]}] \
        [ord::microns_to_dbu [expr {$core_y + 0.27 * $row}]]
}
foreach {name master} $htree_divider_masters {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# Sort the loads of the clock net by tap
# The divider and the test input of the AXI clock mux take the early branch, the ingress (the fragment
# link's port registers and their clock gates) a port tap of its own, and every other register or clock
# gate of the top the logic tap of its third of the strip, since one tap in the middle left the
# registers at the ends of the 323 um strip 120 ps behind those near it.
set core [$block getCoreArea]
set third [expr {[$core dx] / 3}]
set taps [dict create west {} east {} resolve {} divider {} ports {} logic_west {} logic {} logic_east {}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    switch -glob -- $name {
        u_bank0 - u_bank2 { dict lappend taps west $iterm }
        u_bank1 - u_bank3 { dict lappend taps east $iterm }
        u_resolve { dict lappend taps resolve $iterm }
        u_clkgen.u_divider - u_clkgen.u_axi_mux.u_mux { dict lappend taps divider $iterm }
        u_ingress.* { dict lappend taps ports $iterm }
        default {
            lassign [$iterm getAvgXY] found x y
            if {$x < [$core xMin] + $third} {
                dict lappend taps logic_west $iterm
            } elseif {$x > [$core xMax] - $third} {
                dict lappend taps logic_east $iterm
            } else {
                dict lappend taps logic $iterm
            }
        }
    }
}
foreach tap {west east resolve divider ports logic_west logic logic_east} count {2 2 1 2 1 1 1 1} {
    if {[llength [dict get $taps $tap]] < $count} {
        utl::error FLW 80 "the clock net has [llength [dict get $taps $tap]] loads for the $tap tap"
    }
}

# Find the channel between the bank rows and the clk pin
set north_bank [[$block findInst u_bank0] getBBox]
set south_bank [[$block findInst u_bank2] getBBox]
set channel_y [ord::dbu_to_microns [expr {([$south_bank yMax] + [$north_bank yMin]) / 2}]]
set pin_x [ord::dbu_to_microns $pin_x]

# Place the root at the clk pin, the bar driver beside it and a bar end between each pair of bank taps
# The bar runs north from its driver over resolve to the channel, and then west and east along the
# channel to the two bar ends. Its driver has no other load and its ends stand at the same distance
# from the trunk, so that the two arms are alike once routed. With the bar on the trunk net, its
# Steiner tree with the strip's taps left the west arm 20 ps behind the east one at SS (run r09).
# The driver stays in the strip, since resolve covers the channel's centre.
set root [htree_buffer htree_root $htree_root_buffer $pin_x [expr {$core_y + 0.54}]]
set bar [htree_buffer htree_bar $htree_tap_buffer $pin_x [expr {$core_y + 2.16}]]
set west_x [lindex [pin_location [lindex [dict get $taps west] 0]] 0]
set east_x [lindex [pin_location [lindex [dict get $taps east] 0]] 0]
set arm [expr {($east_x - $west_x) / 2.0}]
set west [htree_buffer htree_west $htree_tap_buffer [expr {$pin_x - $arm}] [expr {$channel_y - 0.27}]]
set east [htree_buffer htree_east $htree_tap_buffer [expr {$pin_x + $arm}] [expr {$channel_y - 0.27}]]

# Place the resolve, logic and divider taps in the strip
lassign [pin_location [lindex [dict get $taps resolve] 0]] resolve_x resolve_y
set resolve [htree_buffer htree_resolve $htree_tap_buffer $resolve_x [expr {$resolve_y - 1.08}]]
set logic [htree_buffer htree_logic $htree_tap_buffer [expr {$pin_x + 4.0}] [expr {$core_y + 1.62}]]
set logic_x0 [ord::dbu_to_microns [expr {[$core xMin] + $third / 2}]]
set logic_x1 [ord::dbu_to_microns [expr {[$core xMax] - $third / 2}]]
set logic_west [htree_buffer htree_logic_west $htree_tap_buffer $logic_x0 [expr {$core_y + 1.62}]]
set logic_east [htree_buffer htree_logic_east $htree_tap_buffer $logic_x1 [expr {$core_y + 1.62}]]
set port_xs [lmap iterm [dict get $taps ports] {lindex [pin_location $iterm] 0}]
set ports_x [expr {[tcl::mathop::+ {*}$port_xs] / [llength $port_xs]}]
set ports [htree_buffer htree_ports $htree_tap_buffer $ports_x [expr {$core_y + 1.62}]]
lassign [pin_location [lindex [dict get $taps divider] 0]] divider_x divider_y
set divider [htree_buffer htree_divider $htree_divider_buffer $divider_x $divider_y]

# Wire the trunk and the taps
set trunk [htree_net htree_trunk $root [list [$bar findITerm A] \
    [$resolve findITerm A] [$logic findITerm A] [$logic_west findITerm A] [$logic_east findITerm A] \
    [$ports findITerm A] [$divider findITerm A]]]
[$root findITerm A] connect $clock_net
# The bar's net must not share its driver's name: the SPEF would read its nodes as that instance's pins.
htree_net htree_arms $bar [list [$west findITerm A] [$east findITerm A]]
htree_net htree_tap_west $west [dict get $taps west]
htree_net htree_tap_east $east [dict get $taps east]
htree_net htree_tap_resolve $resolve [dict get $taps resolve]
htree_net htree_tap_logic $logic [dict get $taps logic]
htree_net htree_tap_ports $ports [dict get $taps ports]
htree_net htree_tap_logic_west $logic_west [dict get $taps logic_west]
htree_net htree_tap_logic_east $logic_east [dict get $taps logic_east]
htree_net htree_tap_divider $divider [dict get $taps divider]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Taps and their pins
set tap_pins [dict create \
    west [dict get $taps west] east [dict get $taps east] \
    resolve [dict get $taps resolve] logic [list [$logic findITerm Y]] ports [list [$ports findITerm Y]] \
    logic_west [list [$logic_west findITerm Y]] logic_east [list [$logic_east findITerm Y]]]
proc tap_arrivals {tap_pins {below 0}} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {tap iterms} $tap_pins {
        set values [lmap iterm $iterms {late_arrival [sta_pin $iterm]}]
        set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$below} {
            set arrival [expr {$arrival + [dict get $::tap_insertion $tap]}]
        }
        dict set arrivals $tap $arrival
    }
    return $arrivals
}

# Insertion below each tap
# A partition's tap adds the partition's own insertion, measured on its routed database, and a logic
# tap the pad that its tree is given, so that the taps are balanced by their arrival at the registers.
set tap_insertion [dict create west $bank_insertion_ps east $bank_insertion_ps resolve $resolve_insertion_ps \
    logic $clock_insertion_ps logic_west $clock_insertion_ps logic_east $clock_insertion_ps \
    ports $clock_insertion_ps]

# Build the trees below the logic tap and behind the AXI clock mux
# Gated nets are listed too, because the tree builder leaves out any net of the list's fanout that
# is not named.
set tree_nets [list htree_tap_logic htree_tap_logic_west htree_tap_logic_east htree_tap_ports \
    [[[[$block findInst u_clkgen.u_axi_mux.u_mux] findITerm Y] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets] \
    -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load \
    {*}$htree_cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the leaves below each logic tap
# The tree builder does not balance the gated branches against the free ones: their registers came up
# to 90 ps apart at the slow corner (run r06), which cost hold buffers and port-register skew. Each
# leaf net whose registers arrive early takes a copy of its driver ahead of them, round by round,
# until it lies within a step of the tap's late leaves.
proc tap_leaves {net_name} {
    set nets [list [[ord::get_db_block] findNet $net_name]]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set registers {}
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm getIoType] != "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] == "CLK"} {
                lappend registers $iterm
            } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] == "OUTPUT" && [$output getNet] != "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {[llength $registers] > 0} {
            lappend leaves $registers
        }
    }
    return $leaves
}

proc leaf_arrival {registers} {
    set values [lmap iterm $registers {late_arrival [sta_pin $iterm]}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc balance_leaves {net_name} {
    set leaves [tap_leaves $net_name]
    for {set round 0} {$round < $::htree_leaf_rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [lmap registers $leaves {leaf_arrival $registers}]
        set sorted [lsort -real $arrivals]
        # The target is set once, from the tree as built, so that it does not climb with the leaves.
        if {$round == 0} {
            set target [lindex $sorted [expr {int($::htree_leaf_percentile * ([llength $sorted] - 1))}]]
        }
        set changed 0
        foreach registers $leaves arrival $arrivals {
            if {$target - $arrival <= $::htree_leaf_step_ps} {
                continue
            }
            set driver [[[lindex $registers 0] getNet] getFirstOutput]
            set master [[$driver getInst] getMaster]
            set cell [expr {[string match BUF* [$master getName]] ? [$master getName] : $::htree_leaf_buffer}]
            lassign [pin_location $driver] x y
            set name htree_leaf_$::htree_leaf_count
            incr ::htree_leaf_count
            insert_buffer -buffer_cell $cell -load_pins [lmap iterm $registers {sta_pin $iterm}] \
                -location [list $x [expr {$y + 0.27}]] -buffer_name $name -net_name ${name}_net
            incr changed
        }
        puts [format "Leaf balance %s round %d: %d leaves, %.1f to %.1f ps, target %.1f ps, %d delayed" \
            $net_name $round [llength $leaves] [lindex $sorted 0] [lindex $sorted end] $target $changed]
        if {$changed == 0} {
            break
        }
    }
}
# Strengthen the leaf drivers whose registers see a slow clock edge
# Long leaves behind the clock gates left 25 ingress registers at 79 ps of clock slew at the typical
# corner against 60 (run r06); the slow corner's slew, about 1.2 times the typical, is held here.
# The estimate reads the AXI leaves along the channel between the bank rows short, so they are held
# to a lower figure.
proc leaf_slew {registers} {
    return [tcl::mathfunc::max {*}[lmap iterm $registers {get_property [sta_pin $iterm] slew_max_rise}]]
}

# Split a leaf in its west and east halves, each behind a leaf buffer at its centre
# The parasitics are estimated again first, because a driver swapped earlier in the same round leaves
# them stale and insert_buffer then stops with EST-0104 (the port tap's tree in run r12). A leaf of one
# register, on a net that drives the tree on, gets one buffer of its own.
proc split_leaf {registers} {
    estimate_parasitics -placement
    set sorted [lsort -real -index 1 [lmap iterm $registers {list $iterm [lindex [pin_location $iterm] 0]}]]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        if {[llength $group] == 0} {
            continue
        }
        set iterms [lmap pair $group {lindex $pair 0}]
        set xs [lmap iterm $iterms {lindex [pin_location $iterm] 0}]
        set ys [lmap iterm $iterms {lindex [pin_location $iterm] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name htree_split_$::htree_leaf_count
        incr ::htree_leaf_count
        insert_buffer -buffer_cell $::htree_leaf_buffer -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
}

set htree_leaf_count 0
proc strengthen_leaves {net_name {limit_ps ""}} {
    if {$limit_ps == ""} {
        set limit_ps $::htree_leaf_slew_ps
    }
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach registers [tap_leaves $net_name] {
            set slew [leaf_slew $registers]
            if {$slew <= $limit_ps} {
                continue
            }
            set inst [[[[lindex $registers 0] getNet] getFirstOutput] getInst]
            set index [lsearch -exact $::htree_leaf_drivers [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $::htree_leaf_drivers] - 1} {
                puts [format "Leaf slew: %s drives %.1f ps, its registers are split in two" [$inst getName] $slew]
                split_leaf $registers
                incr changed
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $::htree_leaf_drivers [expr {$index + 1}]]]
            incr changed
        }
        puts "Leaf slew $net_name round $round: $changed drivers strengthened"
        if {$changed == 0} {
            break
        }
    }
}

foreach tap {logic_west logic logic_east ports} {
    strengthen_leaves htree_tap_$tap
    balance_leaves htree_tap_$tap
}

# Strengthen the leaves of the AXI registers too
# Behind the clock mux their leaves reached 98 ps of clock slew at the typical corner (run r08).
strengthen_leaves [[[[$block findInst u_clkgen.u_axi_mux.u_mux] findITerm Y] getNet] getName] $htree_axi_leaf_slew_ps
detailed_placement
estimate_parasitics -placement

# Pad the logic trees to the insertion delay of the partitions
# Each logic tree takes its tap's arrival plus the partitions' own insertion, measured once the tree
# hangs on the tap, so that balancing the taps afterwards moves its registers with the tap.
foreach tap {logic_west logic logic_east} {
    set tap_arrival [dict get [tap_arrivals $tap_pins] $tap]
    pad_clock_net htree_tap_$tap "" [expr {$tap_arrival + $clock_insertion_ps}] htree_${tap}_pad
}

# Take the fragment link's port registers ahead of the others
# The fragment inputs count from the registers' mean clock arrival with no hold time to spare, and the
# ingress registers behind their two clock gates came 16 ps after the mean at the fast corner (run r11),
# so that hold repair put 2,900 buffers on the 594 inputs, 14.6% of the top's cell area against under 10%.
# The port tap's tree is padded to the logic trees' insertion less a lead, and the tap counts its own
# insertion measured below it plus the lead, so that balancing the taps leaves its registers that lead
# ahead of the rest, inside sign-off's window of 5% of the period around the mean.
set tap_arrival [dict get [tap_arrivals $tap_pins] ports]
pad_clock_net htree_tap_ports "" [expr {$tap_arrival + $clock_insertion_ps - $htree_port_lead_ps}] htree_ports_pad
estimate_parasitics -placement
set ports_below [expr {[mean_sink_arrival htree_tap_ports] - [dict get [tap_arrivals $tap_pins] ports]}]
dict set tap_insertion ports [expr {$ports_below + $htree_port_lead_ps}]
puts [format "Port tap: %.1f ps below the tap, counted as %.1f ps" $ports_below [dict get $tap_insertion ports]]
detailed_placement

# Give an instance the master that brings its tap closest to a target
# The master is swapped in the database, because insert_buffer stops with EST-0104 after replace_cell.
proc size_for_tap {inst masters tap_pins tap target} {
    set best ""
    foreach name $masters {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set error [expr {abs([dict get [tap_arrivals $tap_pins 1] $tap] - $target)}]
        if {$best == "" || $error < [lindex $best 1]} {
            set best [list $name $error]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}

# Balance the taps
# A tap whose registers are reached early gets a delay buffer ahead of it, sized to the gap, and the
# tap buffers are then sized until every tap lies within a few picoseconds of the latest one. The logic
# taps are balanced with their trees and pads below them, since those set the load that the tap drives.
set delays [dict create]

# Add delay buffers ahead of the early taps, against the latest tap as built
# The AXI registers hang below the divider, the clock mux and a tree across the strip and the channel,
# and came 72 ps after the core registers (555 against 483 ps at SS in run r09), later than the divider
# branch can be made early. The core taps are then held back too, until the AXI registers' mean lies
# a lead after theirs, inside the core registers' spread.
set latest [tcl::mathfunc::max {*}[dict values [tap_arrivals $tap_pins 1]]]
set axi_mean [mean_register_arrival clk_axi]
puts [format "H-tree: taps up to %.1f ps, AXI registers at %.1f ps, lead %.1f ps" $latest $axi_mean $htree_axi_lead_ps]
set latest [expr {max($latest, $axi_mean - $htree_axi_lead_ps)}]
set target $latest
for {set round 0} {$round < 4} {incr round} {
    set arrivals [tap_arrivals $tap_pins 1]
    puts "H-tree delay round $round: [dict map {tap arrival} $arrivals {format %.1f $arrival}]"
    set changed 0
    dict for {tap arrival} $arrivals {
        if {$latest - $arrival <= $htree_delay_step_ps} {
            continue
        }
        set buffer [$block findInst htree_$tap]
        lassign [pin_location [$buffer findITerm A]] x y
        set name htree_delay_${tap}_$round
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [sta_pin [$buffer findITerm A]]] \
            -location [list $x [expr {$y + 0.27}]] -buffer_name $name -net_name ${name}_net
        dict lappend delays $tap [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
        set changed 1
    }
    if {!$changed} {
        break
    }
}

# Size the delay and tap buffers of each early tap
for {set round 0} {$round < 2} {incr round} {
    set arrivals [tap_arrivals $tap_pins 1]
    set latest [expr {max($target, [tcl::mathfunc::max {*}[dict values $arrivals]])}]
    puts "H-tree sizing round $round: [dict map {tap arrival} $arrivals {format %.1f $arrival}]"
    dict for {tap arrival} $arrivals {
        if {$latest - $arrival <= $htree_balance_ps} {
            continue
        }
        if {[dict exists $delays $tap]} {
            size_for_tap [lindex [dict get $delays $tap] end] $htree_delay_buffers $tap_pins $tap $latest
        }
        size_for_tap [$block findInst htree_$tap] $htree_tap_buffers $tap_pins $tap $latest
    }
}
set arrivals [tap_arrivals $tap_pins 1]
puts "H-tree balanced: [dict map {tap arrival} $arrivals {format %.1f $arrival}]"
detailed_placement

# Pad the divider branch until the AXI registers land on the core registers
pad_clock_net htree_tap_divider clk_axi [mean_register_arrival clk] htree_divider_pad
detailed_placement
estimate_parasitics -placement

# Bring the forwarded clock to the pin with the AXI registers
# The AXI master's budgets count from the clock at the axi_clk pin, so its edge there must meet the
# AXI registers' mean arrival for the input and output hold to need no delay chains. The port
# buffer takes delay buffers ahead of it while the pin is early.
proc forwarded_arrival {} {
    set net [[[ord::get_db_block] findBTerm axi_clk] getNet]
    return [late_arrival [sta_pin [$net getFirstOutput]]]
}
set axi_mean [mean_register_arrival clk_axi]
set port_buffer [[[[$block findBTerm axi_clk] getNet] getFirstOutput] getInst]
for {set count 0} {$count < 10} {incr count} {
    estimate_parasitics -placement
    set arrival [forwarded_arrival]
    if {$arrival >= $axi_mean - $htree_forward_window_ps} {
        break
    }
    lassign [pin_location [$port_buffer findITerm A]] x y
    set name htree_forward_$count
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [sta_pin [$port_buffer findITerm A]]] \
        -location [list $x [expr {$y + 0.27}]] -buffer_name $name -net_name ${name}_net
}
puts [format "Forwarded clock: axi_clk driven at %.1f ps after %d buffers, AXI registers at %.1f ps" \
    [forwarded_arrival] $count $axi_mean]
detailed_placement
estimate_parasitics -placement
check_net_names

# Report the taps
set report [open $report_dir/htree.rpt w]
set below [tap_arrivals $tap_pins 1]
dict for {tap arrival} [tap_arrivals $tap_pins] {
    puts $report [format "tap %-10s %7.1f ps, registers below at %7.1f ps" $tap $arrival [dict get $below $tap]]
}
puts $report [format "clk registers     %7.1f ps" [mean_register_arrival clk]]
puts $report [format "port registers    %7.1f ps" [mean_sink_arrival htree_tap_ports]]
puts $report [format "clk_axi registers %7.1f ps" [mean_register_arrival clk_axi]]
puts $report [format "axi_clk driver    %7.1f ps" [forwarded_arrival]]
close $report
puts [exec cat $report_dir/htree.rpt]
