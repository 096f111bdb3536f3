# Top level settings

# Synthesis
# The partitions are hardened on their own and enter the top as macros.
set black_box_modules {tbuf_bank tbuf_resolve}
set hard_blocks {tbuf_bank tbuf_resolve}
set abc_period_ps 1000

# Routing layers, with M8 and M9 kept for power
set signal_layers M2-M7
# The clock trees route on M6 and M7, above the partitions.
set clock_layers M6-M7

# Floorplan
# Logic of the top fills the strip along the south edge and the channel between the bank rows.
set core_utilization 0.40
set placement_growth 0.10
set core_margin 0.54
set macro_row_halo 1.08
set row_min_width 14.0
set block_gap 4.32
set strip_min_height 21.6
# The divider's output is the AXI clock, so it stays out of the scan chains.
set scan_exclude {u_clkgen.u_divider}

# Hold repair
# Delay cells, barred from every other repair, serve hold repair (repair_hold in flow/common.tcl).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Power grid
set m5_strap_pitch 5.4
# M8 at 5.4 um doubles the via stacks into the partitions' M5 straps. With 1.2 um straps at 10.8 um
# the drop at the partitions' pins read 3.3% on VSS, with 1.6 um at 5.4 um 2.1% (scripts/ir_partitions.py).
set m8_strap_pitch 5.4
set m8_strap_width 1.6
set m9_strap_pitch 10.8

# Placement
# The top stitches only its own two chains, because the partitions bring theirs to scan_in[9:0].
set scan_chains {10 11}
set place_density 0.50
# The top places by wirelength alone. Timing driven, its placement followed sub-picosecond differences
# in the partitions' timing views: 230.0k um of HPWL on r10's views, 277.6k on r12's (runs r11 and r12),
# and r12's slow ECO route then did not converge. By wirelength both view sets give the same 222.1k um
# and the same netlist after the stage's repairs, with setup met at SS on the placement estimate.
set place_timing_driven 0
set scan_band_height 5.4

# Keep the AXI registers in the west channel
# The placer drew nine configuration registers (bits 0 to 3 of clear_color and depth_tol, bit 5 of
# clear_color) to or past resolve's west edge toward their east loads, while the other AXI registers
# lie in the west channel by the AXI pins. The AXI tree then crossed resolve to reach them, and the six
# farthest came 30 to 37 ps after every other AXI register (585.0 to 591.1 against at most 554.2 ps at
# SS, run r17 trial 2), which set the latest clk register and the skew. Each AXI register east of the west banks moves to the channel's east
# end before the scan chains are stitched, and its nets run the channel as the other bits' do.
proc hook_global_place {} {
    set block [ord::get_db_block]
    set axi_clock [[[$block findInst u_clkgen.u_axi_mux.u_mux] findITerm Y] getNet]
    set south [[$block findInst u_bank2] getBBox]
    set north [[$block findInst u_bank0] getBBox]
    set east_end [$south xMax]
    set channel_y [expr {([$south yMax] + [$north yMin]) / 2}]
    set moved 0
    foreach iterm [$axi_clock getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm getIoType] != "INPUT" || ![regexp {^(SDF|DFF)} [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x + [$master getWidth] <= $east_end} {
            continue
        }
        $inst setLocation [expr {$east_end - (1 + $moved) * [$master getWidth]}] $channel_y
        puts [format "Placement: AXI register %s from (%.1f, %.1f) into the west channel" [$inst getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr moved
    }
    puts "Placement: $moved AXI registers moved into the west channel"
}
