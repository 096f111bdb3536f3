# Clock tree and routing settings

# Pad the root to the bank's insertion
# The placement estimate reads resolve's tall column 86 ps longer than extraction does (320 against
# 233 ps at SS in run r07), and the bank's 9 ps (311 against 302). The root is padded on the estimate
# to the bank's extracted insertion plus resolve's own offset, so that both partitions reach their
# registers together once routed.
set clock_insertion_ps 388
