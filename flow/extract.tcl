# Parasitics of a routed layout, read from its DEF by the open extractor, as the sign-off reads them.
# The router's own extraction read the top of run top-15 5.0 ps clear of hold at the fast corner where
# this extraction, on the same layout, reads it 28.8 ps short, as the sign-off does (its Elmore delay on
# a long clock net of that path is 55 ps against 41). The repairs on routed wires and the final report
# therefore read these parasitics.
# env PLATFORM_DIR, EXTRACT_LEFS (the layout's blocks), EXTRACT_DEF, EXTRACT_SPEF
source flow/lib/libraries.tcl
read_physical_libraries
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance; the platform's wire values give each via's, in kilohms.
set tech [ord::get_db_tech]
set vias 0
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
        [$tech findLayer $cut] setResistance [expr {$kohms * 1000.0}]
        incr vias
    }
}
close $rc
if {$vias == 0} { error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl" }
puts "extract: $vias via layers priced from the platform's wire values"

# the rules file's first model, the only one it has
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
