read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
