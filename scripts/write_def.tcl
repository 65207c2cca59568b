# A DEF beside each stage's database, for the tools that read no .odb
read_db $::env(STAGE_ODB)
write_def [file rootname $::env(STAGE_ODB)].def
