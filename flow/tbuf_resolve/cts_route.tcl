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

# Line gate enables straight from the port buffers
# Hold repair buffers each line_valid input ahead of its split to line_valid_q and the line register's
# clock gate, whose clock leads the registers' mean by about 157 ps at SS, so the gate's enable took
# two hold buffers that it does not need and came 11.1 ps over resolve's input share in flat timing
# (run r17). The enable is taken from the output of the port's own buffer, which every port keeps.
proc take_line_enables_from_port_buffers {} {
    set block [ord::get_db_block]
    for {set bank 0} {$bank < 4} {incr bank} {
        set enable [sta::sta_to_db_pin [get_pins "g_line\[$bank\].u_line_gate.u_icg/ENA"]]
        set port_net [[$block findBTerm "line_valid\[$bank\]"] getNet]
        set buffered "NULL"
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffered [[[$iterm getInst] findITerm Y] getNet]
                break
            }
        }
        if {$buffered == "NULL"} {
            utl::error FLW 95 "line_valid\[$bank\] reaches no buffer at its port"
        }
        if {[$enable getNet] == $buffered} {
            continue
        }
        puts "ECO: line gate $bank enable from [[$enable getNet] getName] to [$buffered getName]"
        $enable disconnect
        $enable connect $buffered
    }
}

proc hook_eco_repair {} {
    take_line_enables_from_port_buffers
    swap_vt_on_setup_paths $::eco_setup_margin_ps 4
}
