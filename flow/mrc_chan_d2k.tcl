source flow/mrc_chan.tcl

# The derivative's partition is the grade's module with larger delay buffer banks, so only the
# settings that follow from the banks differ from the grade's.
set design mrc_chan

# floorplan
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
# The outline rule on the derivative's netlist, 116,577 um2 of cells with scan registers and
# 301,300 um2 of banks, gives a core of 695.52 x 1,115.10 um at 53.9%, kept here.
set core_size {695.52 1115.10}

# power grid
# The bridges lie near the banks' top, VSS between the last two VDD! bars and VDD above the last
# VSS! bar, each between two rails.
set bank_bridges {VSS 674.73 VDD 682.29}
