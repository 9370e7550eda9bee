# ----------------------------------------------------------------------
# trunk.tcl
# clk root, H-tree and taps ahead of the tree builder
# ----------------------------------------------------------------------

# Sourced by the clock tree stage in place of a whole-tree build. The
# SRAM clock pins are off the net by now and join the taps' trees later.

set core_box [[block] getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_y0 [microns [$core_box yMin]]
set core_x1 [microns [$core_box xMax]]
set core_y1 [microns [$core_box yMax]]

# ----------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------

set trunk_cells {}
set trunk_nets {}

proc trunk_buffer {name x y input {cell ""}} {
    global trunk_cells trunk_nets trunk_buffer_cell
    set master [[ord::get_db] findMaster [expr {$cell eq "" ? $trunk_buffer_cell : $cell}]]
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend trunk_cells $inst
    lappend trunk_nets $output
    return $output
}

# ----------------------------------------------------------------------
# Root and run to the centre
# ----------------------------------------------------------------------

# The port net keeps only the root buffer. Every sink moves to a tap.
set port_net [[[block] findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
}
foreach iterm $sinks {
    $iterm disconnect
}

set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

set net [trunk_buffer clk_root [expr {$core_x0 + 1.0}] $port_y $port_net $trunk_root_cell]
set net [trunk_buffer clk_centre $centre_x $centre_y $net]

# ----------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------

# Each level splits every node in two along one axis, east-west first,
# so all paths from the centre to a tap have the same length.
set width  [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set nodes [list [list $centre_x $centre_y $net "c"]]
set span_x [expr {$width / 2}]
set span_y [expr {$height / 2}]
# A level without buffers only splits the wire. The last level is always
# buffered, and its buffers drive the taps.
foreach {axis buffered} $htree_levels {
    set next {}
    if {$axis eq "x"} {
        set span_x [expr {$span_x / 2}]
    } else {
        set span_y [expr {$span_y / 2}]
    }
    foreach node $nodes {
        lassign $node x y input name
        foreach side {0 1} {
            if {$axis eq "x"} {
                set child_x [expr {$side ? $x + $span_x : $x - $span_x}]
                set child_y $y
            } else {
                set child_x $x
                set child_y [expr {$side ? $y + $span_y : $y - $span_y}]
            }
            set child_name $name$side
            if {$buffered} {
                set output [trunk_buffer clk_node_$child_name $child_x $child_y $input]
            } else {
                set output $input
            }
            lappend next [list $child_x $child_y $output $child_name]
        }
    }
    set nodes $next
}

# Every path must pass an even number of inverters.
set inverters [llength [lsearch -all -exact [lmap {axis buffered} $htree_levels { set buffered }] 1]]
if {[string match INV* $trunk_buffer_cell]} {
    incr inverters
} else {
    set inverters 0
}
if {[string match INV* $trunk_root_cell]} {
    incr inverters
}
if {$inverters % 2} {
    error "trunk: $inverters inverters from the port to a tap invert the clock"
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# A sink hangs on the tap of the cell of the tap grid that holds it, so
# each tap's tree spans one cell.
set tap_nets {}
foreach node $nodes {
    lappend tap_nets [lindex $node 2]
}

proc nearest_tap {x y} {
    global nodes
    set best ""
    set best_distance 1e30
    foreach node $nodes {
        lassign $node tap_x tap_y net
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# A clock gate whose registers lie under several taps is copied once a
# tap, beside the registers of that tap, so that no gated branch runs
# across the grid. Copies share the enable and test enable nets.
set tap_sinks {}
proc sink_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

# A group of fewer registers than trunk_copy_min gets no copy of its
# own: it joins the nearest group of its gate that keeps one, and the
# gated branch runs the short way across the tap's edge. The largest
# group always keeps the gate. In run 23, 231 of the 776 gates and
# copies held 460 registers, one to three each, and the taps' trees put
# a buffer at the full clock rate ahead of each such gate to wait for
# the larger gates' deeper branches.
proc join_small_groups {groups} {
    global trunk_copy_min joined
    set centre {}
    set largest ""
    dict for {tap loads} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [sink_place $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set centre $tap [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} {
            set largest $tap
        }
    }
    set kept {}
    dict for {tap loads} $groups {
        if {$tap eq $largest || [llength $loads] >= $trunk_copy_min} {
            dict set kept $tap $loads
        }
    }
    dict for {tap loads} $groups {
        if {[dict exists $kept $tap]} continue
        lassign [dict get $centre $tap] x y
        set best ""
        set best_distance 1e30
        foreach other [dict keys $kept] {
            lassign [dict get $centre $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        dict set kept $best [concat [dict get $kept $best] $loads]
        incr joined
    }
    return $kept
}

set gates 0
set copies 0
set joined 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        dict lappend tap_sinks [nearest_tap {*}[sink_place $iterm]] $iterm
        continue
    }
    incr gates
    set gated [[$inst findITerm GCLK] getNet]
    set groups {}
    foreach load [$gated getITerms] {
        if {[$load isOutputSignal]} continue
        dict lappend groups [nearest_tap {*}[sink_place $load]] $load
    }
    if {[dict size $groups] > 1} {
        set groups [join_small_groups $groups]
    }
    set first 1
    dict for {tap loads} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [sink_place $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        if {$first} {
            set gate $inst
            set first 0
        } else {
            set gate [odb::dbInst_create [block] [$inst getMaster] "[$inst getName]_[$tap getName]"]
            foreach pin {ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set output [odb::dbNet_create [block] "[$gated getName]_[$tap getName]"]
            [$gate findITerm GCLK] connect $output
            foreach load $loads {
                $load disconnect
                $load connect $output
            }
            incr copies
        }
        $gate setLocation [dbu $x] [dbu $y]
        $gate setPlacementStatus PLACED
        dict lappend tap_sinks $tap [$gate findITerm CLK]
    }
}
puts "trunk: $gates clock gates, $copies copies for other taps, $joined small groups joined to another"

foreach tap $tap_nets {
    set loads [expr {[dict exists $tap_sinks $tap] ? [dict get $tap_sinks $tap] : {}}]
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $tap
    }
    puts [format "trunk: %s %d loads" [$tap getName] [llength $loads]]
}

# ----------------------------------------------------------------------
# Legal places and routing rule
# ----------------------------------------------------------------------

detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [lmap net $trunk_nets { $net getName }]
set tap_names [lmap net $tap_nets { $net getName }]
proc trunk_dont_touch {command} {
    global trunk_cells trunk_nets tap_names
    $command [lmap inst $trunk_cells { sta::db_inst_to_sta $inst }]
    $command [lmap net $trunk_nets {
        expr {[$net getName] in $tap_names ? [continue] : [sta::db_net_to_sta $net]}
    }]
}
trunk_dont_touch set_dont_touch

# ----------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------

# The gated branches are built first. The taps' trees then see the delay
# behind each gate and balance the gates against the registers that hang
# on the tap directly.
#
# The builder drives most leaves with a BUFx12f, where a smaller buffer
# keeps the clock's edges within the slew aim. After each build, each
# new leaf takes the smallest size whose registers see a slew at SS of
# trunk_leaf_slew or less and whose mean arrival moves by
# trunk_leaf_delay or less; the balance below makes up the rest. In run
# 23 the leaves drew 8.7 of the clock network's 14.3 mW.
set leaf_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set sized_leaves {}
proc leaf_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    return $worst
}
proc leaf_arrival {inst} {
    set total 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}
proc size_leaves {} {
    global leaf_sizes sized_leaves trunk_leaf_slew trunk_leaf_delay
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set smaller 0
    set seen 0
    foreach inst [[block] getInsts] {
        if {![string match clkbuf_leaf* [$inst getName]] || [dict exists $sized_leaves $inst]} continue
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $leaf_sizes $master]
        if {$index < 0} continue
        dict set sized_leaves $inst 1
        incr seen
        set best $master
        set arrival [leaf_arrival $inst]
        foreach cell [lrange $leaf_sizes [expr {$index + 1}] end] {
            replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$cell] 0]
            if {[leaf_slew $inst] > $trunk_leaf_slew || [leaf_arrival $inst] - $arrival > $trunk_leaf_delay} break
            set best $cell
        }
        replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$best] 0]
        if {$best ne $master} {
            incr smaller
        }
    }
    puts "trunk: $smaller of $seen leaves made smaller"
}
set gated_nets {}
foreach inst [instances_of ICG*] {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        lappend gated_nets [$net getName]
    }
}
set axi_net [[[block] findBTerm axi_clk] getNet]

estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets $gated_nets \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
size_leaves
estimate_parasitics -placement

# The taps' trees are built with the gated trees held. Left free, the
# builder gave 1,763 of their buffers the SLVT flavour to bring the
# gated branches up to the registers on the taps (run 23).
set gated_cells {}
foreach inst [[block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend gated_cells [sta::db_inst_to_sta $inst]
    }
}
set_dont_touch $gated_cells
clock_tree_synthesis \
    -clk_nets [concat $tap_names [list [$axi_net getName]]] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
unset_dont_touch $gated_cells
size_leaves

# ----------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------

# The taps' trees differ in depth with their loads. Buffers go in ahead
# of the earlier taps, one a round, until each tap's mean register
# arrival at the slow corner is within half a buffer of the latest.
set tap_of {}
proc tap_behind {net} {
    global tap_of tap_names
    set name [$net getName]
    if {[dict exists $tap_of $name]} {
        return [dict get $tap_of $name]
    }
    set tap ""
    if {$name in $tap_names} {
        set tap $name
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set tap [tap_behind [$input getNet]]
            }
        }
    }
    dict set tap_of $name $tap
    return $tap
}

set tap_pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set tap [tap_behind [[sta::sta_to_db_pin $pin] getNet]]
    if {$tap ne ""} {
        dict lappend tap_pins $tap $pin
    }
}

