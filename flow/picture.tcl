read_db $::env(ODB)
write_def $::env(DEF)
