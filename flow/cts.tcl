# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair at both corners
# ----------------------------------------------------------------------

source flow/corners.tcl
open_corners place 0
set reports $build_dir/reports

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and the logic,
# which repair at placement gave only to the ports that it had to drive.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The port behind a net through buffers and inverters alone, or nothing
# where a clock gate lies on the way.
proc buffered_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]] && ![string match INV* [[$driver getMaster] getName]]} {
            return ""
        }
        set input [[$driver findITerm A] getNet]
        return [expr {$input eq "NULL" ? "" : [buffered_port $input]}]
    }
    return ""
}

# Leaf nets of the register tree: driven by a tree buffer and clocking
# scan flops directly, with their buffer's place.
proc leaf_nets {port} {
    set leaves {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$driver eq "" || !$flops || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[buffered_port $net] ne $port} continue
        lappend leaves [list $net [$driver getLocation]]
    }
    return $leaves
}

# The tree builder would put the SRAMs on a tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins leave
# the net now and join the register tree once it stands.
set macro_clocks {}
foreach inst [instances_of fake*] {
    set pin [$inst findITerm $macro_clock_pin]
    set port [buffered_port [$pin getNet]]
    if {$port eq ""} {
        error "cts: the clock of [$inst getName] comes from no port through buffers"
    }
    dict set macro_clocks $inst $port
    $pin disconnect
}

estimate_parasitics -placement
if {$clock_structure eq "trunk"} {
    source flow/trunk.tcl
} else {
    clock_tree_synthesis \
        -root_buf $clock_root_buffer \
        -buf_list $clock_buffers \
        -max_skew $clock_max_skew \
        -max_slew $clock_max_slew
}

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------

set leaves {}
foreach port [lsort -unique [dict values $macro_clocks]] {
    dict set leaves $port [leaf_nets $port]
    if {![llength [dict get $leaves $port]]} {
        error "cts: no leaf net of the $port tree found for the SRAMs"
    }
}

# Each SRAM takes a buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer of its clock's register tree.
# Its pin of 25 fF on a leaf net, with the wire to it, put it 140 ps
# behind the registers at the slow corner.
set count 0
set macro_buffers {}
dict for {inst port} $macro_clocks {
    set pin [$inst findITerm $macro_clock_pin]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net location
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    $pin connect $feed
    set name [sta::db_inst_to_sta $inst]
    insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins [get_full_name $name]/$macro_clock_pin] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name macro_clock_[incr count] -net_name macro_clock_net_$count
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set macro_buffers $inst [$iterm getInst]
        }
    }
    puts [format "cts: %s clocked beside %s, %.1f um away" [$inst getName] [$best getName] [microns $best_distance]]
}

# ----------------------------------------------------------------------
# SRAM clock arrival
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The new buffer and its wire put an SRAM behind the registers. While it
# is clocked more than half a tree level late at the slow corner, its
# buffer moves one level up the tree.
set arrivals [register_arrivals clk slow]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
dict for {inst buffer} $macro_buffers {
    set pin [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/$macro_clock_pin]
    set levels 0
    while {[clock_arrival $pin clk slow] - $target > $macro_clock_tolerance} {
        set upstream ""
        foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set upstream [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$upstream eq "" || $upstream eq "NULL"} break
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upstream
        estimate_parasitics -placement
        incr levels
    }
    puts [format "cts: %s clocked at %.1f ps against %.1f ps after %d moves up the tree" \
        [$inst getName] [clock_arrival $pin clk slow] $target $levels]
}

# ----------------------------------------------------------------------
# axi_clk insertion delay
# ----------------------------------------------------------------------

# Mean clock arrival at a set of register clock pins at one corner
proc mean_latency {pins clock corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $clock $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The clk registers that exchange data with axi_clk registers.
set control [all_registers -clock [get_clocks axi_clk] -edge_triggered]
set launch [get_fanin -to [get_pins -of_objects $control -filter "direction == input"] \
    -startpoints_only -only_cells]
set capture [get_fanout -from [get_pins -of_objects $control -filter "direction == output"] \
    -endpoints_only -only_cells]
set crossing [lmap inst [concat $launch $capture] { get_full_name $inst }]
set core [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
set core [lmap pin $core {
    expr {[get_full_name [get_property $pin instance]] in $crossing ? $pin : [continue]}
}]
set control [all_registers -clock [get_clocks axi_clk] -edge_triggered -clock_pins]

# Buffers go in at the axi_clk port, one at a time, until its registers
# are clocked with the crossing clk registers at the slow corner.
set target [mean_latency $core clk slow]
set root [[[block] findBTerm axi_clk] getNet]
set port_box [[lindex [$root getBTerms] 0] getBBox]
set location [list [expr {[microns [[[block] getCoreArea] xMin]] + 2.0}] [microns [$port_box yMin]]]
set first [mean_latency $control axi_clk slow]
set latency $first
set step 0.0
set inserted 0
while {$target - $latency > $step / 2 && $inserted < $delay_chain_max} {
    incr inserted
    insert_buffer -buffer_cell $delay_buffer -net [$root getName] -location $location \
        -buffer_name axi_clk_delay_$inserted -net_name axi_clk_delay_net_$inserted
    estimate_parasitics -placement
    set latency [mean_latency $control axi_clk slow]
    set step [expr {($latency - $first) / $inserted}]
}
puts [format "cts: axi_clk %.1f ps, crossing clk registers %.1f ps, after %d buffers (%d registers)" \
    $latency $target $inserted [llength $core]]

# ----------------------------------------------------------------------
# Scan order on the tree
# ----------------------------------------------------------------------

# The clk part of each chain is put in order again leaf net by leaf net,
# so that most scan links join flops of one leaf buffer. A link between
# two leaves carries their skew, which hold repair would pad with
# buffers.

# The scan input behind a net, through buffers and inverters that repair
# put on the link, or the input of the cell that drives the chain's scan
# output. Placement repair can share a flop's buffers and inverters
# between its scan link and its functional loads, and can give the
# stitched output buffer a functional load, so the chain's end is found
# by its port and not by that buffer's name. Every link found is joined
# again straight to a scan output below, so the sense seen here is
# dropped.
proc scan_sink {net end} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$inst eq $end ||
            ([string match SDFH* $master] && $pin eq "SI") ||
            ([string match DLL* $master] && $pin eq "D")} {
            lappend found $iterm
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set through [[$inst findITerm Y] getNet]
            if {$through ne "NULL"} {
                lappend found {*}[scan_sink $through $end]
            }
        }
    }
    return $found
}

