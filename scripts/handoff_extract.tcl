foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# via resistance
# The technology LEF gives the cut layers no resistance. The platform's own figures (kOhm, in
# its setRC.tcl) are set on them, as in the extraction made at sign-off.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc]
close $rc
set tech [ord::get_db_tech]
foreach {- via kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# one file a corner, each the nominal extraction
foreach corner $::env(SPEF_CORNERS) {
    write_spef $::env(SPEF_PREFIX)_$corner.spef
}
