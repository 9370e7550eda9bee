# ----------------------------------------------------------------------
# clock_parts.tcl
# Clock insertion by region and part, hold derate share
# ----------------------------------------------------------------------

source flow/config.tcl
set_thread_count $threads

proc fail {message} {
    puts "clock_parts: $message"
    exit 1
}

if {![info exists ::env(CLOCK_DEF)]} {
    fail "CLOCK_DEF is not set"
}
set def $::env(CLOCK_DEF)
if {![file exists $def]} {
    fail "no clock tree layout at $def"
}

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {![dict exists $corner_libs $corner]} {
    fail "CLOCK_CORNER is $corner, not one of [dict keys $corner_libs]"
}
set tag [dict get $corner_tags $corner]

set hold_bound [expr {[info exists ::env(CLOCK_HOLD_BOUND)] ? $::env(CLOCK_HOLD_BOUND) : 30}]
if {![string is double -strict $hold_bound]} {
    fail "CLOCK_HOLD_BOUND is $hold_bound, not a time in ps"
}

# The derate share of a hold check is taken from the SDC's own flat
# derates, which must be one figure for cells and nets, early and late.
set derates {}
set file [open $sdc_func]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side value kind]} {
        dict set derates $side,$kind [expr {$side eq "late" ? $value - 1.0 : 1.0 - $value}]
    }
}
close $file
if {[dict size $derates] != 4} {
    fail "$sdc_func sets [dict size $derates] of the four flat derates (early and late, cells and nets)"
}
set derate [lindex [dict values $derates] 0]
foreach value [dict values $derates] {
    if {abs($value - $derate) > 1e-9} {
        fail "the flat derates of $sdc_func differ ($derates), and the share needs one figure"
    }
}

# ----------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_def $def

source $platform/setRC.tcl
foreach {layer resistance} $wire_rc_layers {
    set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer M5

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![info exists ::env(CLOCK_SPEF)] || ![file exists $::env(CLOCK_SPEF)]} {
        fail "$def is routed, and CLOCK_SPEF names no parasitics of it"
    }
    read_spef $::env(CLOCK_SPEF)
    set wires "the parasitics of [file tail $::env(CLOCK_SPEF)]"
} else {
    estimate_parasitics -placement
    set wires "estimated wires"
}

# The port delays count from the register nearest the mean clock arrival,
# which the SDC finds only on a built tree, so the parasitics are read
# first. The hold checks of the ports depend on it, the insertion delays
# do not.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------

# Tree pins from the clock port down to the driver of a net, as pairs of
# pin and inversion from the port. Buffers, the kit's hold buffers,
# inverters and clock gates may lie on the way, and any other cell fails.
proc tree_above {net} {
    global above
    if {[info exists above($net)]} {
        return $above($net)
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        if {[llength [$net ports]] != 1} {
            fail "clock net [get_full_name $net] has no driver and no port"
        }
        set above($net) {}
        return {}
    }
    if {[llength $drivers] > 1} {
        fail "clock net [get_full_name $net] has [llength $drivers] drivers"
    }
    set cell [$drivers instance]
    set master [get_property $cell ref_name]
    switch -glob $master {
        BUF* - HB* { set input A; set flip 0 }
        INV* - CKINV* { set input A; set flip 1 }
        ICG* { set input CLK; set flip 0 }
        default {
            fail "clock net [get_full_name $net] is driven by [get_full_name $cell] ($master), no tree cell"
        }
    }
    set input_pin [$cell find_pin $input]
    if {$input_pin eq "NULL" || $input_pin eq ""} {
        fail "[get_full_name $cell] ($master) has no pin $input"
    }
    set path [tree_above [$input_pin net]]
    set inverted [expr {[llength $path] ? [lindex $path end 1] : 0}]
    lappend path [list $input_pin $inverted] [list $drivers [expr {$inverted ^ $flip}]]
    set above($net) $path
    return $path
}

proc tree_path {pin} {
    set path [tree_above [$pin net]]
    set inverted [expr {[llength $path] ? [lindex $path end 1] : 0}]
    return [concat $path [list [list $pin $inverted]]]
}

