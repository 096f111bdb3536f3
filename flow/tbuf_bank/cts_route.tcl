# Clock tree and routing settings

# Pad the root to the insertion of resolve, the slowest partition (run r05)
set clock_insertion_ps 320

# Hold ECO
# The routed bank holds +2.4 ps once extracted, and new buffers dropped among its routed SRAM pin
# channels left 430 violations that detailed routing could not clear, so the ECO repairs only what
# misses and otherwise routes the net left with a short again.
set eco_hold_margin_ps 0

# Setup ECO by threshold voltage
# The routed bank missed setup by 1.8 ps once extracted (run r07), on lane paths whose cells were all
# LVT already. A cell of the same footprint in a lower Vt keeps its pins and routing, so the ECO moves
# each cell of the paths under the margin one Vt down (RVT to LVT, LVT to SLVT), and nothing is routed
# again.
set eco_setup_margin_ps 5.0

proc swap_vt_on_setup_paths {margin_ps rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $margin_ps]
        set changed 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [sta::sta_to_db_pin [get_property $point pin]]
                if {$pin == "NULL" || [$pin getIoType] != "OUTPUT"} {
                    continue
                }
                set inst [$pin getInst]
                set name [[$inst getMaster] getName]
                if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]
                    && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
                    continue
                }
                set master [[ord::get_db] findMaster $faster]
                if {$master != "NULL"} {
                    $inst swapMaster $master
                    incr changed
                }
            }
        }
        puts [format "ECO: Vt round %d, %d paths under %.1f ps, %d cells one Vt down, setup WNS %.1f ps" \
            $round [llength $paths] $margin_ps $changed [expr {1e12 * [sta::worst_slack_cmd max]}]]
        if {$changed == 0} {
            break
        }
    }
}

proc hook_eco_repair {} {
    swap_vt_on_setup_paths $::eco_setup_margin_ps 4
}
