# ----------------------------------------------------------------------
# extract.tcl
# Extraction from a DEF with the kit's via resistances
# ----------------------------------------------------------------------

# The layout tool's own extraction leaves out the via resistances. On
# run 18 it read hold at the fast corner up to 4.4 ps better than the
# same extraction with them, 3.1 ps at the worst end (run record of
# release 1.1). This script extracts a DEF in a session of the open
# timer instead, with the resistances that the kit's platform gives to
# each cut.

source flow/config.tcl
set_thread_count $threads

set def  $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

# Cut resistances, in ohms
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
set cuts 0
foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    error "extract: no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
puts "extract: $def to $spef with $cuts via resistances"