# Late or early arrival at a tree pin of the port's rising or falling
# edge, so that the pin's own transition is read behind inverters.
proc arrival {entry edge {side max}} {
    global arrivals
    lassign $entry pin inverted
    set key $pin,$edge,$side
    if {![info exists arrivals($key)]} {
        set transition [expr {($edge eq "rise") ^ $inverted ? "rise" : "fall"}]
        set value [get_property $pin arrival_${side}_$transition]
        if {$value eq "" || abs($value) > 1e20} {
            fail "no $side $transition arrival at [get_full_name $pin]"
        }
        set arrivals($key) $value
    }
    return $arrivals($key)
}

# ----------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------

# The front end holds the core-level address generator with u_frontend,
# and control holds every clk register outside the named units (u_regs,
# the core reset synchronizer and the reset register).
set regions [list banks setup "front end"]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend regions "lane $lane"
}
lappend regions "result path" control axi_clk
set lane_pattern [format {^[^.]+\[(\d+)\]\.%s\.} $lane_instance]

proc gate_input {pin} {
    global gate_inputs
    if {![info exists gate_inputs($pin)]} {
        set gate_inputs($pin) [expr {[get_property $pin lib_pin_name] eq "CLK" &&
            [string match ICG* [get_property [$pin instance] ref_name]]}]
    }
    return $gate_inputs($pin)
}

proc region_of {name clock} {
    global lane_pattern lanes
    if {$clock eq "axi_clk"} {
        return axi_clk
    }
    if {[string match {u_frontend.g_bank\[*} $name]} {
        return banks
    }
    if {[string match u_frontend.u_setup.* $name]} {
        return setup
    }
    if {[string match u_frontend.* $name] || [string match u_addrgen.* $name]} {
        return "front end"
    }
    if {[regexp $lane_pattern $name -> lane]} {
        if {$lane >= $lanes} {
            fail "$name is in lane $lane, and LANES is $lanes"
        }
        return "lane $lane"
    }
    if {[string match u_arbiter.* $name]} {
        return "result path"
    }
    return control
}

set sink_names {}
set spans {}
set members {}
set port_ends {}
foreach region $regions {
    dict set figures $region {}
}
foreach clock {clk axi_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "no clock $clock in $sdc_func"
    }
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach pin $pins {
        set cell [$pin instance]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set name [get_full_name $cell]
        set region [region_of $name $clock]
        dict set sink_names [get_full_name $pin] $pin
        if {$region in {"front end" control}} {
            dict incr members [list $region [lindex [split $name .] 0]]
        }

        set path [tree_path $pin]
        if {[llength $path] < 3} {
            fail "[get_full_name $pin] is clocked straight from its port, with no tree cell"
        }
        if {[lindex $path end 1]} {
            fail "[get_full_name $pin] is reached through an odd number of inverters"
        }
        set sink [lindex $path end]
        set total [arrival $sink rise]

        # The port part ends at the last cell whose output still drives a
        # single load, which is found once for each port.
        set first_net [[lindex $path 0 0] net]
        if {![dict exists $port_ends $first_net]} {
            set end ""
            for {set index 0} {$index + 1 < [llength $path]} {incr index 2} {
                set loads [get_pins -of_objects [[lindex $path $index 0] net] -filter "direction == input"]
                if {[llength $loads] != 1} break
                set end [lindex $path [expr {$index + 1}]]
            }
            dict set port_ends $first_net $end
        }
        set port_end [dict get $port_ends $first_net]
        set port [expr {$port_end eq "" ? 0.0 : [arrival $port_end rise]}]

        set leaf_input [lindex $path end-2]
        set gate_input ""
        set gates 0
        foreach entry $path {
            if {[gate_input [lindex $entry 0]]} {
                if {$gate_input eq ""} {
                    set gate_input $entry
                }
                incr gates
            }
        }
        set below [arrival $leaf_input rise]
        if {$gate_input eq ""} {
            set run [expr {$below - $port}]
            set gated 0.0
        } else {
            set run [expr {[arrival $gate_input rise] - $port}]
            set gated [expr {$below - [arrival $gate_input rise]}]
        }
        set leaf [expr {$total - $below}]
        set depth [expr {([llength $path] - 1) / 2}]
        dict lappend figures $region [list $total $port $run $gated $leaf $depth $gates]
        set group [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "SRAMs" : "flops"}]
        dict lappend spans $clock,$group [list $total $name]
    }
}

# ----------------------------------------------------------------------
# Insertion table
# ----------------------------------------------------------------------

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc column {rows index} {
    return [lmap row $rows { lindex $row $index }]
}

