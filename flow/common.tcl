# Shared flow settings

set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $report_dir

# ASAP7 platform files, read where they lie
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT first: it gives the flops, tie cells and clock buffers
set vt_flavours {LVT RVT SLVT}
set vt_tags {L R SL}
set slvt_limit_pct 28.0

# Corner names follow the Liberty file names
set corners {SS FF}
set setup_corner SS
set hold_corner FF

proc corner_libs {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    return $files
}

# The SRAM has a typical view only, used at every corner
set macro_libs [list $lib_dir/fakeregfile_128x64.lib]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set place_buffer BUFx2_ASAP7_75t_L
set clock_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Routing layers of a partition
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layers {M4 M5}

# Hardened partitions that a level holds, with views from their own placed databases
proc block_lefs {} {
    set lefs {}
    foreach block [expr {[info exists ::hard_blocks] ? $::hard_blocks : {}}] {
        lappend lefs build/$block/$block.lef
    }
    return $lefs
}

proc block_libs {corner} {
    set libs {}
    foreach block [expr {[info exists ::hard_blocks] ? $::hard_blocks : {}}] {
        lappend libs build/$block/${block}_$corner.lib
    }
    return $libs
}

# Read the physical views
proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs [block_lefs]] {
        read_lef $lef
    }
}

# Load both corners for timing
# A session that must see one corner alone names it in TIMING_CORNERS.
proc read_timing_views {} {
    global corners macro_libs
    set loaded [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : $corners}]
    define_corners {*}$loaded
    foreach corner $loaded {
        foreach lib [concat [corner_libs $corner] $macro_libs [block_libs $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Keep repair away from the cells that mapping avoids
proc set_dont_use_cells {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells] > 0} {
            set_dont_use $cells
        }
    }
}

# Set layer and wire parasitics
proc set_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    # Give M8 and M9 the extraction rules' resistance, because the platform leaves it out and drop analysis stops.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Estimate clock wires with M5's RC rather than the platform's average, because the tree is routed on M5.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Repair hold, with the level's delay cells free for this repair alone
# A level may name delay cells in hold_delay_cells. The platform bars them (its *xp* pattern), and they
# stay barred from every other repair, where a slow buffer would cost setup; for hold they give more
# delay for their area than chains of BUFx2. On the top's tree (run r12) hold repair at FF with HB4xp67
# met +5.0 ps with 1,941 cells at 7.8% of the cell area, where BUFx2 alone stopped at -51.0 ps with
# 3,422 at 9.7%.
proc repair_hold {args} {
    set cells {}
    if {[info exists ::hold_delay_cells]} {
        foreach name $::hold_delay_cells {
            set cells [concat $cells [get_lib_cells */$name]]
        }
    }
    if {[llength $cells] == 0} {
        repair_timing -hold {*}$args
        return
    }
    unset_dont_use $cells
    set failed [catch {repair_timing -hold {*}$args} message]
    set_dont_use $cells
    if {$failed} {
        error $message
    }
    # A level may let the plain buffers repair what the delay cells leave (hold_buffer_fallback)
    # A delay cell drives too weakly to split a net of high fanout, so repair leaves such nets alone.
    if {[info exists ::hold_buffer_fallback] && $::hold_buffer_fallback} {
        repair_timing -hold {*}$args
    }
}

# Test ports that the functional constraints hold by case analysis
# Repair skips the nets that case analysis holds, so these are released while slew, capacitance and
# fanout are repaired, and held low again afterwards as the functional constraints have them.
proc test_ports {} {
    return [get_ports -quiet {scan_en test_mode}]
}

proc release_test_ports {} {
    foreach port [test_ports] {
        unset_case_analysis $port
    }
}

proc hold_test_ports {} {
    foreach port [test_ports] {
        set_case_analysis 0 $port
    }
}

# Run a level's own step at a named point of a stage, if its settings define one
# A level defines proc hook_NAME in its config.tcl (placement) or cts_route.tcl (later stages).
proc run_hook {name} {
    if {[llength [info procs ::hook_$name]] > 0} {
        puts "Hook: $name"
        ::hook_$name
    }
}

