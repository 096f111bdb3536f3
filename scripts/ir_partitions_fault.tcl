# Top without the via stacks into one partition

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(IR_FAULT_INST)]
set net [$block findNet $::env(IR_FAULT_NET)]
set bbox [$inst getBBox]
set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]

# Keep the stacks within IR_FAULT_KEEP_UM of the partition's vertical centre line, when it is given
set keep -1
if {[info exists ::env(IR_FAULT_KEEP_UM)]} { set keep [expr {round($::env(IR_FAULT_KEEP_UM) * [$block getDbUnitsPerMicron])}] }

# Remove the other M5-M6, M6-M7 and M7-M8 vias over the partition, with their M6 and M7 pads
# A pad left behind would be a piece of its own, on which PSM stops.
set removed 0
set kept 0
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M6 M7}} continue
        }
        if {$layer ni {M5 M6 M7}} continue
        if {[$box xMin] < [$bbox xMin] || [$box xMax] > [$bbox xMax] || [$box yMin] < [$bbox yMin] || [$box yMax] > [$bbox yMax]} continue
        if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) <= $keep} { incr kept; continue }
        odb::dbSBox_destroy $box
        incr removed
    }
}
if {$removed == 0} {
    puts "Error: no stack of $::env(IR_FAULT_NET) lies over $::env(IR_FAULT_INST)"
    exit 1
}
puts "ir_partitions_fault: $removed via and pad shapes of $::env(IR_FAULT_NET) removed over $::env(IR_FAULT_INST), $kept kept"

write_db $::env(IR_FAULT_ODB)
