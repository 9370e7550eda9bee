# ----------------------------------------------------------------------
# power.tcl
# SLVT cells back to LVT where setup allows, on the trunk's layout
# ----------------------------------------------------------------------

# Setup repair takes SLVT cells while the paths still miss, and keeps
# them once the paths meet. Run 23 had 17,241 SLVT cells outside the
# clock network; as LVT they would draw about 1.6 mW less at TT on
# sign-off's workload, and the 10,940 of them that this step changed on
# run 23's layout about 1.0 mW less (own estimate with the activities of
# sign-off's run on run 23; run record on the lean trunk).
#
# This step reads the layout that the useful skew step left, with the
# constraints read again on its extraction, and gives each SLVT cell off
# the clock network its LVT twin, which has the same footprint and pins,
# in rounds from the most setup slack down. After each round the ends
# that fall under the setup they keep take back the SLVT cells of that
# round on their paths. Nothing moves and no wire changes, so the wires are
# extracted once. Hold at FF only gains, and the hold ECO, which runs
# next, reads the result again. The step runs on the trunk's layout
# only, on its copy of the finished database, which it leaves as
# start.odb.

source flow/corners.tcl
open_corners start
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Setup that every end keeps at SS on this extraction (ps), that of the
# useful skew step. An end that starts under it keeps its own setup at
# the start instead, so that one end short of the margin does not let
# every other end down to its slack (run 25 kept 7.13 ps at all ends).
set power_setup_margin 12

# Rounds: a cell whose worst path has at least this much setup at SS
# (ps) is given its LVT twin in the round.
set power_rounds {200 120 80 60 45 35 28 22}

# Reverts allowed in a round before the round stops with an error
set power_revert_passes 20

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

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

# Setup at FF is over 100 ps in hand, so the worst setup is that at SS.
proc worst_setup_slow {} {
    return [worst max]
}

# Worst setup slack at SS through a cell (ps)
proc cell_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && abs($value) < 1e20} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

proc set_flavour {inst flavour} {
    set name [regsub {_(SL|L)$} [[$inst getMaster] getName] _$flavour]
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
        error "power: no cell $name for [$inst getName]"
    }
    replace_cell [sta::db_inst_to_sta $inst] [lindex $cells 0]
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

extract_layout power_before
report_figures power_before
set start_setup [worst_setup_slow]
set start_hold [worst min]

# Ends under the margin at SS and their setup at the start (ps)
proc short_ends {} {
    global power_setup_margin
    return [find_timing_paths -path_delay max -scenes slow -slack_max $power_setup_margin \
                -group_path_count 100000 -endpoint_path_count 1]
}
set held {}
foreach path [short_ends] {
    dict set held [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts [format "power: %d ends under the margin of %.1f ps at the start keep their own setup, worst %.2f ps" \
    [dict size $held] $power_setup_margin $start_setup]

# Paths whose end has fallen under what it keeps
proc short_paths {} {
    global held power_setup_margin
    set short {}
    foreach path [short_ends] {
        set end [get_full_name [get_property $path endpoint]]
        set floor [expr {[dict exists $held $end] ? [dict get $held $end] : $power_setup_margin}]
        if {[get_property $path slack] < $floor} {
            lappend short $path
        }
    }
    return $short
}

# SLVT cells off the clock network: no macro, filler or tap, no cell
# that the tree or the trunk holds, and none that the clocks pass
# through from their ports.
set clock_cells {}
proc clock_walk {net} {
    global clock_cells
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_cells $inst]} continue
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set out [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [$inst findITerm Y]
        } else {
            continue
        }
        dict set clock_cells $inst 1
        if {[$out getNet] ne "NULL"} {
            clock_walk [$out getNet]
        }
    }
}
foreach port {clk axi_clk} {
    clock_walk [[[block] findBTerm $port] getNet]
}
puts "power: [dict size $clock_cells] cells in the clock network"
set candidates {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *_ASAP7_75t_SL [$master getName]]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {[$inst isDoNotTouch] || [dict exists $clock_cells $inst]} continue
    lappend candidates $inst
}
puts "power: [llength $candidates] SLVT cells off the clock network"

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

set swapped {}
set kept {}
if {$start_setup > 0} {
    foreach threshold $power_rounds {
        set round {}
        foreach inst $candidates {
            if {[dict exists $swapped $inst] || [dict exists $kept $inst]} continue
            if {[cell_slack $inst] >= $threshold} {
                lappend round $inst
            }
        }
        foreach inst $round {
            set_flavour $inst L
            dict set swapped $inst $threshold
        }
        set reverted 0
        for {set pass 1} {[llength [set short [short_paths]]]} {incr pass} {
            if {$pass > $power_revert_passes} {
                error "power: setup still under the margin after $power_revert_passes passes of round $threshold"
            }
            # The cells given LVT on the paths under what their ends keep,
            # this round's first of all, get SLVT back.
            set back 0
            foreach path $short {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_port]} continue
                    set inst [sta::sta_to_db_inst [get_property $pin instance]]
                    if {[dict exists $swapped $inst]} {
                        set_flavour $inst SL
                        dict unset swapped $inst
                        dict set kept $inst 1
                        incr back
                    }
                }
            }
            # An end can also slow through the load of a changed cell
            # beside its path. Then the whole round goes back.
            if {!$back} {
                dict for {inst taken} $swapped {
                    if {$taken == $threshold} {
                        set_flavour $inst SL
                        dict unset swapped $inst
                        dict set kept $inst 1
                        incr back
                    }
                }
            }
            if {!$back} {
                error [format "power: %d ends under what they keep with no LVT cell of round %s or before on their paths" \
                    [llength $short] $threshold]
            }
            incr reverted $back
        }
        puts [format "power: round %s ps, %d cells to LVT, %d back to SLVT, setup at SS %.2f ps" \
            $threshold [llength $round] $reverted [worst_setup_slow]]
    }
}
puts "power: [dict size $swapped] of [llength $candidates] SLVT cells now LVT"
set list [open $reports/power_cells.txt w]
puts $list "# SLVT cells given their LVT twin by eco/power.tcl, with the round that took them (ps)"
dict for {inst threshold} $swapped {
    puts $list "[$inst getName] [[$inst getMaster] getName] $threshold"
}
close $list

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------

puts [format "power: setup at SS %.2f to %.2f ps, worst hold %.2f to %.2f ps" \
    $start_setup [worst_setup_slow] $start_hold [worst min]]
report_figures power
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/power_setup.rpt
save_checkpoint start
