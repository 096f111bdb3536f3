# Flat timing of the tile buffer

source flow/common.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set core_clock clk
file mkdir $out_dir
set records [open $out_dir/records.tsv w]

proc record {args} {
    puts $::records [join $args \t]
    flush $::records
}

proc picoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Name the partition instance that holds a pin, or tbuf for the top
proc region {pin} {
    set inst [$pin instance]
    set top [sta::top_instance]
    if {$inst eq "NULL" || $inst eq $top} {
        return tbuf
    }
    while {[$inst parent] ne $top} {
        set inst [$inst parent]
    }
    set name [get_full_name $inst]
    return [expr {[info exists ::partition_level($name)] ? $name : "tbuf"}]
}

# Read the corner's views
# Warning 1212 points at output pins with timing groups in the kit's own Liberty files.
puts "flat_timing: $mode $corner: reading Liberty"
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}

# Link the netlists
puts "flat_timing: $mode $corner: linking"
read_verilog $::env(FLAT_BANK_V)
read_verilog $::env(FLAT_RESOLVE_V)
read_verilog $::env(FLAT_TOP_V)
link_design tbuf
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
    set inst [$children next]
    set level [get_name [$inst cell]]
    if {$level in {tbuf_bank tbuf_resolve}} {
        set partition_level([get_full_name $inst]) $level
        record partition [get_full_name $inst] $level
    }
}
$children finish
set partitions [lsort [array names partition_level]]

# Read the parasitics, the top's first
# OpenSTA joins a partition's port nets to the top net only if that net already has its network,
# so reading the top's file last would leave every net across a boundary partly annotated.
puts "flat_timing: $mode $corner: reading parasitics"
array set spef_file [list tbuf $::env(FLAT_TOP_SPEF) tbuf_bank $::env(FLAT_BANK_SPEF) \
    tbuf_resolve $::env(FLAT_RESOLVE_SPEF)]
if {$spef_file(tbuf) ne ""} {
    read_spef $spef_file(tbuf)
}
foreach inst $partitions {
    set file $spef_file($partition_level($inst))
    if {$file ne ""} {
        read_spef -path $inst $file
    }
}
puts "flat_timing: $mode $corner: parasitics read"

# List the drivers without parasitics
# An unannotated driver that reaches no load is an unused input port, which is harmless.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out_dir/annotation.rpt w]
puts -nonewline $file $annotation
close $file
set list ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count list]} {
        record annotation $list $count
        continue
    }
    if {$list ne "unannotated" || ![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    if {[string first / $name] >= 0} {
        set pin [get_pins -quiet $name]
    } else {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
        record unannotated $name unknown
        continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] || ([$other is_top_level_port] && [get_property $other direction] eq "output")} {
            incr loads
        }
    }
    $connected finish
    record unannotated $name $loads
}

# Read the top's constraints on the built tree
puts "flat_timing: $mode $corner: reading $::env(FLAT_SDC)"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
puts "flat_timing: $mode $corner: constraints read"

set_propagated_clock [all_clocks]
write_sdc $out_dir/constraints.sdc
foreach clock [all_clocks] {
    record clock [get_name $clock] [picoseconds [$clock period]] [picoseconds [$clock time rise]] \
        [picoseconds [$clock time fall]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    record reference [lindex [split $key ,] 0] [get_full_name $pin] [region $pin]
}

# List the endpoints that the constraints leave untimed
# A port that carries a forwarded clock is a clock source, not a data endpoint, so it is let through.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
set file [open $out_dir/check_setup.rpt w]
puts -nonewline $file $messages
close $file
set faults 0
foreach line [split $messages \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Warning: There * unconstrained endpoint*" $line] && $line ni $clock_sources} {
        incr faults
    }
}
record untimed $faults

