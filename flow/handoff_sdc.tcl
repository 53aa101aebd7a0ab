foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(STAGE_DIR)/fms_shift.sdc
