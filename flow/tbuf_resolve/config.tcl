# Resolve partition settings

# Synthesis
set black_box_modules {}
set abc_period_ps 1000

# Floorplan
# Taps, port buffers and repair add about 8% to the synthesized cell area.
set core_utilization 0.50
set placement_growth 0.08
set core_margin 0.54
# The column spans both bank rows (a bank die is 69.12 um tall) and the 4.32 um channel between them.
set column_height [expr {2 * 69.12 + 4.32}]
set macro_row_halo 2.0
set row_min_width 0
set scan_exclude {}

# Hold repair
# Delay cells give hold more delay for their area than chains of BUFx2 (repair_hold in flow/common.tcl).
# With BUFx2 alone the repair put 2,994 buffers in and the final utilization came to 55.2% (run r21),
# over the 50 +/- 5% band; with the delay cells alone 1,009 cells gave 53.0%, but the scan_en and rst
# port nets, which fan out to every register, took none and hold missed by 8.9 ps at FF (trial 2 of
# run r21). The plain buffers repair what the delay cells leave.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_fallback 1

# Power grid
set m4_strap_pitch 5.4
set m5_strap_pitch 5.4

# Placement
set place_density 0.60
set scan_band_height 5.4