proc tap_mean {tap} {
    global tap_pins
    set total 0.0
    foreach pin [dict get $tap_pins $tap] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength [dict get $tap_pins $tap]]}]
}

proc tap_driver {tap} {
    foreach iterm [[[block] findNet $tap] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
trunk_dont_touch unset_dont_touch

set means {}
foreach tap [dict keys $tap_pins] {
    dict set means $tap [tap_mean $tap]
}
set target [lindex [lsort -real [dict values $means]] end]
puts [format "trunk: taps %.1f to %.1f ps before balance" [lindex [lsort -real [dict values $means]] 0] $target]

# Each round gives every tap that is early by half the smallest step or
# more one buffer: the longest while a tap is far behind, else the one
# whose delay at the slow corner comes nearest to what the tap lacks.
set pad_delays [lsort -real -stride 2 -index 1 $tap_pad_cells]
set pad_smallest [lindex $pad_delays 1]
set pad_largest [lindex $pad_delays end]
set pads 0
for {set round 1} {$round <= $tap_pad_rounds} {incr round} {
    set padded 0
    dict for {tap mean} $means {
        set lack [expr {$target - $mean}]
        if {$lack < $pad_smallest / 2} continue
        set best ""
        set best_error 1e30
        foreach {cell delay} $tap_pad_cells {
            set error [expr {$lack > $pad_largest + $pad_smallest ? -$delay : abs($lack - $delay)}]
            if {$error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        set driver [tap_driver $tap]
        lassign [$driver getLocation] x y
        set input [$driver findITerm A]
        set feed [$input getNet]
        $input disconnect
        set output [trunk_buffer clk_pad_[incr pads] [microns $x] [microns $y] $feed $best]
        $input connect $output
        incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
    foreach tap [dict keys $means] {
        dict set means $tap [tap_mean $tap]
    }
    puts [format "trunk: round %d, %d buffers, taps %.1f to %.1f ps" $round $padded \
        [lindex [lsort -real [dict values $means]] 0] [lindex [lsort -real [dict values $means]] end]]
}
estimate_parasitics -placement
foreach tap [dict keys $means] {
    dict set means $tap [tap_mean $tap]
}
puts [format "trunk: taps %.1f to %.1f ps after %d buffers" \
    [lindex [lsort -real [dict values $means]] 0] [lindex [lsort -real [dict values $means]] end] $pads]

# ----------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------

# Small gated groups and leaves at the edge of a tap's tree can still
# lie well off the rest. A leaf driver whose registers are early by more
# than the tolerance gets a buffer ahead of it, chosen as for the taps.
# Moving late leaves up their tree was tried and put some registers on
# far nets with slow edges, 200 ps late. The nets behind these buffers
# stay open to the SRAM clocks and to repair.
proc leaf_groups {} {
    set groups {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend groups [$iterm getInst] [get_property $pin arrival_max_rise]
            }
        }
    }
    return $groups
}

proc driver_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

set leaf_pads 0
for {set round 1} {$round <= $leaf_rounds} {incr round} {
    set groups [leaf_groups]
    set all {}
    dict for {driver arrivals} $groups {
        lappend all {*}$arrivals
    }
    set all [lsort -real $all]
    set median [lindex $all [expr {[llength $all] / 2}]]
    set changed 0
    dict for {driver arrivals} $groups {
        if {[lsearch -exact $trunk_cells $driver] >= 0} continue
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set input [driver_input $driver]
        set feed [$input getNet]
        if {$median - $mean > $leaf_tolerance} {
            set lack [expr {$median - $mean}]
            set best ""
            set best_error 1e30
            foreach {cell delay} $tap_pad_cells {
                set error [expr {abs($lack - $delay)}]
                if {$error < $best_error} {
                    set best $cell
                    set best_error $error
                }
            }
            lassign [$driver getLocation] x y
            $input disconnect
            set output [trunk_buffer clk_leaf_pad_[incr leaf_pads] [microns $x] [microns $y] $feed $best]
            $input connect $output
            set trunk_nets [lrange $trunk_nets 0 end-1]
            incr changed
        }
    }
    puts [format "trunk: leaf round %d, median %.1f ps, registers %.1f to %.1f ps, %d leaves changed" \
        $round $median [lindex $all 0] [lindex $all end] $changed]
    if {!$changed} break
    estimate_parasitics -placement
}

trunk_dont_touch set_dont_touch
puts "trunk: $pads buffers ahead of taps, $leaf_pads ahead of leaves"