# Read the SDC and stop on any warning it raises
# A warning while reading means that a name matched nothing, which would leave a constraint out silently.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING [^\n]*} $messages]
    if {[llength $warnings] > 0} {
        utl::error FLW 1 "$sdc raised [llength $warnings] warnings"
    }
}

# Stop on unconstrained endpoints, unclocked registers and loops
# A port that carries a forwarded clock is a clock source, not a data endpoint, so it is let through.
proc check_timing_setup {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    set faults {}
    foreach line [split $messages "\n"] {
        set line [string trim $line]
        if {$line == "" || [string match "Warning: There * unconstrained endpoint*" $line]} {
            continue
        }
        if {[lsearch -exact $clock_ports $line] < 0} {
            lappend faults $line
        }
    }
    if {[llength $faults] > 0} {
        utl::error FLW 2 "check_setup is not clean: [lrange $faults 0 4]"
    }
}

# Stop on a macro that is unplaced, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            utl::error FLW 3 "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 4 "macro [$inst getName] lies outside the core"
        }
        foreach other $boxes {
            lassign $other name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                utl::error FLW 5 "macro [$inst getName] overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "Macros: [llength $boxes] placed, inside the core, no overlap"
}

# Write the stage reports
proc report_stage {stage} {
    global report_dir level corners
    set block [ord::get_db_block]

    # Report the corners that the session loaded
    set loaded [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : $corners}]
    set setup_corner [expr {$::setup_corner in $loaded ? $::setup_corner : [lindex $loaded 0]}]
    set hold_corner [expr {$::hold_corner in $loaded ? $::hold_corner : [lindex $loaded 0]}]

    # Count cells by Vt, without taps and macros
    set counts [dict create L 0 R 0 SL 0]
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
            dict incr counts $tag
        }
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            incr flops
        }
    }
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    # Summarize
    set summary [open $report_dir/${stage}_summary.txt w]
    puts $summary "level            $level"
    puts $summary "stage            $stage"
    puts $summary "cells            $cells"
    puts $summary "flops            $flops"
    foreach tag {L R SL} name {LVT RVT SLVT} {
        puts $summary [format "%-16s %d (%.1f%%)" $name [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $cells}]]
    }
    puts $summary [format "cell area        %.1f um2" $cell_area]
    puts $summary [format "tap area         %.1f um2" $tap_area]
    puts $summary [format "macro area       %.1f um2" $macro_area]
    puts $summary [format "core area        %.1f um2" $core_area]
    puts $summary [format "utilization      %.1f%%" $utilization]
    puts $summary [format "setup wns        %.1f ps (%s)" [expr {1e12 * [sta::worst_slack_cmd max]}] [join $loaded ", "]]
    puts $summary [format "setup tns        %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    set clocks [expr {[info exists ::clock_tree_built] ? "propagated clocks" : "ideal clocks"}]
    puts $summary [format "hold wns         %.1f ps (%s, %s)" [expr {1e12 * [sta::worst_slack_cmd min]}] [join $loaded ", "] $clocks]
    close $summary
    puts [exec cat $report_dir/${stage}_summary.txt]
    if {100.0 * [dict get $counts SL] / $cells > $::slvt_limit_pct} {
        utl::error FLW 6 "SLVT cells exceed $::slvt_limit_pct% of $level"
    }

    # Worst setup paths at the slow corner
    report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.rpt
    if {[info exists ::loop_registers]} {
        set loop [get_cells $::loop_registers]
        report_checks -path_delay max -corner $setup_corner -from $loop -to $loop \
            -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_loop.rpt
    }
    report_checks -path_delay min -corner $hold_corner -group_path_count 5 \
        -digits 1 > $report_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt
    utl::redirectFileBegin $report_dir/${stage}_cells.rpt
    report_cell_usage
    utl::redirectFileEnd

    # Picture of the layout
    set resolution [expr {max(0.05, [ord::dbu_to_microns [[$block getDieArea] dx]] / 2000.0)}]
    save_image -resolution $resolution $report_dir/${stage}.png
}
