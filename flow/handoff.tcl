# One corner a session: with several loaded, the fast view takes the slow clock-to-output
set_thread_count $::env(BACKEND_THREADS)
set corner $::env(HANDOFF_CORNER)
set dir $::env(STAGE_DIR)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(INPUT_DB)

# the timer set to read as sign-off's
source $::env(PNR_TIMING)

# The timer sees an extraction only once it is read back, so the model is written after
# read_spef of the final extraction and carries its wires.
read_spef $::env(HANDOFF_SPEF)

# the view SDC is the mode's own with set_driving_cell taken out, so that no arc carries a
# driver that the chip's own top supplies
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name fms_$corner -cell_name fms $dir/work/fms_$corner.lib
puts "handoff: $corner timing model in $dir"
