# ----------------------------------------------------------------------
# skew.tcl
# Useful skew at the input ports' registers on the trunk's layout
# ----------------------------------------------------------------------

# Sign-off counts port budgets from a register near the mean clock
# arrival, and a port path shares no clock path with it, so the 5%
# derates of the whole insertion fall on the port paths. On run 21 the
# five ends under 14 ps of setup at SS in sign-off were all input
# paths into the front end (fill_data, fill_valid, miss_ready), the
# worst +4.4 ps, while the same registers kept 11 to 34 ps of hold at FF
# and their own paths onward 127 ps or more of setup. Setup repair on
# the routed layout found no sizing that paid (run record on the clock
# trunk).
#
# This step reads the finished layout with the hold ECO's extraction,
# with the constraints read again on it, and delays the clock of the
# registers that capture input paths under the margin. The driver of
# their leaf net is made smaller where hold at FF and clock slew allow;
# a register that this does not serve gets a clock buffer of its own.
# The changed cells are then legalized, with every other cell locked,
# their nets routed again and the result read. Scan links that the later
# clock leaves short of hold go to the hold ECO, which runs next. The
# step runs on the trunk's layout only, on a copy of the finished
# database, which it leaves as start.odb.

source flow/corners.tcl
open_corners start
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Setup that an input path should keep at SS on this extraction (ps),
# with the constraints read again on it. Sign-off read run 21's worst
# input end 1.7 ps better than this view.
set skew_setup_margin 12

# Hold that every functional end of a delayed register must keep at FF,
# the hold ECO's margin (ps). Scan inputs are left to the hold ECO.
set skew_hold_floor 6.6

# Clock slew at the registers of a changed leaf at SS (ps). Sign-off
# holds it to 60 ps at TT, where slews are smaller.
set skew_slew_max 60

# A leaf driver is first tried at each smaller buffer, weakest last. A
# register on a clock gate's own output, or a leaf that no size serves,
# gets a buffer of its own at its clock pin instead.
set skew_leaf_cells {}
foreach size {x12f x10 x8 x6f x5 x4f x4 x3 x2} {
    foreach flavour {SL L} {
        lappend skew_leaf_cells BUF${size}_ASAP7_75t_$flavour
    }
}
set skew_pin_cells {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick as they are read. They are read
# again once the extracted wires are in.
proc extract_layout {name} {
    global build_dir sdc_flow
    write_def $build_dir/$name.def
    exec env EXTRACT_DEF=$build_dir/$name.def EXTRACT_SPEF=$build_dir/$name.spef \
        openroad -no_init -exit flow/extract.tcl >& $build_dir/${name}_extract.log
    read_spef $build_dir/$name.spef
    read_sdc $sdc_flow
}

proc worst {side} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}

