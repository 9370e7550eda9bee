# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro placement, keep-outs and taps
# ----------------------------------------------------------------------
#
# The core was sized for a starting utilization of 63% with the macros
# included, at 2:1 with the long edge south. Flops count at the area of
# their scan twins, and the taps are added. The synthesis of the frozen
# RTL gave these figures (outline lines of its stage log, run 11):
#
#   macros                     17,157 um2
#   cells at scan size         15,274 um2    22,670 flops
#   taps, estimated                          8,815 cells
#   core at 63%                51,964 um2    322.38 x 161.19 um after snapping
#
# That outline is fixed from the RTL freeze on. The estimate is still
# printed, and the floorplan check holds it within a point of 63%.

source flow/common.tcl

read_libraries
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set macro_area 0.0
set cell_area  0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_} [$master getName] -> drive]} {
        set twin [[ord::get_db] findMaster [regsub {^DFFHQNx\d} [$master getName] SDFHx$drive]]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]

# One tap for every tap_distance of row, and one at each row end.
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set tap_count [expr {($core_height / $row_height) * ($aspect * $core_height / $tap_distance + 2)}]
set core_area [expr {($macro_area + $cell_area + $tap_count * $tap_area) / $utilization}]

set estimate_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set estimate_width  [expr {round($aspect * $estimate_height / $site_width) * $site_width}]

puts [format "outline: macros %.0f um2, cells at scan size %.0f um2 (%d flops), %d taps" \
    $macro_area $cell_area $flop_count [expr {round($tap_count)}]]
puts [format "outline: 63%% estimate %.3f x %.3f um (%.0f um2)" \
    $estimate_width $estimate_height [expr {$estimate_width * $estimate_height}]]

# Frozen outline
set core_width  322.380
set core_height 161.190
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------

# place_macro puts the pins on tracks and may move a macro up by part of a
# track. Such a macro then goes down one track pitch at a time until it
# lies in the core.
proc place_in_core {inst x y orient} {
    global core_north
    set pitch [microns [[[[ord::get_db] getTech] findLayer M4] getPitchY]]
    while {1} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set excess [expr {[microns [[$inst getBBox] yMax]] - $core_north}]
        if {$excess <= 0} {
            return
        }
        set y [expr {$y - $pitch}]
        $inst setPlacementStatus PLACED
    }
}

# Each bank is found by the index in its macro's instance name.
proc bank_macros {master} {
    set banks {}
    foreach inst [instances_of $master] {
        if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> bank]} {
            error "floorplan: no bank index in [$inst getName]"
        }
        if {[dict exists $banks $bank]} {
            error "floorplan: two $master macros for bank $bank"
        }
        dict set banks $bank $inst
    }
    if {[dict size $banks] != 8} {
        error "floorplan: [dict size $banks] $master macros found, 8 expected"
    }
    return $banks
}

set data_macros [bank_macros fakeram_256x128]
set tag_macros  [bank_macros fakeram7_256x32]

# Data macro of each bank on the north edge, its tag macro right below,
# both with their pin edge on the channel of the pair. The data macro's
# first pin lies 48 nm above its south edge, so an abutting tag macro
# leaves the router no legal way into it: a small gap separates the two.
set data_width  [microns [[[dict get $data_macros 0] getMaster] getWidth]]
set data_height [microns [[[dict get $data_macros 0] getMaster] getHeight]]
set tag_width   [microns [[[dict get $tag_macros 0] getMaster] getWidth]]
set tag_height  [microns [[[dict get $tag_macros 0] getMaster] getHeight]]
set pair_width  [expr {2 * $data_width + $bank_channel}]

foreach bank [lsort -integer [dict keys $data_macros]] {
    set pair_west [expr {$core_west + $bank_west + ($bank / 2) * $pair_width}]
    set data_south [expr {$core_north - $data_height}]
    if {$bank % 2 == 0} {
        set orient MY
        set data_x $pair_west
        set tag_x  [expr {$pair_west + $data_width - $tag_width}]
    } else {
        set orient R0
        set data_x [expr {$pair_west + $data_width + $bank_channel}]
        set tag_x  $data_x
    }
    set data [dict get $data_macros $bank]
    set tag [dict get $tag_macros $bank]
    place_in_core $data $data_x $data_south $orient
    place_in_core $tag $tag_x [expr {[microns [[$data getBBox] yMin]] - $bank_stack_gap - $tag_height}] $orient
}

# ----------------------------------------------------------------------
# Setup buffer
# ----------------------------------------------------------------------

set setup_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [instances_of fakeram7_64x256]]
if {[llength $setup_macros] != 2} {
    error "floorplan: [llength $setup_macros] setup macros found, 2 expected"
}
set setup_width  [microns [[[lindex $setup_macros 0] getMaster] getWidth]]
set setup_height [microns [[[lindex $setup_macros 0] getMaster] getHeight]]
set setup_south  [expr {$core_north - $setup_height}]
set setup_west   [expr {$core_east - 2 * $setup_width - $setup_channel}]
set bank_east    [expr {$core_west + $bank_west + 4 * $pair_width}]
if {$setup_west < $bank_east} {
    error [format "floorplan: the core is %.1f um wide, the banks and setup macros need %.1f um" \
        $core_width [expr {$bank_east - $core_west + 2 * $setup_width + $setup_channel}]]
}

place_in_core [lindex $setup_macros 0] $setup_west $setup_south MY
place_in_core [lindex $setup_macros 1] [expr {$core_east - $setup_width}] $setup_south R0

foreach inst [instances_of fake*] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Rows end a halo away from every macro, so that no cell blocks the pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels carry the banks' address and read wires to the macro pins,
# so global placement fills them to a set density at most.
proc channel_blockage {west east south north} {
    global channel_density
    create_blockage -region [list $west $south $east $north] -max_density $channel_density
}

foreach pair {0 2 4 6} {
    set west [microns [[[dict get $data_macros $pair] getBBox] xMax]]
    set east [microns [[[dict get $data_macros [expr {$pair + 1}]] getBBox] xMin]]
    set south [microns [[[dict get $tag_macros $pair] getBBox] yMin]]
    channel_blockage $west $east $south $core_north
}
channel_blockage \
    [microns [[[lindex $setup_macros 0] getBBox] xMax]] \
    [microns [[[lindex $setup_macros 1] getBBox] xMin]] \
    $setup_south $core_north

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A short row beside a macro can be left without a tap. Give each such
# row one at its west end.
set tapped {}
foreach inst [instances_of $tap_cell] {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set missing 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        set inst [odb::dbInst_create [block] $tap_master TAP_ROW_[incr missing]]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
puts "taps: [llength [instances_of $tap_cell]] placed, $missing added in short rows"

# ----------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------

report_design_area
save_checkpoint floorplan
