# ----------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------

source flow/common.tcl
open_checkpoint gplace

# ----------------------------------------------------------------------
# Scan cells and their clocks
# ----------------------------------------------------------------------

# The port at the root of a clock net, through clock gates and buffers.
proc clock_port {net} {
    global clock_roots
    if {[dict exists $clock_roots [$net getName]]} {
        return [dict get $clock_roots [$net getName]]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set upstream [$driver findITerm $input]
            if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                set port [clock_port [$upstream getNet]]
            }
        }
    }
    if {$port eq ""} {
        error "stitch: no clock port behind net [$net getName]"
    }
    dict set clock_roots [$net getName] $port
    return $port
}

set clock_roots {}
set cells {}
set by_name {}
foreach inst [instances_of SDFH*] {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    dict set cells $inst $domain
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# A synchronizer's first stage is followed by its own second stage, so no
# chain ends on it and its output reaches no other flop.
set units {}
set paired {}
dict for {name inst} $by_name {
    if {![string match $sync_first_stage $name]} continue
    set second_name [string map {first_q second_q} $name]
    if {![dict exists $by_name $second_name]} {
        error "stitch: no second stage for synchronizer flop $name"
    }
    set second [dict get $by_name $second_name]
    lappend units [list $inst $second]
    dict set paired $inst 1
    dict set paired $second 1
}
dict for {inst domain} $cells {
    if {![dict exists $paired $inst]} {
        lappend units [list $inst]
    }
}

set total [dict size $cells]
puts "stitch: $total scan cells in [llength $units] units"

# ----------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------

# The chains lie in bands from south to north, each band holding one
# chain. A chain runs east through the south half of its band and back
# west through the north half, so that both of its ends lie near the west
# edge, where the scan pins are. A unit lies where its first cell is.
proc by_place {units axis} {
    set keyed [lmap unit $units { list [lindex [[lindex $unit 0] getLocation] $axis] $unit }]
    return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Cuts a list of units into parts of the given cell counts.
proc cut_units {units sizes} {
    set parts {}
    set part {}
    set count 0
    set target [lindex $sizes 0]
    set index 0
    foreach unit $units {
        lappend part $unit
        incr count [llength $unit]
        if {$count >= $target && $index < [llength $sizes] - 1} {
            lappend parts $part
            set part {}
            incr index
            incr target [lindex $sizes $index]
        }
    }
    lappend parts $part
    return $parts
}

proc loop_order {units} {
    set cells [tcl::mathop::+ 0 {*}[lmap unit $units { llength $unit }]]
    set halves [cut_units [by_place $units 1] [list [expr {$cells / 2}] [expr {$cells - $cells / 2}]]]
    return [concat [by_place [lindex $halves 0] 0] [lreverse [by_place [lindex $halves 1] 0]]]
}

set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set chains [cut_units [by_place $units 1] $sizes]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master name location net_in clock_net} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] connect $net_in
    if {$clock_net ne ""} {
        [$inst findITerm CLK] connect $clock_net
    }
    return $inst
}

# The RTL drives each scan output from a tie cell through a buffer. That
# driver goes, and a buffer from the last cell of the chain takes its place.
proc free_output {port} {
    set net [[[block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach upstream $inputs {
            if {[llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
                set tie [[lindex [$upstream getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $upstream
            }
        }
    }
    return $net
}

set lockups 0
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # axi_clk cells go first, clk cells after them.
    set control {}
    set core {}
    foreach unit [lindex $chains $chain] {
        if {[dict get $cells [lindex $unit 0]] eq "axi_clk"} {
            lappend control $unit
        } else {
            lappend core $unit
        }
    }
    set order [concat [by_place $control 0] [loop_order $core]]

    set previous [[[block] findBTerm scan_in\[$chain\]] getNet]
    set previous_domain ""
    set length 0
    foreach unit $order {
        foreach inst $unit {
            set domain [dict get $cells $inst]
            if {$previous_domain eq "axi_clk" && $domain eq "clk"} {
                set latch [add_cell $lockup_cell scan_lockup_$chain [$last getLocation] \
                    $previous [[$last findITerm CLK] getNet]]
                set previous [odb::dbNet_create [block] scan_lockup_${chain}_q]
                [$latch findITerm Q] connect $previous
                incr lockups
            }
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            set previous_domain $domain
            set last $inst
            incr length
        }
    }

    set port_net [free_output scan_out\[$chain\]]
    set buffer [add_cell $scan_out_buffer scan_out_buffer_$chain [$last getLocation] $previous ""]
    [$buffer findITerm Y] connect $port_net

    puts $report [format "chain %2d  %5d cells  %d clock domains  from %s to %s" $chain $length \
        [expr {[llength $control] && [llength $core] ? 2 : 1}] \
        [[lindex $order 0 0] getName] [$last getName]]
}
close $report
puts "stitch: $scan_chains chains, $lockups lockup latches"

save_checkpoint stitch
