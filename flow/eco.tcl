# ----------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed design
# ----------------------------------------------------------------------

source flow/corners.tcl
open_corners route
set reports $build_dir/reports

# ----------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------

proc extract {name} {
    global build_dir rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
}

# Worst slack in ps over both corners, max for setup and min for hold
proc worst {side} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}

# A round is needed where setup or hold has less than its margin in hand
# at either corner, or where a slew or capacitance limit is broken.
proc misses {} {
    global eco_setup_margin eco_hold_margin
    return [expr {[worst max] < $eco_setup_margin || [worst min] < $eco_hold_margin ||
                  [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
}

extract eco
report_figures eco_before

if {![misses]} {
    puts "eco: every margin is met, the routed design goes on unchanged"
    save_checkpoint eco
    exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Each instance's master and place before the repair, so that the nets on
# every cell that it adds, resizes or moves can be routed again.
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# Hold repair pads every end under its margin, so it runs only where the
# worst end is under it.
if {[worst min] < $eco_hold_margin} {
    repair_hold $eco_hold_margin
}
cut_slvt $slvt_share_max

# Unchanged cells stay where they are while the new ones are legalized.
set unchanged {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"

save_checkpoint eco

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract eco
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_figures eco

if {$violations} {
    error "eco: $violations violations left by the router"
}