set insertion_lines {}
lappend insertion_lines [format "%-11s %6s %6s %7s %7s %7s %7s %7s %7s %7s %6s %6s %6s" \
    region sinks gated "min" "mean" "max" "port" "run" "gate" "leaf" depth "max" gates]
lappend insertion_lines [format "%-11s %6s %6s %7s %7s %7s %7s %7s %7s %7s %6s %6s %6s" \
    "" "" "" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "(mean)" "" "(max)"]
set summary {}
foreach region $regions {
    set rows [dict get $figures $region]
    if {![llength $rows]} {
        fail "no sinks in region $region"
    }
    set totals [column $rows 0]
    set gates [column $rows 6]
    set gated [llength [lmap count $gates { expr {$count ? 1 : [continue]} }]]
    lappend insertion_lines [format "%-11s %6d %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6d %6d" \
        $region [llength $rows] $gated [tcl::mathfunc::min {*}$totals] [mean $totals] [tcl::mathfunc::max {*}$totals] \
        [mean [column $rows 1]] [mean [column $rows 2]] [mean [column $rows 3]] [mean [column $rows 4]] \
        [mean [column $rows 5]] [tcl::mathfunc::max {*}[column $rows 5]] [tcl::mathfunc::max {*}$gates]]
}

set extremes {}
foreach clock {clk axi_clk} {
    foreach group {flops SRAMs} {
        if {![dict exists $spans $clock,$group]} continue
        set sorted [lsort -real -index 0 [dict get $spans $clock,$group]]
        lappend summary [format "%s %s %s %.0f to %.0f ps" $clock $tag $group [lindex $sorted 0 0] [lindex $sorted end 0]]
        lappend extremes [format "%s %s earliest %s %.1f ps, latest %s %.1f ps" $clock $group \
            [lindex $sorted 0 1] [lindex $sorted 0 0] [lindex $sorted end 1] [lindex $sorted end 0]]
    }
}

foreach line $insertion_lines {
    puts $line
}
foreach region {"front end" control} {
    set units {}
    dict for {key count} $members {
        if {[lindex $key 0] eq $region} {
            lappend units "[lindex $key 1] $count"
        }
    }
    puts "clock_parts: $region holds [join $units {, }]"
}
foreach line $extremes {
    puts "clock_parts: $line"
}

# ----------------------------------------------------------------------
# Hold ends by kind
# ----------------------------------------------------------------------

# The path ends are read in full before any arrival is asked for,
# because a later search frees them and a stale one crashes the timer.
set ends [find_timing_paths -path_delay min -slack_max $hold_bound -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $ends]} {
    fail "no hold end under $hold_bound ps at $tag"
}
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3

