# Clock tree and timing repair

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

# Load the placed database with both corners
read_db $build_dir/4_place.odb
read_timing_views
set_dont_use_cells
read_constraints $sdc_file
set_parasitics
set block [ord::get_db_block]

# Build the tree
# The top builds its H-tree by script. A partition builds its tree from the clk pin, with the SRAMs
# taken off the clock net first, because the tree builder would put them on a macro tree of their own.
if {[file exists flow/$level/htree.tcl]} {
    source flow/$level/htree.tcl
} else {
    set sram_clock_pins [detach_sram_clocks]
    clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable \
        -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Clock the SRAMs ahead of the lane registers
    # An early SRAM clock pays the macro's 50 ps input hold and gives the read path the same time back.
    attach_sram_clocks $sram_clock_pins $sram_clock_lead_ps

    # Pad the root to the common insertion delay of the partitions
    pad_clock_net [[[$block findBTerm clk] getNet] getName] clk $clock_insertion_ps
    estimate_parasitics -placement
    detailed_placement
}

# Repair in the same session, or at the top in a session of its own
# With both corners loaded, the timer mixes their delays in the latency of the divided AXI clock, so
# the top builds and balances its tree at the slow corner alone and repairs afterwards.
if {[file exists flow/$level/htree.tcl]} {
    write_db $build_dir/5_cts.odb
} else {
    source flow/cts_repair.tcl
}
