# Tap spread of the finished top at one corner

source flow/common.tcl
source flow/$level/config.tcl
set corner $::env(CORNER)
set top_odb [expr {[info exists ::env(TAP_SPREAD_ODB)] ? $::env(TAP_SPREAD_ODB) : "$build_dir/final.odb"}]
set_thread_count $thread_count
read_db $top_odb

# Load one corner alone, with the extracted parasitics ahead of the constraints
foreach lib [concat [corner_libs $corner] $macro_libs [block_libs $corner]] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_spef $::env(TAP_SPREAD_SPEF)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Take each partition's insertion from its measurement
foreach {name block} {bank_insertion_ps tbuf_bank resolve_insertion_ps tbuf_resolve} {
    set file $::env(TAP_SPREAD_DIR)/$block/partition_insertion.txt
    if {![regexp {mean ([0-9.]+) } [exec cat $file] -> $name]} {
        error "tap_spread: $file gives no mean insertion"
    }
}

set tap_spread_label "$corner ($top_odb, $::env(TAP_SPREAD_SPEF), $::env(SDC_FILE))"
set tap_spread_file $::env(TAP_SPREAD_FILE)
source scripts/tap_spread.tcl
