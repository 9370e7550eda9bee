# ----------------------------------------------------------------------
# hold.tcl
# Hold ECO on the finished block
# ----------------------------------------------------------------------

source flow/corners.tcl
open_corners start
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Margin
# ----------------------------------------------------------------------

# Every end must keep 6 ps of hold at sign-off. On run 18's layout, with
# the open timer's extraction, this session read each of the 1,448 ends
# under 12 ps at most 0.62 ps better than sign-off (slow and fast corners
# loaded together, and the scan enable free), so the margin is 6.6 ps.
set hold_eco_margin 6.6
set hold_rounds     3

# On the trunk's layout the power step (eco/power.tcl) leaves many paths
# at its setup margin of 12 ps. Hold repair left to itself took setup
# there from +12.0 to +1.3 ps on the flow's view (run 24's first hold
# ECO), and an input path from fill_data[113], whose input buffer it
# made a hold cell, read +1.5 ps at sign-off. On the trunk it keeps that
# setup margin; run 19's ECO is left as it was.
set hold_setup_margin [expr {$::clock_structure eq "trunk" ? 12 : ""}]
proc repair_hold_eco {} {
    global hold_eco_margin hold_setup_margin hold_cells
    if {$hold_setup_margin eq ""} {
        repair_hold $hold_eco_margin
        return
    }
    set cells [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $hold_eco_margin -hold_missed_only -setup_margin $hold_setup_margin
    set_dont_use $cells
}

# The layout is extracted in a session of the open timer, which takes the
# kit's via resistances, and its SPEF is read here.
proc extract_layout {name} {
    global build_dir
    write_def $build_dir/$name.def
    exec env EXTRACT_DEF=$build_dir/$name.def EXTRACT_SPEF=$build_dir/$name.spef \
        openroad -no_init -exit flow/extract.tcl >& $build_dir/${name}_extract.log
    read_spef $build_dir/$name.spef

    # The port budgets count from the register nearest the mean clock
    # arrival, which the constraints pick as they are read, here before
    # any extraction. The trunk's layout reads them again on its wires.
    if {$::clock_structure eq "trunk"} {
        read_sdc $::sdc_flow
    }
}

proc worst_hold {} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    return $worst
}

proc worst_setup {} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    }
    return $worst
}

# Master, place and orientation of an instance, and of every instance
proc state_of {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc instance_state {} {
    set state {}
    foreach inst [[block] getInsts] {
        dict set state [$inst getName] [state_of $inst]
    }
    return $state
}

# ----------------------------------------------------------------------
# Ends before
# ----------------------------------------------------------------------

remove_fillers
extract_layout before
set extracted before
report_hold_ends $reports/hold_ends_before.rpt $hold_eco_margin
report_figures hold_before
set setup_before [worst_setup]

# ----------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------

# Each round pads the ends under the margin with the kit's hold cells,
# legalizes the new cells alone and routes again the nets whose pins
# changed. A round that leaves an end under the margin, as a detour of a
# rerouted net can, is followed by another.
set start [instance_state]
set round 0
while {[worst_hold] < $hold_eco_margin} {
    incr round
    if {$round > $hold_rounds} {
        error "hold: [format %.2f [worst_hold]] ps after $hold_rounds rounds, under the margin of $hold_eco_margin ps"
    }
    set before [instance_state]

    global_route -start_incremental
    repair_hold_eco

    set unchanged {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [dict get $before $name] eq [state_of $inst]} {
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
        if {[dict exists $before $name] && [dict get $before $name] eq [state_of $inst]} continue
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
    puts "hold: round $round, [dict size $touched] nets to route again"
    global_route -end_incremental

    detailed_route \
        -output_drc $reports/hold_drc_$round.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "hold: $violations violations after detailed routing in round $round"
    if {$violations} {
        error "hold: $violations violations left by the router"
    }
    extract_layout round_$round
    set extracted round_$round
    puts [format "hold: round %d, worst hold %.2f ps, worst setup %.2f ps" $round [worst_hold] [worst_setup]]
}

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

set added 0
set moved 0
set resized 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
puts "hold: $round rounds, $added cells added, $resized resized, $moved moved"
if {$moved} {
    error "hold: $moved cells of the start moved"
}

report_hold_ends $reports/hold_ends_after.rpt $hold_eco_margin
report_figures hold
puts [format "hold: setup %.2f ps before, %.2f ps after" $setup_before [worst_setup]]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_hold.rpt

# ----------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
report_figures final 0

save_checkpoint final
write_verilog -remove_cells $fill_cells $build_dir/final.v
file copy -force $build_dir/$extracted.spef $build_dir/final.spef
