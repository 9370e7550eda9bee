# ----------------------------------------------------------------------
# place.tcl
# Legal placement, design repair and setup repair
# ----------------------------------------------------------------------

source flow/corners.tcl
open_checkpoint stitch
set reports $build_dir/reports

# ----------------------------------------------------------------------
# Legalize and repair
# ----------------------------------------------------------------------

# The channel blockages steered global placement. The legalizer would
# take them as hard and empty the channels, so they go now.
foreach blockage [[block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
detailed_placement

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------
# SLVT cap
# ----------------------------------------------------------------------

# SLVT cells over the cap go back to LVT, those with the most slack first.
# Repair then mends what this slowed, and a second cut, which touches only
# cells with slack to spare, holds the cap again.
if {[cut_slvt $slvt_share_max]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
    cut_slvt $slvt_share_max
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Worst setup slack by the unit of the capturing register, where a unit is
# the first level of the instance name, with the worst path of each.
set worst {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![string match */* $name]} {
        set unit ports
    } elseif {[string first . [lindex [split $name /] 0]] < 0} {
        set unit top
    } else {
        set unit [lindex [split $name .] 0]
        regsub {\[\d+\]$} $unit {} unit
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $name $pin]
    }
}
set units [open $reports/place_units.rpt w]
puts $units [format "%-24s %10s  %s" unit "slack (ps)" endpoint]
set ranked [lsort -real -index 1 [lmap {unit value} $worst { list $unit {*}$value }]]
foreach entry $ranked {
    lassign $entry unit slack endpoint
    puts $units [format "%-24s %10.1f  %s" $unit $slack $endpoint]
}
close $units
report_checks -to [lmap entry $ranked { lindex $entry 3 }] -group_path_count [llength $ranked] \
    -digits 1 > $reports/place_units_paths.rpt

# The SRAM read and the paths into the SRAM pins
set srams [lmap inst [instances_of fake*] { sta::db_inst_to_sta $inst }]
report_checks -through [get_pins -of_objects $srams -filter "direction == output"] \
    -group_path_count 5 -digits 1 > $reports/place_sram.rpt
report_checks -to [get_pins -of_objects $srams -filter "direction == input"] \
    -group_path_count 5 -digits 1 >> $reports/place_sram.rpt

set cells [llength [logic_cells]]
set fast [llength [slvt_cells [logic_cells]]]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $fast [expr {100.0 * $fast / $cells}]]

save_checkpoint place
