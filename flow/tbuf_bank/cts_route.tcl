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

# Keep signal wires on M5 off the strip just inside each slot SRAM's pin edge
# The macro's M4 obstruction begins 0.1 um in from its pin edge, and M5 is free over it. In run r20 the
# detailed router ran a net south on an M5 track 0.136 um inside an SRAM's edge and dropped a via there
# onto M4, into the obstruction; the short survived the route stage and the ECO. An M5 obstruction over
# that strip keeps such vias out of the macro while the M5 tracks over the pins themselves stay free.
set sram_edge_keepout_um {0.04 0.40}
proc hook_route_guides {} {
    set block [ord::get_db_block]
    set m5 [[[ord::get_db] getTech] findLayer M5]
    set from [ord::microns_to_dbu [lindex $::sram_edge_keepout_um 0]]
    set to [ord::microns_to_dbu [lindex $::sram_edge_keepout_um 1]]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] != "fakeregfile_128x64"} {
            continue
        }
        set box [$inst getBBox]
        set pin [[$inst findITerm {rdata_out[0]}] getBBox]
        if {abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax])} {
            set x0 [expr {[$box xMin] + $from}]
            set x1 [expr {[$box xMin] + $to}]
        } else {
            set x0 [expr {[$box xMax] - $to}]
            set x1 [expr {[$box xMax] - $from}]
        }
        odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
        incr count
    }
    puts "Route: M5 kept off the pin edge strip of $count SRAMs"
}
