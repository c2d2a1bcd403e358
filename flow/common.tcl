set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/$design.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $::env(LIB_SLOW)
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# read the checkpoint of an earlier stage and its constraints
proc open_stage {stage} {
    read_db $::build/$stage.odb
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}
