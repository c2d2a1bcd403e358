# placement
# The strip is 2,940 um long against the grade's 2,544 um, and with the grade's 48 groups a
# register of the alignment controller was left 95.9 um from a free spare flop.
set spare_groups 56

# last diodes
# Inside the partition these two inputs run about 114 um on Metal2 to a hold cell, which puts
# their ratio over 200 before the top adds any metal. The router's repair places no diode on a
# net that leads into a block, so each partition pin gets one beside it at the top.
set diode_pins {
    u_chan1 {fe_data[6]}
    u_chan2 {fe_data[7]}
}