set paths {}
foreach end $ends {
    set end_pin [get_property $end endpoint]
    set end_name [get_full_name $end_pin]
    if {[get_property $end_pin is_port]} {
        set kind port
    } else {
        set master [get_property [$end_pin instance] ref_name]
        set lib_pin [get_property $end_pin lib_pin_name]
        if {[string match fakeram* $master]} {
            set kind sram
        } elseif {[string match SDFH* $master] && $lib_pin eq "SI"} {
            set kind scan
        } elseif {[regexp {^(SDF|DFF)} $master] && $lib_pin eq "D"} {
            set kind functional
        } else {
            set kind other
        }
    }

    with_output_to_variable text [list sta::report_path_end $end]
    set edges [regexp -all -inline {(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $text]
    if {[llength $edges] != 6 || ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        fail "hold path to $end_name is not parsed"
    }

    # A register start is found on the data path, a port start through
    # its input delay's reference register, which the report names on
    # the line before the external delay.
    set launch_pin ""
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} {
            set launch_pin $pin
            break
        }
    }
    set from_port 0
    if {$launch_pin eq ""} {
        if {![regexp {\n\s*\S+\s+\S+ [\^v] (\S+) \([^\n]*\n[^\n]*input external delay} $text -> reference]} {
            fail "hold path to $end_name starts at no register and names no reference register"
        }
        if {![dict exists $sink_names $reference]} {
            fail "reference $reference of the hold path to $end_name is no register clock pin"
        }
        set launch_pin [dict get $sink_names $reference]
        set from_port 1
    }
    set capture_pin [[$end target_clk_path] pin]
    if {![get_property $capture_pin is_register_clock]} {
        fail "hold path to $end_name is captured at [get_full_name $capture_pin], no register clock pin"
    }
    lappend paths [list $end_name $kind [get_property $end slack] [expr {abs($credit)}] $from_port \
        $launch_pin {*}[lrange $edges 1 2] $capture_pin {*}[lrange $edges 4 5]]
}
unset ends

set kinds {scan sram functional port other}
foreach kind $kinds {
    dict set holds $kind {}
}
set checked 0
set referenced 0
set referenced_credit 0.0
set worst_gap 0.0
set worst_gap_end ""
foreach path $paths {
    lassign $path end_name kind slack credit from_port launch_pin launch_time launch_edge \
        capture_pin capture_time capture_edge
    set launch_path [tree_path $launch_pin]
    set capture_path [tree_path $capture_pin]
    set common ""
    foreach launch_entry $launch_path capture_entry $capture_path {
        if {[lindex $launch_entry 0] ne [lindex $capture_entry 0]} break
        set common $launch_entry
    }
    set launch_top [expr {$common eq "" ? $launch_time : [arrival $common $launch_edge]}]
    set capture_top [expr {$common eq "" ? $capture_time : [arrival $common $capture_edge]}]
    set launch [expr {[arrival [lindex $launch_path end] $launch_edge] - $launch_top}]
    set capture [expr {[arrival [lindex $capture_path end] $capture_edge] - $capture_top}]
    set share [expr {$derate * ($launch + $capture)}]

    # The timer's reconvergence credit is the late less the early arrival
    # at the common pin. It gives none where the launch is a port's
    # reference register.
    set expected 0.0
    if {$common ne "" && $launch_edge eq $capture_edge} {
        set expected [expr {[arrival $common $capture_edge max] - [arrival $common $capture_edge min]}]
    }
    if {$from_port} {
        incr referenced
        set referenced_credit [expr {$referenced_credit + $expected}]
    } else {
        incr checked
        set gap [expr {abs($credit - $expected)}]
        if {$gap > $worst_gap} {
            set worst_gap $gap
            set worst_gap_end $end_name
        }
    }
    dict lappend holds $kind [list $launch $capture $share $credit $slack]
}

set hold_lines {}
lappend hold_lines [format "%-10s %6s %8s %8s %8s %8s %8s %8s %8s %8s" \
    kind ends launch "max" capture "max" share "max" credit slack]
lappend hold_lines [format "%-10s %6s %8s %8s %8s %8s %8s %8s %8s %8s" \
    "" "" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)"]
foreach kind $kinds {
    set rows [dict get $holds $kind]
    if {![llength $rows]} {
        lappend hold_lines [format "%-10s %6d %8s %8s %8s %8s %8s %8s %8s %8s" $kind 0 - - - - - - - -]
        continue
    }
    lappend hold_lines [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.2f %8.2f %8.2f %8.1f" $kind [llength $rows] \
        [mean [column $rows 0]] [tcl::mathfunc::max {*}[column $rows 0]] \
        [mean [column $rows 1]] [tcl::mathfunc::max {*}[column $rows 1]] \
        [mean [column $rows 2]] [tcl::mathfunc::max {*}[column $rows 2]] \
        [mean [column $rows 3]] [mean [column $rows 4]]]
}

lappend hold_lines [format "Credit against the common pin on %d ends, worst gap %.3f ps%s" $checked $worst_gap \
    [expr {$worst_gap_end eq "" ? "" : " ($worst_gap_end)"}]]
lappend hold_lines [format "%d ends launched from ports get no credit, %.1f ps on average by their common pin" \
    $referenced [expr {$referenced ? $referenced_credit / $referenced : 0.0}]]

puts ""
foreach line $hold_lines {
    puts $line
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [expr {[info exists ::env(CLOCK_PARTS_REPORT)] ? $::env(CLOCK_PARTS_REPORT) : ""}]
if {$report ne ""} {
    file mkdir [file dirname $report]
    set file [open $report a]
    puts $file "Clock insertion by region at $tag on $wires, $def"
    puts $file [join $insertion_lines \n]
    puts $file ""
    puts $file [format "Hold ends under %s ps at %s by kind, derate share %.1f%%" $hold_bound $tag [expr {$derate * 100}]]
    puts $file [join $hold_lines \n]
    puts $file ""
    close $file
}

# The credit read from the report has three decimals.
if {$worst_gap > 0.01} {
    fail "FAIL, the timer's credit on $worst_gap_end is [format %.3f $worst_gap] ps off the common pin's"
}
puts "clock_parts: [join $summary {; }]"
