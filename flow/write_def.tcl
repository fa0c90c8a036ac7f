# a saved layout as DEF, for the extraction that reads DEF (env LAYOUT_DB, LAYOUT_DEF)
source flow/lib/libraries.tcl
read_physical_libraries
if {[info exists ::env(BANK_LEF)]} { read_lef $::env(BANK_LEF) }
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
