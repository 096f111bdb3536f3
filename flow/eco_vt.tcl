# Setup ECO by threshold voltage

# A cell of the same footprint in a lower Vt keeps its pins and routing, so the ECO moves each cell of
# the paths under the margin one Vt down (RVT to LVT, LVT to SLVT), and nothing is routed again.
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