# Time the judged check, then the reported ones
set check $::env(FLAT_JUDGED_CHECK)
if {$check ni {setup hold}} {
    error "FLAT_JUDGED_CHECK is $check, not setup or hold"
}
set side [expr {$check eq "setup" ? "max" : "min"}]
puts "flat_timing: $mode $corner: timing ($check)"
set worst_slack [sta::worst_slack_cmd $side]
record wns $check [picoseconds $worst_slack]
record tns $check [picoseconds [sta::total_negative_slack_cmd $side]]
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/worst_paths.rpt
foreach reported $::env(FLAT_REPORTED_CHECKS) {
    set reported_side [expr {$reported eq "setup" ? "max" : "min"}]
    puts "flat_timing: $mode $corner: timing ($reported, reported)"
    record wns $reported [picoseconds [sta::worst_slack_cmd $reported_side]]
    record tns $reported [picoseconds [sta::total_negative_slack_cmd $reported_side]]
    report_checks -path_delay $reported_side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $out_dir/worst_paths_$reported.rpt
}

# Average the clock arrival at the registers of each region
# Clock gates and SRAMs are left out, as the partitions' own runs leave them out.
set registers [all_registers -clock_pins -clock [get_clocks $core_clock]]
foreach pin $registers {
    set cell [get_name [[$pin instance] cell]]
    if {[string match ICG* $cell] || ![string match *_ASAP7_75t_* $cell]} {
        continue
    }
    set name [region $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e20 || abs($late) > 1e20} {
        continue
    }
    if {![info exists register_count($name)]} {
        set register_count($name) 0
        set early_sum($name) 0.0
        set late_sum($name) 0.0
    }
    incr register_count($name)
    set early_sum($name) [expr {$early_sum($name) + $early}]
    set late_sum($name) [expr {$late_sum($name) + $late}]
}
foreach name [lsort [array names register_count]] {
    set count $register_count($name)
    record latency $name $count [format %.3f [expr {$early_sum($name) / $count}]] \
        [format %.3f [expr {$late_sum($name) / $count}]]
}

# Measure each clock's tree at the registers and at the H-tree taps
# Skew is the spread of the late arrivals at one corner, so OCV is left out of it.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match ICG* $cell] || ![string match *_ASAP7_75t_* $cell]} {
            continue
        }
        # The divider is clocked early on purpose, so that the AXI registers land on the core's arrival.
        if {[get_full_name [$pin instance]] eq "u_clkgen.u_divider"} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {abs($late) < 1e20} {
            lappend values $late
        }
    }
    if {[llength $values] > 0} {
        record tree $name [llength $values] [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
            [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]
    }
}
# A partition's clk pin is hierarchical and carries no arrival, so its tap is the bar-end buffer
# output that drives it.
foreach tap {htree_west/Y htree_east/Y htree_resolve/Y htree_logic_west/Y htree_logic/Y htree_logic_east/Y htree_ports/Y} {
    set pin [get_pins -quiet $tap]
    set late [expr {[llength $pin] == 1 ? [get_property $pin arrival_max_rise] : 1e30}]
    if {abs($late) < 1e20} {
        record tap $tap [format %.3f $late]
    } else {
        record tap $tap missing
    }
}

# Collect the partition ports
# A port's own timing is read on the leaf pins inside the partition: the driver of an output, the
# loads of an input. Clock ports are left out.
foreach inst $partitions {
    set outputs($inst) {}
    set inputs($inst) {}
    set pins [[get_cells $inst] pin_iterator]
    while {[$pins has_next]} {
        set port [$pins next]
        set direction [get_property $port direction]
        set connected [$port connected_pin_iterator]
        while {[$connected has_next]} {
            set leaf [$connected next]
            if {![$leaf is_leaf] || [region $leaf] ne $inst || [sta::is_clock $leaf]} {
                continue
            }
            if {$direction eq "output" && [$leaf is_driver]} {
                lappend outputs($inst) $leaf
                set port_of($leaf) $port
            } elseif {$direction eq "input" && [$leaf is_load]} {
                lappend inputs($inst) $leaf
                set port_of($leaf) $port
            }
        }
        $connected finish
    }
    $pins finish
    record ports $inst [llength $inputs($inst)] [llength $outputs($inst)]
}

