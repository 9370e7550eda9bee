# ----------------------------------------------------------------------
# slices.tcl
# Bit-sliced grid of each lane's datapath registers
# ----------------------------------------------------------------------

source flow/common.tcl
open_checkpoint pdn

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# A slice flop is named LANE.PATH.REGISTER[..][BIT]. LANE ends in the
# lane instance, and the indices of PATH and of the register, but for the
# bit, name its row.
set grid {}
set pattern [format {^(.*\.%s)\.((?:.*\.)?)(%s)((?:\[\d+\])+)} $lane_instance [join $slice_registers |]]
foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name -> lane path register indices]} continue
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set indices [regexp -all -inline {\d+} $indices]
    set bit [lindex $indices end]
    set row [concat [lsearch -exact $slice_registers $register] \
        [regexp -all -inline {\d+} $path] [lrange $indices 0 end-1]]
    if {![dict exists $grid $lane $row]} {
        dict set grid $lane $row {}
    }
    dict set grid $lane $row [linsert [dict get $grid $lane $row] end [list $bit $inst]]
}

if {[dict size $grid] != $lanes} {
    error "slices: [dict size $grid] lanes with slice registers found, LANES is $lanes"
}

# Lanes in index order, lane 0 southmost.
set lane_names [lsort -dictionary [dict keys $grid]]

# ----------------------------------------------------------------------
# Lane rectangles
# ----------------------------------------------------------------------

# The lanes share the region east of the bank row and south of the setup
# macros, one band each.
set core [[block] getCoreArea]
set region_west 0
foreach inst [instances_of fakeram_256x128] {
    set region_west [expr {max($region_west, [[$inst getBBox] xMax])}]
}
set region_north [$core yMax]
foreach inst [instances_of fakeram7_64x256] {
    set region_north [expr {min($region_north, [[$inst getBBox] yMin])}]
}
set region_west  [expr {[microns $region_west] + $lane_west_space}]
set region_east  [microns [$core xMax]]
set region_south [expr {[microns [$core yMin]] + $lane_south_space}]
set region_north [expr {[microns $region_north] - $lane_north_space}]
set band [expr {($region_north - $region_south) / $lanes}]

# Column pitch from the widest scan twin of a slice flop, with room for a
# tap between two columns.
set flop_width 0.0
dict for {lane rows} $grid {
    dict for {row entries} $rows {
        foreach entry $entries {
            set name [[[lindex $entry 1] getMaster] getName]
            regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour
            set twin [[ord::get_db] findMaster [dict get $scan_twins DFFHQNx$drive]_ASAP7_75t_$flavour]
            set flop_width [expr {max($flop_width, [microns [$twin getWidth]])}]
        }
    }
}
set tap_width [microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
set pitch [expr {ceil(($flop_width + $tap_width) / $site_width - 1e-6) * $site_width}]

# Rows of the core by their south edge, with their orientation.
set row_orient {}
foreach row [[block] getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

set sites [open $build_dir/slices.tsv w]
puts $sites "instance\tlane\tregister\trow\tbit\tx\ty"

set placed {}
foreach lane $lane_names {
    set lane_index [lsearch -exact $lane_names $lane]
    set rows [lsort -dictionary [dict keys [dict get $grid $lane]]]
    set bits 0
    foreach row $rows {
        set bits [expr {max($bits, [llength [dict get $grid $lane $row]])}]
    }
    set width [expr {$bits * $pitch}]
    if {$width > $region_east - $region_west} {
        error [format "slices: %d bits at %.3f um need %.1f um, the lane region is %.1f um wide" \
            $bits $pitch $width [expr {$region_east - $region_west}]]
    }

    # Columns centred in the region, row groups spread over the band.
    set west [expr {$region_west + ($region_east - $region_west - $width) / 2}]
    set west [expr {round($west / $site_width) * $site_width}]
    set south [expr {$region_south + $lane_index * $band}]
    set step [expr {floor($band / [llength $rows] / $row_height) * $row_height}]
    set first [expr {$south + floor(($band - $step * ([llength $rows] - 1)) / 2 / $row_height) * $row_height}]

    foreach row $rows {
        set y [expr {$first + [lsearch -exact $rows $row] * $step}]
        set y [expr {[microns [$core yMin]] + round(($y - [microns [$core yMin]]) / $row_height) * $row_height}]
        set orient [dict get $row_orient [dbu $y]]
        foreach entry [lsort -integer -index 0 [dict get $grid $lane $row]] {
            lassign $entry bit inst
            set x [expr {$west + $bit * $pitch}]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            lappend placed $inst
            puts $sites [format "%s\t%d\t%s\t%s\t%d\t%.3f\t%.3f" [$inst getName] $lane_index \
                [lindex $slice_registers [lindex $row 0]] [join [lrange $row 1 end] .] $bit $x $y]
        }
    }
}
close $sites
puts "slices: [llength $placed] flops fixed in $lanes lanes at a pitch of $pitch um"

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# A tap under a slice flop moves into the gap east of its scan twin.
set taps {}
foreach tap [instances_of $tap_cell] {
    dict lappend taps [[$tap getBBox] yMin] $tap
}
set moved 0
foreach inst $placed {
    lassign [$inst getLocation] x y
    set east [expr {$x + [dbu $flop_width]}]
    if {![dict exists $taps $y]} continue
    foreach tap [dict get $taps $y] {
        set tap_box [$tap getBBox]
        if {[$tap_box xMin] < $east && [$tap_box xMax] > $x} {
            set status [$tap getPlacementStatus]
            $tap setPlacementStatus PLACED
            $tap setLocation $east $y
            $tap setPlacementStatus $status
            incr moved
        }
    }
}
puts "slices: $moved taps moved off the grid"

# ----------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------

save_checkpoint slices
