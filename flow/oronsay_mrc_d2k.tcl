# placement
# The strip is 2,940 um long against the grade's 2,544 um, and with 48 groups a
# register of the alignment controller was left 95.9 um from a free spare flop.
set spare_groups 56

# floorplan
# the strip's rows of release 1.6
set strip_rows 77
