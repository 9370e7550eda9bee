# ----------------------------------------------------------------------
# pins.tcl
# Block pins on the south and west edges
# ----------------------------------------------------------------------

source flow/common.tcl
open_checkpoint floorplan

# Ports of one prefix, ordered by bus and then by bit.
proc ports_of {prefix} {
    set keyed {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {![string match ${prefix}* $name]} continue
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
            set bus $name
            set index -1
        }
        lappend keyed [list $bus $index $name]
    }
    return [lmap port [lsort -index 0 [lsort -integer -index 1 $keyed]] { lindex $port 2 }]
}

# Pins spread evenly along one edge, a corner space kept free at each end.
proc place_edge {names layer edge} {
    global pin_corner_space pin_depth
    set die [[block] getDieArea]
    set width [microns [$layer getWidth]]
    if {$edge eq "south"} {
        set start [expr {[microns [$die xMin]] + $pin_corner_space}]
        set length [expr {[microns [$die dx]] - 2 * $pin_corner_space}]
    } else {
        set start [expr {[microns [$die yMax]] - $pin_corner_space}]
        set length [expr {[microns [$die dy]] - 2 * $pin_corner_space}]
    }
    set pitch [expr {$length / [llength $names]}]
    set position [expr {$pitch / 2}]
    foreach name $names {
        if {$edge eq "south"} {
            set location [list [expr {$start + $position}] [microns [$die yMin]]]
            set size [list $width $pin_depth]
        } else {
            set location [list [microns [$die xMin]] [expr {$start - $position}]]
            set size [list $pin_depth $width]
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $pitch}]
    }
    return $pitch
}

# ----------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------

# From west to east as the traversal unit orders them: fill, miss, hit,
# result, with valid and ready beside their bus.
set south {}
foreach bus $south_buses {
    lappend south {*}[ports_of ${bus}_]
}
set tech [[ord::get_db] getTech]
set pitch [place_edge $south [$tech findLayer $south_pin_layer] south]
puts [format "pins: %d on the south edge at %.3f um" [llength $south] $pitch]

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------

# From north to south: control, clocks, resets, scan.
set west {}
foreach group $west_groups {
    lappend west {*}[ports_of $group]
}
set pitch [place_edge $west [$tech findLayer $west_pin_layer] west]
puts [format "pins: %d on the west edge at %.3f um" [llength $west] $pitch]

set placed [expr {[llength $south] + [llength $west]}]
if {$placed != [llength [[block] getBTerms]]} {
    error "pins: $placed of [llength [[block] getBTerms]] ports placed"
}

# ----------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------

save_checkpoint pins
