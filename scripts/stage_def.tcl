source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
