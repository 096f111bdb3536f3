# Clock tree and routing settings

# Pad the root to the common insertion of the partitions, which the bank sets
set clock_insertion_ps 320

# Hold ECO
# The routed bank holds +2.4 ps once extracted, and new buffers dropped among its routed SRAM pin
# channels left 430 violations that detailed routing could not clear, so the ECO repairs only what
# misses and otherwise routes the net left with a short again.
set eco_hold_margin_ps 0

# Setup ECO by threshold voltage
# The routed bank missed setup by 1.8 ps once extracted (run r07), on lane paths whose cells were all
# LVT already.
set eco_setup_margin_ps 5.0
source flow/eco_vt.tcl

proc hook_eco_repair {} {
    swap_vt_on_setup_paths $::eco_setup_margin_ps 4
}
