set_thread_count $::env(THREADS)
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(INPUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(KIT_RC)

# the platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# activity and macro power
# No workload activity exists before the netlist is final, so every input toggles at
# IR_INPUT_ACTIVITY and the timer propagates it. Each macro takes the specification's 2 mW.
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(MACRO_POWER_MW) / 1000.0}]
    }
}
report_power > $::env(STAGE_DIR)/power_typical.rpt

# drop from the M9 pins
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(STAGE_DIR)/ir_$net.csv
}
