# ----------------------------------------------------------------------
# corners.tcl
# Multi-corner sessions and stage figures
# ----------------------------------------------------------------------

source flow/common.tcl

# From the clock tree on, every stage times the slow and fast corners
# together, and the macros' typical view serves both.
proc open_corners {name {built 1}} {
    global build_dir sdc_flow place_dont_use signal_layers clock_layers corner_libs repair_corners
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$name.odb
    set ::clock_tree_built $built
    read_sdc $sdc_flow
    set_dont_use $place_dont_use
    set_parasitics
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

proc repair_hold {margin} {
    global hold_cells
    set cells [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $cells
}

# ----------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------

# Cells as the cap counts them: no macro, tap, filler or decap.
proc logic_cells {} {
    set cells {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] ||
            [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc slvt_cells {cells} {
    set fast {}
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            lappend fast $inst
        }
    }
    return $fast
}

# SLVT cells over the cap go back to LVT, those with the most setup slack
# first. Returns the number swapped.
proc cut_slvt {share} {
    set cells [logic_cells]
    set fast [slvt_cells $cells]
    set excess [expr {[llength $fast] - int(floor($share * [llength $cells]))}]
    if {$excess <= 0} {
        return 0
    }
    set ranked {}
    foreach inst $fast {
        set slack 1e30
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $inst]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set inst [lindex $entry 1]
        $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    }
    puts "slvt: $excess SLVT cells back to LVT"
    return $excess
}

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# Arrival of a clock's rising edge at a register clock pin, midway
# between early and late, at one corner.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Arrivals at the clock's flip-flops, macros and clock gates left out.
proc register_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
        lappend arrivals [clock_arrival $pin $clock $corner]
    }
    return $arrivals
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# One line a figure, in ps and um2, for the run table. Timing is left out
# where no parasitics are loaded.
proc report_figures {stage {timing 1}} {
    global build_dir
    set figures {}
    foreach scene [expr {$timing ? [sta::scenes] : {}}] {
        set corner [$scene name]
        foreach {side check} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend figures ${check}_wns_${corner} [format %.1f [expr {min(0.0, $worst)}]]
            lappend figures ${check}_ws_${corner}  [format %.1f $worst]
            lappend figures ${check}_tns_${corner} [format %.1f $total]
        }
    }

    # Insertion delay and spread of each tree at its registers
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    foreach clock [expr {$timing && $built ? {clk axi_clk} : {}}] {
        foreach scene [sta::scenes] {
            set arrivals [lsort -real [register_arrivals $clock [$scene name]]]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend figures ${clock}_latency_[$scene name] [format %.1f $mean]
            lappend figures ${clock}_spread_[$scene name] [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        }
    }

    set cells [logic_cells]
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set used 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    lappend figures cells [llength $cells]
    lappend figures hold_buffers [llength [lmap inst $cells { expr {[string match hold* [$inst getName]] ? 1 : [continue]} }]]
    lappend figures slvt_pct [format %.1f [expr {100.0 * [llength [slvt_cells $cells]] / [llength $cells]}]]
    lappend figures cell_area_um2 [format %.0f $cell_area]
    lappend figures utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]

    set file [open $build_dir/reports/${stage}_figures.rpt w]
    foreach {key value} $figures {
        puts $file [format "%-20s %s" $key $value]
        puts [format "%s: %-20s %s" $stage $key $value]
    }
    close $file
}

# ----------------------------------------------------------------------
# Hold ends by kind
# ----------------------------------------------------------------------

# Ends under the hold margin at the fast corner by kind: scan links within
# one leaf net, scan links between leaf nets, SRAM inputs and other
# functional ends. Skew is the capture clock's arrival less the launch
# clock's, for ends launched and captured by one clock.
proc report_hold_ends {file margin} {
    set kinds {scan_inside scan_between sram functional}
    foreach kind $kinds {
        dict set slacks $kind {}
        dict set skews $kind {}
    }
    set ends [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set end_pin [get_property $end endpoint]
        set start_pin [get_property $end startpoint]
        set capture_pin [get_property $end endpoint_clock_pin]
        set skew ""
        set same_net 0
        if {![get_property $start_pin is_port] && $capture_pin ne ""} {
            set launch_pin [get_pins -quiet [get_full_name [get_property $start_pin instance]]/CLK]
            set clock [get_name [get_property $end endpoint_clock]]
            if {[llength $launch_pin] && $clock eq [get_name [get_property $end startpoint_clock]]} {
                set skew [expr {[clock_arrival $capture_pin $clock fast] - [clock_arrival $launch_pin $clock fast]}]
                set same_net [expr {[get_name [get_nets -of_objects $launch_pin]] eq \
                    [get_name [get_nets -of_objects $capture_pin]]}]
            }
        }
        if {[get_property $end_pin is_port]} {
            set kind functional
        } elseif {[get_property $end_pin lib_pin_name] eq "SI"} {
            set kind [expr {$same_net ? "scan_inside" : "scan_between"}]
        } elseif {[[[sta::sta_to_db_inst [get_property $end_pin instance]] getMaster] isBlock]} {
            set kind sram
        } else {
            set kind functional
        }
        dict lappend slacks $kind [get_property $end slack]
        if {$skew ne ""} {
            dict lappend skews $kind $skew
        }
    }
    set out [open $file w]
    puts $out [format "%-13s %6s %9s %9s %9s %9s" kind ends "worst" "mean skew" "max skew" "skew > 0"]
    foreach kind $kinds {
        set list [dict get $slacks $kind]
        set worst [expr {[llength $list] ? [tcl::mathfunc::min {*}$list] : 0}]
        set list [dict get $skews $kind]
        set mean [expr {[llength $list] ? [tcl::mathop::+ {*}$list] / [llength $list] : 0}]
        set most [expr {[llength $list] ? [tcl::mathfunc::max {*}$list] : 0}]
        set late [llength [lmap skew $list { expr {$skew > 0 ? 1 : [continue]} }]]
        set line [format "%-13s %6d %9.1f %9.1f %9.1f %9d" $kind [llength [dict get $slacks $kind]] $worst $mean $most $late]
        puts $out $line
        puts "hold ends: $line"
    }
    close $out
}
