# Clock tree and routing settings

# Pad the root to the bank's insertion
# The placement estimate reads resolve's tall column longer than extraction does. Padded to 388 ps on
# the estimate, resolve reached 353.8 ps once extracted against the bank's 302.4 ps (first clean
# build of the closure pass), so the target is lowered by the difference.
set clock_insertion_ps 337

# Setup ECO by threshold voltage
# Once the ECO reads the SPEF ahead of the SDC, the line_valid inputs miss the clock gates of the line
# registers by 2.7 ps at SS, against +10.2 ps on the routed estimate.
set eco_setup_margin_ps 5.0
source flow/eco_vt.tcl

proc hook_eco_repair {} {
    swap_vt_on_setup_paths $::eco_setup_margin_ps 4
}
