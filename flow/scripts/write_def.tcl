read_db $::env(DEF_BASE).odb
write_def $::env(DEF_BASE).def