proc timer_pin {inst name} {
    return [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == $name"]
}

# Worst hold slack over the functional data pins of flip-flops (ps)
proc functional_hold {insts} {
    set worst 1e30
    foreach inst $insts {
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {CLK SE SI}} continue
            set slack [get_property $pin slack_min]
            if {$slack ne "" && abs($slack) < 1e20} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

# Worst setup slack over the listed input ends (ps)
proc ends_setup {pins} {
    set worst 1e30
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# Worst clock slew at flip-flops (ps)
proc clock_slew {insts} {
    set worst 0.0
    foreach inst $insts {
        set worst [expr {max($worst, [get_property [timer_pin $inst CLK] slew_max])}]
    }
    return $worst
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

remove_fillers
extract_layout skew_before
report_figures skew_before

# Input ends under the margin at SS, by the leaf driver of their register
set leaves {}
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $skew_setup_margin \
                 -group_path_count 10000 -endpoint_path_count 1] {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    if {![get_property $start_pin is_port] || [get_property $end_pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_property $end_pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    dict lappend leaves $driver $end_pin
}
puts "skew: [dict size $leaves] leaf drivers with input ends under $skew_setup_margin ps at SS"

set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------
# Smaller leaf drivers
# ----------------------------------------------------------------------

# Each size is timed in place on the extracted wires. The first that
# brings the ends to the margin is kept, else the one that gains most,
# while hold and slew stay within their bounds.
set resized 0
set single {}
dict for {name ends} $leaves {
    set driver [[block] findInst $name]
    set master [[$driver getMaster] getName]
    set registers {}
    set plain [string match BUF* $master]
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set load_master [$load getMaster]
        if {[$load_master isBlock] || ![regexp {^(DFF|SDF)} [$load_master getName]]} {
            set plain 0
        }
        lappend registers $load
    }
    if {!$plain || [$driver isDoNotTouch]} {
        foreach pin $ends {
            lappend single $pin
        }
        continue
    }
    set setup [ends_setup $ends]
    set hold [functional_hold $registers]
    set best $master
    set best_setup $setup
    set found 0
    set seen 0
    foreach cell $skew_leaf_cells {
        if {$cell eq $master} {
            set seen 1
            continue
        }
        if {!$seen} continue
        replace_cell [sta::db_inst_to_sta $driver] [lindex [get_lib_cells */$cell] 0]
        set new_setup [ends_setup $ends]
        set new_hold [functional_hold $registers]
        set slew [clock_slew $registers]
        puts [format "skew: leaf %s as %s, setup %.1f ps, hold %.1f ps, slew %.1f ps" \
            $name $cell $new_setup $new_hold $slew]
        if {$new_hold < $skew_hold_floor || $slew > $skew_slew_max} continue
        if {$new_setup >= $skew_setup_margin} {
            set best $cell
            set best_setup $new_setup
            set found 1
            break
        }
        if {$new_setup > $best_setup} {
            set best $cell
            set best_setup $new_setup
        }
    }
    replace_cell [sta::db_inst_to_sta $driver] [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} {
        incr resized
    }
    puts [format "skew: leaf %s %s to %s, %d registers, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name $master $best [llength $registers] $setup $best_setup $hold [functional_hold $registers]]
    if {!$found} {
        foreach pin $ends {
            lappend single $pin
        }
    }
}

# ----------------------------------------------------------------------
# Buffers at single clock pins
# ----------------------------------------------------------------------

set added 0
foreach end_pin [lsort -unique $single] {
    if {[get_property $end_pin slack_max] >= $skew_setup_margin} continue
    set inst [sta::sta_to_db_inst [get_property $end_pin instance]]
    set setup [get_property $end_pin slack_max]
    set hold [functional_hold [list $inst]]
    set clock_net [[$inst findITerm CLK] getNet]
    unset_dont_touch [get_nets [$clock_net getName]]
    lassign [$inst getLocation] x y
    incr added
    set buffer ""
    foreach cell $skew_pin_cells {
        if {$buffer eq ""} {
            insert_buffer -buffer_cell $cell -load_pins [timer_pin $inst CLK] \
                -location [list [microns $x] [microns $y]] \
                -buffer_name clk_skew_$added -net_name clk_skew_net_$added
            foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
        } else {
            replace_cell [sta::db_inst_to_sta $buffer] [lindex [get_lib_cells */$cell] 0]
        }
        # The new net has no extracted wire yet: its driver sits at the pin.
        if {[functional_hold [list $inst]] >= $skew_hold_floor + 1.0 &&
            [get_property $end_pin slack_max] >= $skew_setup_margin} break
    }
    if {[functional_hold [list $inst]] < $skew_hold_floor + 1.0 || [get_property $end_pin slack_max] <= $setup} {
        # No buffer serves: the register keeps its clock.
        set feed [[$buffer findITerm A] getNet]
        set own [[$buffer findITerm Y] getNet]
        [$inst findITerm CLK] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $own
        [$inst findITerm CLK] connect $feed
        puts [format "skew: %s keeps its clock, setup %.1f ps, hold %.1f ps" [$inst getName] $setup $hold]
        incr added -1
        continue
    }
    puts [format "skew: %s ahead of %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [[$buffer getMaster] getName] [$inst getName] $setup [get_property $end_pin slack_max] \
        $hold [functional_hold [list $inst]]]
}
puts "skew: $resized leaf drivers resized, $added clock buffers"

# ----------------------------------------------------------------------
# Placement and routing of the new cells
# ----------------------------------------------------------------------

if {$added || $resized} {
    set unchanged {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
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
    puts "skew: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route \
        -output_drc $reports/skew_drc.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "skew: $violations violations after detailed routing"
    if {$violations} {
        error "skew: $violations violations left by the router"
    }
    extract_layout skew_after
}

# Only new and resized cells may have moved.
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && [list $location $orient] ne
        [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved} {
    error "skew: $moved unchanged cells moved"
}

puts [format "skew: worst setup %.2f ps, worst hold %.2f ps" [worst max] [worst min]]
report_figures skew
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/skew_setup.rpt
save_checkpoint start
