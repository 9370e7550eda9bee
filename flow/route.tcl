# ----------------------------------------------------------------------
# route.tcl
# Global route, repair, antennas and detailed route
# ----------------------------------------------------------------------

source flow/corners.tcl
open_corners cts
set reports $build_dir/reports

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_figures global_route

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
report_hold_ends $reports/route_hold_ends.rpt $hold_margin
repair_hold $hold_margin
if {[cut_slvt $slvt_share_max]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin
    cut_slvt $slvt_share_max
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_figures repair_global_route

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit's technology LEF gives no antenna rules and the library has no
# diode, so the check finds nothing to repair. It runs all the same, so
# that a rule added later stops the stage.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas} {
    error "route: $antennas antenna violations on global routes"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"

# The database is written before extraction, which drops the router's
# patches.
save_checkpoint route

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef

report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_figures route

if {$violations} {
    error "route: $violations violations left by the router"
}
