source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)

# Clock gates of the DC family load the clock with about 2.7 times the pin capacitance of the
# others, and every root-level gate sees each clock edge, so repair never picks them.
set_dont_use [get_lib_cells */ICG*DC_ASAP7*]
read_constraints $::env(LAYOUT_SDC)
cut_test_mode_to_scan_out
check_constraints
source $::env(KIT_RC)

mfg_routing_layers $::env(SIGNAL_LAYERS)
mfg_routing_adjustment
mfg_apply_padding
set dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set units [$block getDefUnits]

# the kit's clock wire values suit M1-level wires, far slower than the layers the tree runs on
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The macros stay on the tree. Here the tree builder balances their clock pins with the
# registers (within 25 ps at the slow corner), where taking them off and hanging them on
# the nearest ungated leaf after the tree clocked them up to 100 ps late.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none

# a clock of ten registers or fewer gets no tree from the builder, so its port is buffered here
foreach clock {clk tb_clk} {
    set net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr direct
        }
    }
    if {$direct} {
        insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [$net getName] \
            -buffer_name clkbuf_root_$clock -net_name clknet_root_$clock
        puts "cts: $clock drove $direct registers from its port, now through clkbuf_root_$clock"
    } else {
        puts "cts: $clock has a tree, its port drives [llength [$net getITerms]] cells"
    }
}

detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
cut_test_mode_to_scan_out
estimate_parasitics -placement
report_stage_timing tree

# repair at both corners
buffer_bare_ports $::env(PORT_BUFFER)
repair_design
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN)

# Drive strength goes back wherever 30 ps of setup slack remain, because every cell that switches at
# full load draws power with its size. The 30 ps cover what routing takes from a placed path.
repair_timing -recover_power 100 -setup_margin 30
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
report_stage_paths

global_connect
check_supply
check_macros
write_db $dir/fms.odb
