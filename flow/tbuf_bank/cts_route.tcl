# Clock tree and routing settings

# Pad the root to the insertion of resolve, the slowest partition (run r05)
set clock_insertion_ps 320
