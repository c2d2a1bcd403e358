set design $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# libraries
read_liberty $::env(LIB_SLOW)
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/${macro}.lef
}

# scan twins, latches, clock gates and physical cells are left to the layout or to the wrappers
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers keep their names and polarity for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
set parameters {}
if {[info exists ::env(PARAMETERS)]} {
    foreach setting $::env(PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
set defines {}
if {[info exists ::env(DEFINES)]} {
    foreach name $::env(DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top $design -ignore_assertions {*}$boxes {*}$parameters {*}$defines {*}$::env(RTL)
if {[info exists ::env(KEEP_MODULES)] && $::env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(KEEP_MODULES)
}
link_design $design

read_sdc -read_dir [pwd] -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/synth.stages

report_results
write_netlist $out/synth.v
write_register_record $out/synth.registers.tsv

report_results > $out/synth.rpt
report_cell_usage >> $out/synth.rpt
report_design_area >> $out/synth.rpt
report_estimate -path_count 4 > $out/synth.estimate.rpt
