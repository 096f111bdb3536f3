# Clock tree and routing settings

# Pad the root to the insertion of resolve, the slowest partition (run r05)
set clock_insertion_ps 320

# Hold ECO
# The routed bank holds +2.4 ps once extracted, and new buffers dropped among its routed SRAM pin
# channels left 430 violations that detailed routing could not clear, so the ECO repairs only what
# misses and otherwise routes the net left with a short again.
set eco_hold_margin_ps 0
