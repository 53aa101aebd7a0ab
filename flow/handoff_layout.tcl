read_db $::env(INPUT_DB)
source $::env(RULES)
set dir $::env(STAGE_DIR)

# pins and the layers in use; scripts/abstract_lef.py replaces the obstructions
write_abstract_lef -bloat_occupied_layers $dir/work/abstract.lef

# reserved tracks as the floorplan laid them, on the block's own grid
set channel [open $dir/work/reserved_tracks.txt w]
puts $channel "units [[ord::get_db_block] getDefUnits]"
foreach box [mfg_reserved_track_boxes] {
    puts $channel $box
}
close $channel

# netlist without the fill and tap cells, which have no timing or function
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $dir/fms.v
puts "handoff: abstract, reserved tracks and netlist in $dir"
