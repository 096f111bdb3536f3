# Untimed register pins

source flow/common.tcl
source flow/$level/config.tcl
set mode $::env(UNTIMED_MODE)
set design $::env(UNTIMED_DESIGN)
set sdc_file [expr {[info exists ::env(UNTIMED_SDC)] ? $::env(UNTIMED_SDC) : "flow/sdc/$level.$mode.sdc"}]
set corner [expr {[info exists ::env(UNTIMED_CORNER)] ? $::env(UNTIMED_CORNER) : $setup_corner}]
set tree_built [expr {[info exists ::env(UNTIMED_TREE)] && $::env(UNTIMED_TREE)}]
set prefix "untimed: $level $mode:"

proc fail {message} {
    puts "$::prefix FAIL: $message"
    exit 1
}

# Pins that the constraints leave untimed on purpose
# Each entry names the levels, the modes, the check that is left out, the pin patterns and the reason.
set exceptions {
    {
        {tbuf} {func shift capture} hold
        {u_reset_core.u_sync.u_stage*/RESETN u_reset_axi.u_sync.u_stage*/RESETN u_clkgen.u_restart_sync.u_stage*/RESETN}
        "rst_n and s_axi_aresetn clear the synchronizers at once, so the SDC bounds the assertion with set_max_delay and cuts the removal check with set_false_path -hold"
    }
}

# Check the inputs
# A synthesized netlist of the top holds the partitions as black boxes, so it is linked with their own
# synthesized netlists, and a database with their timing views.
set libs [concat [corner_libs $corner] $macro_libs]
set block_netlists {}
if {[string match *.odb $design]} {
    set libs [concat $libs [block_libs $corner]]
} elseif {[info exists hard_blocks]} {
    foreach block $hard_blocks {
        lappend block_netlists build/$block/1_synth.v
    }
}
foreach file [concat [list $design $sdc_file] $libs $block_netlists] {
    if {![file readable $file]} {
        fail "$file does not exist"
    }
}

# Read the design
# Warning 1212 points at output pins with timing groups in the kit's own Liberty files.
suppress_msg 1212
puts "$prefix reading Liberty at $corner"
foreach lib $libs {
    read_liberty $lib
}
puts "$prefix reading $design"
if {[string match *.odb $design]} {
    read_db $design
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach netlist [concat $block_netlists [list $design]] {
        read_verilog $netlist
    }
    link_design $level
}

# List the register data pins and the constants that the netlist ties
set data_pins [all_registers -data_pins]
set register_count [llength [all_registers]]
puts "$prefix $register_count registers, [llength $data_pins] data pins"
if {$register_count == 0 || [llength $data_pins] == 0} {
    fail "the design has no registers"
}
foreach pin $data_pins {
    set netlist_value([get_full_name $pin]) [sta::pin_sim_logic_value $pin]
}

