read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
source [file join [file dirname [info script]] spare_keep.tcl]
write_keep_list [file rootname $::env(DEF_FILE)].keep
