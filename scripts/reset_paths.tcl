# Reset path check

# Report and stop with status 1
# The check runs in OpenSTA alone, because OpenROAD links a netlist only with a LEF for every master,
# and the partitions have none before they are routed.
proc fail {message} {
    puts "reset_paths: FAIL $message"
    exit 1
}

proc progress {message} {
    puts "reset_paths: $message"
}

# Find the files
foreach name {LEVEL FLOW_HOME RESET_NETLIST} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {$::env(LEVEL) != "tbuf"} {
    fail "LEVEL is $::env(LEVEL), and the reset synchronizers live in the top (tbuf)"
}
set netlist $::env(RESET_NETLIST)
if {![file readable $netlist]} {
    fail "netlist $netlist does not exist"
}
if {[catch {
    source flow/common.tcl
    source flow/$level/config.tcl
} message]} {
    fail "flow settings: $message"
}

# Read the kit's Liberty at the setup corner, as synthesis does
# The kit's own warnings are counted rather than printed.
set libs [concat [corner_libs $setup_corner] $macro_libs]
set warnings 0
foreach lib $libs {
    if {![file readable $lib]} {
        fail "Liberty file $lib does not exist"
    }
    sta::redirect_string_begin
    set failed [catch {read_liberty $lib} message]
    set lib_log [sta::redirect_string_end]
    if {$failed} {
        fail "Liberty file $lib: $message"
    }
    incr warnings [llength [regexp -all -inline -line {^Warning} $lib_log]]
}
progress "read [llength $libs] Liberty files at $setup_corner ($warnings warnings in the kit's files)"

# Read and link the netlist, with the partitions as black boxes
# The partitions' Liberty views are left out on purpose, so that the check runs on a synthesized
# top before they exist and a partition pin is always an endpoint. Taps, fillers and decaps have a
# layout view only and link as black boxes too.
set physical_only {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$}
sta::redirect_string_begin
set failed [catch {
    read_verilog $netlist
    link_design $level
} message]
set link_log [sta::redirect_string_end]
if {$failed} {
    fail "netlist $netlist: $message"
}
foreach line [split $link_log "\n"] {
    if {[string trim $line] == ""} {
        continue
    }
    if {![regexp {module (\S+) not found\. Creating black box} $line -> module]
        || ([lsearch -exact $black_box_modules $module] < 0 && ![regexp $physical_only $module])} {
        fail "netlist $netlist: $line"
    }
}

# Check that Liberty describes every cell
# A cell with a layout view only passes when none of its pins is connected.
set instances [get_cells *]
set partitions {}
foreach inst $instances {
    if {[get_property $inst liberty_cell] != "NULL"} {
        continue
    }
    set cell [get_property $inst ref_name]
    if {[lsearch -exact $black_box_modules $cell] >= 0} {
        lappend partitions [get_full_name $inst]
        continue
    }
    if {[regexp $physical_only $cell]} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin net] != "NULL"} {
                fail "physical cell [get_full_name $inst] ($cell) has pin [get_full_name $pin] connected"
            }
        }
        continue
    }
    fail "no Liberty cell $cell for [get_full_name $inst]"
}
progress "netlist $netlist: [llength $instances] instances, partitions [lsort $partitions]"

# Mark the sequential cells from Liberty
# all_registers takes the cells with an ff or latch group or a clock-to-output arc. Clock gates and
# any other cell with a timing check are added, since all_registers leaves the integrated clock gates out.
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] register
}
set gates 0
foreach inst $instances {
    set name [get_full_name $inst]
    if {[dict exists $registers $name] || [get_property $inst liberty_cell] == "NULL"} {
        continue
    }
    if {[get_property $inst is_clock_gate]} {
        dict set registers $name "clock gate"
        incr gates
    } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        dict set registers $name macro
    }
}

# Class a Liberty cell by its timing arcs, once per cell
set arc_kinds [dict create]
proc lib_cell_kind {inst} {
    global arc_kinds
    set lib_cell [get_property $inst liberty_cell]
    set cell [get_property $inst ref_name]
    if {![dict exists $arc_kinds $cell]} {
        set kind combinational
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[lsearch -exact {combinational {tristate enable} {tristate disable}} [$arc_set role]] < 0} {
                set kind sequential
            }
        }
        dict set arc_kinds $cell $kind
    }
    return [dict get $arc_kinds $cell]
}

if {[dict size $registers] == 0} {
    fail "Liberty marks no register in $netlist"
}
progress "Liberty marks [expr {[dict size $registers] - $gates}] registers and $gates clock gates"

# Find the second stage of each synchronizer that a reset pin clears
# The clock generator's restart synchronizer is cleared while both resets are low.
set source_pattern {^(u_reset_core|u_reset_axi|u_clkgen)\.(u_sync|u_restart_sync)\.u_stage2$}
set sources {}
foreach inst $instances {
    if {[regexp $source_pattern [get_full_name $inst] -> block]} {
        lappend sources [list $block $inst]
    }
}
set found [lsort [lmap source $sources {lindex $source 0}]]
if {$found != {u_clkgen u_reset_axi u_reset_core}} {
    fail "expected exactly three synchronizer stages matching $source_pattern (u_clkgen, u_reset_axi,\
u_reset_core), found [llength $sources]: [lmap source $sources {get_full_name [lindex $source 1]}]"
}

# Collect the asynchronous set and clear pins
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}

