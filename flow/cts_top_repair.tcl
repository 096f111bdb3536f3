# Timing repair of the top after its H-tree

source flow/common.tcl
source flow/$level/config.tcl
source flow/clock.tcl
source flow/$level/cts_route.tcl
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

# Load the tree with the corners of the step
read_db $build_dir/5_cts.odb
read_timing_views
set_dont_use_cells
set_parasitics
estimate_parasitics -placement

source flow/cts_repair.tcl
