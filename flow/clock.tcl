# Clock tree procedures

# Tree settings, which a level's cts_route.tcl may change
set clock_delay_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_count 0
set clock_pad_count 0
set cts_cluster_size 24
set cts_cluster_diameter 50
set sram_clock_lead_ps 50
set clock_insertion_ps 0
set setup_margin_ps 10
set hold_margin_ps 5
set hold_buffer_pct 25
set eco_hold_margin_ps $hold_margin_ps
set eco_slew_margin_pct 10

# Timing pin of a database pin
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late arrival of a pin at the setup corner, in ps
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Clock pins of the registers, without clock gates and macros
proc register_clock_pins {{clock ""}} {
    set pins {}
    set selection [expr {$clock == "" ? [all_registers -clock_pins] : [all_registers -clock_pins -clock $clock]}]
    foreach pin $selection {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc mean_register_arrival {{clock ""}} {
    set total 0.0
    set pins [register_clock_pins $clock]
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Register clock pins below a clock net, through buffers, inverters and clock gates
proc clock_sinks {net_name} {
    set nets [list [[ord::get_db_block] findNet $net_name]]
    set pins {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm getIoType] != "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] == "CLK"} {
                lappend pins [sta_pin $iterm]
            } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] == "OUTPUT" && [$output getNet] != "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

proc mean_sink_arrival {net_name} {
    set values [lmap pin [clock_sinks $net_name] {late_arrival $pin}]
    return [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
}

# Disconnect the SRAM clock pins and return them with their nets
proc detach_sram_clocks {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] != "fakeregfile_128x64"} {
            continue
        }
        foreach name {rclk wclk} {
            set iterm [$inst findITerm $name]
            set net [$iterm getNet]
            if {$net == "NULL"} {
                utl::error FLW 60 "[$inst getName]/$name is not connected"
            }
            lappend pins [list [$inst getName] $name [$net getName]]
            $iterm disconnect
        }
    }
    return $pins
}

# Nets of the ungated buffer tree from the clk pin
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm clk] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output != "NULL" && [lsearch -exact $nets $output] < 0} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# Drive each SRAM's clock pins from a buffer of its own on the ungated tree
# The buffer's input takes the tree net whose arrival plus the buffer's own delay comes closest to the
# lead, and each micron between the net's driver and the SRAM counts as a tenth of a picosecond.
proc attach_sram_clocks {pins lead} {
    set block [ord::get_db_block]
    if {[llength $pins] == 0} {
        return
    }
    set target [expr {[mean_register_arrival] - $lead}]

    # Tree nets with their driver's arrival and place
    set candidates {}
    foreach net [clock_trunk_nets] {
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set arrival [late_arrival [sta_pin $driver]]
        lappend candidates [list [$net getName] $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts [format "SRAM clock: tree net %s at %.1f ps" [$net getName] $arrival]
    }

    # Add a buffer beside each SRAM's clock pins
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    set buffers {}
    foreach name [lsort -unique [lmap entry $pins {lindex $entry 0}]] {
        set inst [$block findInst $name]
        lassign [[$inst findITerm rclk] getAvgXY] found sx sy
        set buffer [odb::dbInst_create $block $master clkram_[incr ::sram_clock_count]]
        set net [odb::dbNet_create $block clkram_net_$::sram_clock_count]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] connect $net
        }
        $buffer setLocation $sx [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 3.0]}]
        $buffer setPlacementStatus PLACED
        lappend buffers [list $name $buffer [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]]
    }

    # Measure the buffer's delay on the root net, then pick each buffer's net
    set root [lindex $candidates 0]
    foreach entry $buffers {
        [[lindex $entry 1] findITerm A] connect [$block findNet [lindex $root 0]]
    }
    estimate_parasitics -placement
    set delays {}
    foreach entry $buffers {
        set inst [$block findInst [lindex $entry 0]]
        lappend delays [expr {[late_arrival [sta_pin [$inst findITerm rclk]]] - [lindex $root 1]}]
    }
    set delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "SRAM clock: buffer and wire take %.1f ps" $delay]
    foreach entry $buffers {
        lassign $entry name buffer sx sy
        set best ""
        set best_cost 1e9
        foreach candidate $candidates {
            lassign $candidate net arrival x y
            set cost [expr {abs($arrival + $delay - $target) + 0.1 * (abs($x - $sx) + abs($y - $sy))}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$block findNet $best]
    }
    estimate_parasitics -placement
    foreach entry $buffers {
        set inst [$block findInst [lindex $entry 0]]
        set net [[[lindex $entry 1] findITerm A] getNet]
        puts [format "SRAM clock: %s from %s, pins at %.1f ps, target %.1f ps" [lindex $entry 0] [$net getName] \
            [late_arrival [sta_pin [$inst findITerm rclk]]] $target]
    }
}

# Add buffers after a tree net's driver until the registers of a clock reach an insertion delay
# Each buffer is placed beside the driver and takes every load of the net.
# With no clock named, the registers are those below the net.
proc pad_clock_net {net_name clock insertion {prefix clkpad}} {
    set block [ord::get_db_block]
    if {$insertion <= 0} {
        return
    }
    set step 15.0
    set previous 0.0
    for {set count 0} {$count < 20} {incr count} {
        estimate_parasitics -placement
        set mean [expr {$clock == "" ? [mean_sink_arrival $net_name] : [mean_register_arrival $clock]}]
        if {$count > 0} {
            set step [expr {$mean - $previous}]
        }
        set previous $mean
        if {$mean >= $insertion - 0.5 * $step} {
            break
        }
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            set bterm [lindex [$net getBTerms] 0]
            lassign [$bterm getFirstPinLocation] found x y
        } else {
            lassign [$driver getAvgXY] found x y
        }
        insert_buffer -buffer_cell $::clock_delay_buffer -net [get_nets $net_name] \
            -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
            -buffer_name ${prefix}_$::clock_pad_count -net_name ${prefix}_net_$::clock_pad_count
        incr ::clock_pad_count
    }
    puts [format "Clock pad: registers of %s at %.1f ps after %d buffers on %s, target %.1f ps" \
        [expr {$clock == "" ? $net_name : $clock}] $mean $count $net_name $insertion]
}

# Clock arrival at the registers and the SRAMs, late at the setup corner
proc report_clock_arrival {file} {
    set out [open $file w]
    set values [lmap pin [register_clock_pins] {late_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "registers  %6d  mean %7.1f  min %7.1f  max %7.1f ps" [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {rclk wclk clk}} {
                    set pin [sta_pin $iterm]
                    puts $out [format "macro      %-40s %7.1f ps" [get_full_name $pin] [late_arrival $pin]]
                }
            }
        }
    }
    close $out
    puts [exec cat $file]
}

# Routing settings
# Each Vt has its own implant, so every row segment needs fill of its own flavour.
set fill_cells {}
foreach tag {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$tag
    }
}
set route_adjustment 0.25
set route_layer_adjustments {}
set route_options {}