# Read the constraints as the flow does
puts "$prefix reading $sdc_file"
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints $sdc_file
if {[llength [all_clocks]] == 0} {
    fail "$sdc_file creates no clock"
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Find the exception that covers one missing check of a pin
proc exception_for {name check} {
    set index 0
    foreach entry $::exceptions {
        lassign $entry levels modes excepted patterns reason
        if {$::level in $levels && $::mode in $modes && $check eq $excepted && [matches_any $name $patterns]} {
            return $index
        }
        incr index
    }
    return -1
}

# Sort every data pin by its checks
puts "$prefix timing"
set kinds {}
set untimed {}
set used {}
set region_pins {}
set region_untimed {}
foreach pin $data_pins {
    set name [get_full_name $pin]
    set cell [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    regsub {x[0-9p]+[A-Z]*_ASAP7_75t_(L|R|SL)$} $cell {} family
    regsub {\[[0-9]+\]$} $port {} bus
    set kind $family/$bus
    if {![dict exists $kinds $kind]} {
        dict set kinds $kind {pins 0 timed 0 tied 0 held 0 excepted 0 untimed 0}
    }
    dict set kinds $kind pins [expr {[dict get $kinds $kind pins] + 1}]

    set missing {}
    if {![finite [get_property $pin slack_max]]} {
        lappend missing setup
    }
    if {![finite [get_property $pin slack_min]]} {
        lappend missing hold
    }
    set value [sta::pin_sim_logic_value $pin]
    if {[llength $missing] == 0} {
        set class timed
    } elseif {$netlist_value($name) in {0 1}} {
        set class tied
    } elseif {$value in {0 1} && [string match SDF* $cell] && $port eq "SE"} {
        # Scan enables are held by the mode: at 1 on the pins in shift, at 0 through scan_en otherwise.
        set class held
    } elseif {$value in {0 1}} {
        set class untimed
        lappend untimed [list $name $cell "held at $value by the constraints"]
    } else {
        set class excepted
        set reasons {}
        foreach check $missing {
            set index [exception_for $name $check]
            if {$index < 0} {
                set class untimed
                lappend reasons "no $check check"
            } else {
                dict set used $index 1
            }
        }
        if {$class eq "untimed"} {
            # Tell a launch that never arrives from a capture clock that never comes
            set arrives 0
            foreach edge {rise fall} {
                if {[finite [get_property $pin arrival_max_$edge]]} {
                    set arrives 1
                }
            }
            lappend reasons [expr {$arrives ? "data arrives, no capture clock" : "no data arrival"}]
            lappend untimed [list $name $cell [join $reasons ", "]]
        }
    }
    dict set kinds $kind $class [expr {[dict get $kinds $kind $class] + 1}]

    # Count by partition instance in a linked top
    set parts [split $name /]
    set region [expr {[llength $parts] > 2 ? [lindex $parts 0] : $level}]
    dict incr region_pins $region
    if {$class eq "untimed"} {
        dict incr region_untimed $region
    }
}

# Report each kind of pin
puts [format "%s %-32s %7s %7s %7s %7s %8s %7s" $prefix kind pins timed tied held excepted untimed]
set totals {pins 0 timed 0 tied 0 held 0 excepted 0 untimed 0}
foreach kind [lsort [dict keys $kinds]] {
    set counts [dict get $kinds $kind]
    puts [format "%s %-32s %7d %7d %7d %7d %8d %7d" $prefix $kind {*}[dict values $counts]]
    foreach {key count} $counts {
        dict incr totals $key $count
    }
}
puts [format "%s %-32s %7d %7d %7d %7d %8d %7d" $prefix total {*}[dict values $totals]]
if {[dict size $region_pins] > 1} {
    foreach region [lsort [dict keys $region_pins]] {
        set count [expr {[dict exists $region_untimed $region] ? [dict get $region_untimed $region] : 0}]
        puts "$prefix $region: [dict get $region_pins $region] data pins, $count untimed"
    }
}

# Report the exceptions
set stale 0
set index 0
foreach entry $exceptions {
    lassign $entry levels modes check patterns reason
    if {$level in $levels && $mode in $modes} {
        if {[dict exists $used $index]} {
            puts "$prefix excepted ($check): $patterns, because $reason"
        } else {
            puts "$prefix stale exception ($check): $patterns matches no untimed pin"
            incr stale
        }
    }
    incr index
}

# Show the first untimed pins
foreach entry [lrange [lsort -index 0 $untimed] 0 9] {
    lassign $entry name cell reason
    puts "$prefix untimed $name ($cell): $reason"
}

if {[llength $untimed] > 0} {
    fail "[llength $untimed] of [llength $data_pins] data pins untimed"
}
if {$stale > 0} {
    fail "$stale of the exceptions match no untimed pin"
}
puts "$prefix PASS: [dict get $totals timed] timed, [dict get $totals tied] tied, [dict get $totals held] held,\
    [dict get $totals excepted] excepted of [llength $data_pins] data pins"
