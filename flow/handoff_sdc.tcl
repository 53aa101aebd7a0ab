# The mode's constraints as sign-off reads them, resolved against the routed design. The
# typical SPEF is read first, so the register that the port budgets count from is the one
# nearest the mean clock arrival with the wires in.
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(INPUT_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(STAGE_DIR)/work/fms_$::env(HANDOFF_MODE).sdc