# Time the ports against the core clock edges
# An output's arrival counts from its launch edge. An input's required time counts from the edge
# of the core clock that captures it: the next one for setup, the same one for hold.
set period [[sta::find_clock $core_clock] period]
sta::find_requireds
set port_file [open $out_dir/ports.tsv w]
puts $port_file [join {partition port direction leaf clock value_ps} \t]
foreach inst $partitions {
    foreach direction {output input} {
        set leaves [expr {$direction eq "output" ? $outputs($inst) : $inputs($inst)}]
        foreach leaf $leaves {
            set worst ""
            set worst_clock ""
            foreach vertex [$leaf vertices] {
                foreach transition {rise fall} {
                    set paths [$vertex path_iterator $transition $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
                            continue
                        }
                        set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                        if {$direction eq "output"} {
                            set value [expr {[$path arrival] - $launch}]
                        } else {
                            set required [$path required]
                            if {abs($required) > 1e-3} {
                                continue
                            }
                            set cycles [expr {floor($launch / $period + 1e-6)}]
                            set edge [expr {($side eq "max" ? $cycles + 1 : $cycles) * $period}]
                            set value [expr {$required - $edge}]
                        }
                        set later [expr {$direction eq "output" ? $side eq "max" : $side eq "min"}]
                        if {$worst eq "" || ($later ? $value > $worst : $value < $worst)} {
                            set worst $value
                            set worst_clock "$clock $mark"
                        }
                    }
                    $paths finish
                }
            }
            if {$worst eq ""} {
                continue
            }
            puts $port_file [join [list $inst [get_full_name $port_of($leaf)] $direction \
                [get_full_name $leaf] $worst_clock [picoseconds $worst]] \t]
        }
    }
}
close $port_file

# Gather the start and end points on each side of the boundaries
# Every path that leaves a partition starts in the fanin of its outputs, and every path that enters
# one ends in the fanout of its inputs, so these sets hold every path across a boundary.
foreach name [concat tbuf $partitions] {
    set starts($name) {}
    set ends($name) {}
}
foreach inst $partitions {
    if {[llength $outputs($inst)] > 0} {
        foreach pin [get_fanin -to $outputs($inst) -startpoints_only -flat] {
            if {[region $pin] eq $inst} {
                lappend starts($inst) $pin
            }
        }
        foreach pin [get_fanout -from $outputs($inst) -endpoints_only -flat] {
            if {[region $pin] eq "tbuf"} {
                lappend ends(tbuf) $pin
            }
        }
    }
    if {[llength $inputs($inst)] > 0} {
        foreach pin [get_fanin -to $inputs($inst) -startpoints_only -flat] {
            if {[region $pin] eq "tbuf" && [get_full_name $pin] ni $clock_sources} {
                lappend starts(tbuf) $pin
            }
        }
        foreach pin [get_fanout -from $inputs($inst) -endpoints_only -flat] {
            if {[region $pin] eq $inst} {
                lappend ends($inst) $pin
            }
        }
    }
}
set starts(tbuf) [lsort -unique $starts(tbuf)]
set ends(tbuf) [lsort -unique $ends(tbuf)]

# Report the worst path of each group across a boundary
puts "flat_timing: $mode $corner: boundary groups"
file mkdir $out_dir/groups
foreach from [concat tbuf $partitions] {
    foreach to [concat tbuf $partitions] {
        if {$from eq $to || [llength $starts($from)] == 0 || [llength $ends($to)] == 0} {
            continue
        }
        set found [find_timing_paths -from $starts($from) -to $ends($to) -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $found] == 0} {
            record group $from $to none
            continue
        }
        set worst [lindex $found 0]
        foreach end $found {
            if {[$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        set name ${from}__$to
        sta::set_report_path_format json
        sta::redirect_file_begin $out_dir/groups/$name.json
        sta::report_path_ends [list $worst]
        sta::redirect_file_end
        sta::set_report_path_format full
        sta::redirect_file_begin $out_dir/groups/$name.rpt
        sta::report_path_ends [list $worst]
        sta::redirect_file_end
        record group $from $to [picoseconds [$worst slack]] [llength $starts($from)] [llength $ends($to)]
    }
}

record done
close $records
puts "flat_timing: $mode $corner: session done"
