# Supply network of the top for the partitions' drop

set net_name $::env(IR_NET)
set folder $::env(IR_OUT)

# Layer resistances: ASAP7's extraction values, in ohm per square and ohm per cut
set ohms {
    V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}

# Read the power of every instance from the sign-off run
# Only the two assignments are evaluated, because the rest of that script runs the analysis itself.
set signoff_script [file join $::env(IR_SIGNOFF) $net_name.tcl]
if {![file readable $signoff_script]} {
    puts "Error: $signoff_script does not exist; give the ir folder of a sign-off run of this net"
    exit 1
}
namespace eval ::so {}
set stream [open $signoff_script]
while {[gets $stream line] >= 0} {
    if {[regexp {^set ::so::(watts|volts) } $line]} { eval $line }
}
close $stream
if {![info exists ::so::watts] || ![info exists ::so::volts]} {
    puts "Error: $signoff_script holds no ::so::watts or ::so::volts"
    exit 1
}
puts "ir_partitions: $net_name: [expr {[llength $::so::watts] / 2}] instance powers at $::so::volts V from $signoff_script"

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    puts "Error: the database has no net $net_name"
    exit 1
}
puts "ir_partitions: $net_name: [$net getSigType] net"

dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Set each instance's power, and none on the rest
# write_pg_spice stops on a cell that has a supply node but no current, such as a tap cell.
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::so::watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
        incr powered
    } else {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }
}
puts "ir_partitions: $net_name: $powered instances powered"

# Collect the net's wire and pin shapes, by layer
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia]} { lappend shapes([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
}
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Turn each bump point into a square as wide as the strap under it, kept inside that strap
set sources {}
set stream [open $::env(IR_POINTS)]
while {[gets $stream line] >= 0} {
    lassign $line layer x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set under ""
    if {![info exists shapes($layer)]} { set shapes($layer) {} }
    foreach box $shapes($layer) {
        lassign $box left low right high
        if {$left <= $x && $x <= $right && $low <= $y && $y <= $high} { set under $box; break }
    }
    if {$under eq ""} {
        puts "Error: the bump point $layer ($x_um, $y_um) lies on no shape of $net_name"
        exit 1
    }
    lassign $under left low right high
    set width [expr {min($right - $left, $high - $low)}]
    set x0 [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set y0 [expr {min(max($y - $width / 2, $low), $high - $width)}]
    lappend sources [list $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]]
}
close $stream
puts "ir_partitions: $net_name: [llength $sources] bump points"

# Replace the supply pins by the bump squares
# PSM holds every pin shape of the net at the supply, so the M9 pins are kept as plain straps.
set stripes [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $stripes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net bumps] }
set pin [odb::dbBPin_create $port]
foreach source $sources { odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lrange $source 1 end] }
$pin setPlacementStatus FIRM

# Write the partitions' outlines and supply pin shapes
set stream [open [file join $folder $net_name.pins] w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        puts "Error: $name is placed $orient, which the pin transform does not cover"
        exit 1
    }
    set bbox [$inst getBBox]
    lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] left low right high
    puts $stream "inst $name [$master getName] $left $low $right $high"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry isVia]} continue
                set x0 [$geometry xMin]; set y0 [$geometry yMin]; set x1 [$geometry xMax]; set y1 [$geometry yMax]
                if {$orient in {MY R180}} { lassign [list [expr {$right - $x1}] [expr {$right - $x0}]] x0 x1 } \
                else { lassign [list [expr {$left + $x0}] [expr {$left + $x1}]] x0 x1 }
                if {$orient in {MX R180}} { lassign [list [expr {$high - $y1}] [expr {$high - $y0}]] y0 y1 } \
                else { lassign [list [expr {$low + $y0}] [expr {$low + $y1}]] y0 y1 }
                puts $stream "pin $name [[$geometry getTechLayer] getName] $x0 $y0 $x1 $y1"
            }
        }
    }
}
close $stream

# Solve once with PSM, which write_pg_spice needs, and write the network
# The PSM figure is kept to cross-check the own solve of the same network.
analyze_power_grid -net $net_name -voltage_file [file join $folder $net_name.psm_voltage.csv]
write_pg_spice -net $net_name [file join $folder $net_name.sp]
puts "ir_partitions: $net_name: network written to [file join $folder $net_name.sp]"
