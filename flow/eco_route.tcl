# Detailed routing of an ECO session, and the session's views

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

proc eco_mark {step} {
    puts "ECO: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $step"
}

# Load the placed and globally routed database that flow/eco.tcl wrote
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
set output_drc [expr {$eco_output == "final" ? "$report_dir/eco_drc.rpt" : "$report_dir/eco_drc_$eco_output.rpt"}]
set fill_db $build_dir/${eco_output}_fill.odb
if {![regexp -line {^route ([01])$} [exec cat $build_dir/${eco_output}_fill.txt] -> route]} {
    utl::error FLW 74 "$build_dir/${eco_output}_fill.txt does not say whether to route"
}
read_db $fill_db
set block [ord::get_db_block]

# Route in detail
# The router can stop with DRT-1231 on a pin beside a new buffer, and routes it once its wires are gone.
# The net's wires are then taken off in the database, and flow/eco.sh starts this session again on it
# (exit code 3), since a second detailed_route in one session keeps the first one's partial work.
if {$route} {
    eco_mark "detailed route"
    file delete $output_drc
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $output_drc -db_process_node 7 \
        -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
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
        puts "ECO: routing [[$iterm getNet] getName] again for $pin_name, in a new session"
        odb::dbWire_destroy [[$iterm getNet] getWire]
        write_db $fill_db
        exit 3
    }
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

# Time the routed layout
# The summary times the SPEF read back, since extract_parasitics alone leaves the timer on the estimate.
# The SPEF is read ahead of the SDC, which measures the registers' mean clock arrival as it is read.
read_timing_views
set_dont_use_cells
set ::clock_tree_built 1
set_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
read_spef $build_dir/$eco_output.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]
report_stage $eco_output
