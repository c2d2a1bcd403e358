# placement
# The strip is 2,940 um long against the grade's 2,544 um, and with the grade's 48 groups a
# register of the alignment controller was left 95.9 um from a free spare flop.
set spare_groups 56

# floorplan
# the strip's rows of release 1.6
set strip_rows 77

# clock tree
# The reset tree that repair builds through the strip reached the west partitions' rst_n pins
# 3.6 ns after the clock on run D3, where the partition's budget is 3.45 ns, so the partitions
# take their reset over climbs of their own beside the clocks'.
set reset_climbs 1