proc scan_output {inst} {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    return [[$inst findITerm $pin] getNet]
}

# Leaf groups are visited in the order of the tree, depth first and west
# to east among the cells that one cell drives, so that a link between two
# leaves mostly joins siblings. The part of the tree that two leaves do not
# share takes the 5% derate on both sides of a hold check.
proc tree_key {net} {
    set key {}
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        lassign [$driver getLocation] x y
        set key [linsert $key 0 [format "%09d.%09d.%s" $x $y [$driver getName]]]
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [join $key /]
}

set same_leaf 0
set links 0
set chain_lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # The port buffer drives the scan output alone.
    set end ""
    set port_net [[[block] findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set end [$iterm getInst]
        }
    }
    if {$end eq "" || [llength [$port_net getITerms]] != 1 || ![string match BUF* [[$end getMaster] getName]]} {
        error "cts: scan_out\[$chain\] is not driven by a buffer of its own"
    }

    set order {}
    set net [[[block] findBTerm scan_in\[$chain\]] getNet]
    while 1 {
        set sinks [scan_sink $net $end]
        if {[llength $sinks] != 1} {
            error "cts: chain $chain has [llength $sinks] scan inputs on net [$net getName]"
        }
        set inst [[lindex $sinks 0] getInst]
        if {$inst eq $end} break
        lappend order $inst
        set net [scan_output $inst]
    }
    set end_pin [lindex $sinks 0]

    # Only the cells after the lockup latch, or all where there is none
    set start 0
    set domains 1
    foreach inst $order {
        incr start
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set domains 2
            break
        }
    }
    if {$domains == 1} {
        set start 0
    }
    set core [lrange $order $start end]
    set input [[[lindex $core 0] findITerm SI] getNet]

    # Units keep a synchronizer's two stages together.
    set groups {}
    set members {}
    for {set index 0} {$index < [llength $core]} {incr index} {
        set inst [lindex $core $index]
        set unit [list $inst]
        if {[string match $sync_first_stage [string map {\\ {}} [$inst getName]]]} {
            lappend unit [lindex $core [incr index]]
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend members $leaf [list $x $unit]
        dict lappend groups $leaf [list $x $y]
    }
    set keyed_leaves [lmap leaf [dict keys $groups] {
        list [tree_key [[block] findNet $leaf]] $leaf
    }]

    set previous $input
    set previous_leaf ""
    foreach entry [lsort -index 0 $keyed_leaves] {
        set leaf [lindex $entry 1]
        foreach keyed [lsort -integer -index 0 [dict get $members $leaf]] {
            foreach inst [lindex $keyed 1] {
                set pin [$inst findITerm SI]
                $pin disconnect
                $pin connect $previous
                set previous [scan_output $inst]
                set current_leaf [[[$inst findITerm CLK] getNet] getName]
                if {$current_leaf eq $previous_leaf} {
                    incr same_leaf
                }
                set previous_leaf $current_leaf
                incr links
            }
        }
    }
    $end_pin disconnect
    $end_pin connect $previous

    set first [lindex $order 0]
    set last ""
    foreach iterm [$previous getITerms] {
        if {[$iterm isOutputSignal]} {
            set last [$iterm getInst]
        }
    }
    lappend chain_lines [format "chain %2d  %5d cells  %d clock domains  from %s to %s" $chain \
        [expr {[llength $order] - $domains + 1}] $domains [$first getName] [$last getName]]
}

# The stitch stage's chain report is replaced once every chain stands.
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [join $chain_lines \n]
close $report
puts [format "cts: scan links within one leaf net %d of %d" $same_leaf $links]

# Buffers and inverters that placement put on the old links now drive
# nothing.
set removed 0
set dangling 1
while {$dangling} {
    set dangling 0
    foreach inst [concat [instances_of BUF*] [instances_of INV*]] {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set dangling 1
    }
}
puts "cts: $removed buffers and inverters without loads removed"

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_flow
estimate_parasitics -placement

report_clock_latency
report_clock_skew
report_clock_skew -hold

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
report_hold_ends $reports/cts_hold_ends.rpt $hold_margin
repair_hold $hold_margin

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
report_cts -out_file $reports/cts_tree.rpt
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_figures cts

save_checkpoint cts
