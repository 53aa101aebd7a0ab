read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(INPUT_DEF)
write_db $::env(STAGE_DIR)/fms.odb
