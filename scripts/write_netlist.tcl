# A Verilog netlist of a stage's database, for the equivalence and scan shift checks
read_db $::env(STAGE_ODB)
write_verilog $::env(NETLIST_OUT)