# Trace the combinational fan-out of a net to its endpoints
# Each net keeps the pins by which it was first reached, so that one path to every endpoint can be
# printed. A partition, a macro, a sequential cell, a port or a second driver ends the trace.
proc trace_fanout {source_pin} {
    global registers partitions
    set start [$source_pin net]
    set reached [dict create [get_full_name $start] {}]
    set endpoints [dict create]
    set queue [list $start]
    set cells [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set net_name [get_full_name $net]
        set driver [get_full_name $source_pin]
        if {$net != $start} {
            set driver [lindex [dict get $reached $net_name] 1]
        }
        set iterator [$net connected_pin_iterator]
        set loads {}
        while {[$iterator has_next]} {
            lappend loads [$iterator next]
        }
        $iterator finish
        foreach pin $loads {
            set pin_name [get_full_name $pin]
            if {[$pin is_top_level_port]} {
                set kind [expr {[$pin is_load] ? "port" : "input port driving the same net"}]
                dict set endpoints $pin_name [list $kind $net_name]
                continue
            }
            set inst [$pin instance]
            set inst_name [get_full_name $inst]
            set cell [get_property $inst ref_name]
            if {$inst_name in $partitions} {
                dict set endpoints $pin_name [list "partition $cell" $net_name]
                continue
            }
            if {$pin_name == $driver} {
                continue
            }
            if {[get_property $pin direction] == "output"} {
                dict set endpoints $pin_name [list "second driver" $net_name]
                continue
            }
            if {[dict exists $registers $inst_name]} {
                dict set endpoints $pin_name [list "[dict get $registers $inst_name] $cell" $net_name]
                continue
            }
            if {[lib_cell_kind $inst] == "sequential"} {
                dict set endpoints $pin_name [list "timing-checked cell $cell" $net_name]
                continue
            }
            dict set cells $inst_name 1
            foreach output [get_pins -quiet -of_objects $inst] {
                if {[get_property $output direction] != "output" || [$output net] == "NULL"} {
                    continue
                }
                set next [$output net]
                set next_name [get_full_name $next]
                if {[dict exists $reached $next_name]} {
                    continue
                }
                dict set reached $next_name [list $pin_name [get_full_name $output] $net_name]
                lappend queue $next
            }
        }
    }
    return [list $endpoints $reached [dict size $cells]]
}

# Write one path from the source to an endpoint
proc example_path {source_pin reached endpoint net} {
    set hops [list $endpoint]
    while {[dict get $reached $net] != {}} {
        lassign [dict get $reached $net] input output previous
        set hops [linsert $hops 0 "$input>[file tail $output]"]
        set net $previous
    }
    return [join [linsert $hops 0 [get_full_name $source_pin]] " -> "]
}

# Check every endpoint against the ports and the next stage that the reset may reach
# The reset synchronizers may reach their domain's handshake outputs and their own next stage.
# The restart synchronizer may reach its own next stage and the divider, whose input takes the
# one-cycle restart pulse. Both resets asserted again within that cycle can change the divider's
# input near an edge, while both domains are in reset and the next release restarts the divider
# again, so no transfer and no register value depends on it.
set allowed_ports(u_reset_core) {frag_ready px_valid}
set allowed_ports(u_reset_axi) {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}
set allowed_ports(u_clkgen) {}
set allowed_registers(u_reset_core) {u_reset_core.rst_hold_q_reg/D}
set allowed_registers(u_reset_axi) {u_reset_axi.rst_hold_q_reg/D}
set allowed_registers(u_clkgen) {u_clkgen.restart_armed_q_reg/D u_clkgen.u_divider/D}
set offending 0
foreach source [lsort -index 0 $sources] {
    lassign $source block inst

    # Check that the stage is cleared asynchronously and drives a net
    set stage [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set outputs {}
    set clears 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] == "output" && [$pin net] != "NULL"} {
            lappend outputs $pin
        }
        if {[dict exists $async_pins [get_full_name $pin]]} {
            incr clears
        }
    }
    if {![dict exists $registers $stage] || $clears == 0} {
        fail "$stage ($cell) is not a register with an asynchronous clear"
    }
    if {[llength $outputs] == 0} {
        fail "$stage drives no net"
    }

    # Trace each output and judge its endpoints
    foreach pin $outputs {
        progress "$block: source [get_full_name $pin] ($cell), net [get_full_name [$pin net]]"
        lassign [trace_fanout $pin] endpoints reached cells
        set passed 0
        foreach endpoint [lsort -dictionary [dict keys $endpoints]] {
            lassign [dict get $endpoints $endpoint] kind net
            set ok 0
            set register [file dirname $endpoint]
            if {$kind == "port" && $endpoint in $allowed_ports($block)} {
                set ok 1
            } elseif {$endpoint in $allowed_registers($block) && [dict exists $registers $register]
                      && [dict get $registers $register] == "register"} {
                set ok 1
            }
            if {$ok} {
                progress "  allowed $endpoint ($kind)"
                incr passed
                continue
            }
            incr offending
            progress "  offending $endpoint ($kind)"
            progress "    path [example_path $pin $reached $endpoint $net]"
        }
        progress "$block: [dict size $endpoints] endpoints through $cells combinational cells, $passed allowed"
        if {[dict size $endpoints] == 0} {
            fail "[get_full_name $pin] reaches no endpoint"
        }
    }
}

# Report the verdict
if {$offending > 0} {
    fail "$offending endpoints take the asynchronous reset assertion through combinational logic"
}
progress "PASS: the three synchronizers reach only the allowed ports and registers"
exit 0
