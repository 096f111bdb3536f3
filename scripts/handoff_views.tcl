# Hand-off views of a finished level

source flow/common.tcl
source flow/$level/config.tcl
set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
set source_dir [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : $build_dir}]
set_thread_count $thread_count
read_db $source_dir/final.odb
puts "handoff: $level $view from $source_dir/final.odb"

# Abstract and netlists
# The partitions' abstracts are written as flow/abstract.tcl writes them. The same call gives the
# top its M9 supply pins, where the bumps land, and blocks every layer over the die.
if {$view == "physical"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set type [$master getType]
            if {$type == "CORE_SPACER" || $type == "CORE_WELLTAP" || [string match ENDCAP* $type]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $out_dir/$level.v
    write_verilog -include_pwr_gnd $out_dir/${level}_pg.v
    puts "handoff: $level LEF and netlists written, [llength $physical_only] physical-only masters left out of $level.v"
    exit
}

# Extract the wires again when the flow's own SPEF was not written from this database
# The layer settings need Liberty units, so one corner is read first.
if {$view == "extract"} {
    foreach lib [concat [corner_libs $setup_corner] $macro_libs] {
        read_liberty $lib
    }
    set_parasitics
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(HANDOFF_SPEF)
    puts "handoff: $level extracted with the flow's rules"
    exit
}

# Load one corner alone
# With several corners loaded the model mixes their delays, and a fast view then takes the slow ones.
set corner $view
foreach lib [concat [corner_libs $corner] $macro_libs [block_libs $corner]] {
    read_liberty $lib
}

# Read the parasitics, the constraints without the input driver, and the parasitics again
# The SPEF goes first, as sign-off reads it, so that the port delays take the registers' extracted
# mean arrival. It is read again after the SDC, because a model written without the second read put
# a constant 27 ps on the bank's clock-to-output arcs at SS, which the flow's own views do not have.
set ::env(TBUF_TIMING_VIEW) 1
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
puts [format "handoff: %s %s Liberty written, setup WNS %.1f ps, hold WNS %.1f ps" $level $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
