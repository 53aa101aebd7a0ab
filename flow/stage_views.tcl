read_db $::env(VIEW_DB)
write_def fms.def
write_verilog fms.v
