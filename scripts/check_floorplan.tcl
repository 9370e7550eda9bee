# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

source flow/config.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place.def"}]
set slice_table [expr {[info exists ::env(CHECK_SLICES)] ? $::env(CHECK_SLICES) : "$build_dir/slices.tsv"}]
set netlist $build_dir/synth.v

set failures 0
proc miss {text} {
    global failures
    puts "MISS  $text"
    incr failures
}
proc pass {text} {
    puts "ok    $text"
}
proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        miss $text
    }
}

foreach file [list $def $slice_table $netlist] {
    if {![file exists $file]} {
        puts "MISS  $file is missing"
        exit 1
    }
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc near {a b {tolerance 0.002}} {
    expr {abs($a - $b) <= $tolerance}
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

expect {$utilization == 0.63}            "starting utilization set to 63% ($utilization)"
expect {$aspect == 2.0}                  "aspect ratio set to 2:1 ($aspect)"
expect {[lindex $signal_layers 1] eq "M7"} "signals routed up to M7 ($signal_layers)"
expect {$supply_pin_layer eq "M9"}       "supply pins on M9 ($supply_pin_layer)"
expect {$scan_chains == 16}              "16 scan chains set ($scan_chains)"
expect {$lanes >= 1 && $lanes <= 4}      "LANES within 1 to 4 ($lanes)"

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_west  [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east  [um [$core xMax]]
set core_north [um [$core yMax]]
set core_width  [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
set core_area   [expr {$core_width * $core_height}]

expect {abs($core_width / $core_height - $aspect) < 0.01} \
    [format "core %.3f x %.3f um is 2:1 with its long edge south" $core_width $core_height]

# Starting utilization of the synthesized cells at the size of their scan
# twins, the taps and the macros
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] $master
    }
}
proc area_of {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
set synthesized 0.0
set text [open $netlist]
while {[gets $text line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\S+\s*\($} $line -> cell]} continue
    if {![dict exists $masters $cell]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
        set cell [dict get $scan_twins DFFHQNx$drive]_ASAP7_75t_$flavour
    }
    set synthesized [expr {$synthesized + [area_of [dict get $masters $cell]]}]
}
close $text

set taps 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_of $master]
    set placed_area [expr {$placed_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        set taps [expr {$taps + $area}]
    }
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set start [expr {($synthesized + $taps) / $core_area}]
expect {abs($start - $utilization) <= 0.01} \
    [format "starting utilization %.1f%% (synthesized cells at scan size, taps and macros)" [expr {100 * $start}]]
puts [format "info  placed utilization %.1f%%" [expr {100 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set by_master {}
foreach inst $macros {
    dict lappend by_master [[$inst getMaster] getName] $inst
}
foreach {master count} {fakeram_256x128 8 fakeram7_256x32 8 fakeram7_64x256 2} {
    set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
    expect {$found == $count} "$count $master macros ($found)"
}
if {[dict size $by_master] != 3} {
    miss "unexpected macro masters: [dict keys $by_master]"
}

set macro_misses 0
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        miss "$name is [$inst getOrient], not R0 or MY"
        incr macro_misses
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "$name is not fixed"
        incr macro_misses
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
        incr macro_misses
    }
}
expect {$macro_misses == 0} "macros fixed in R0 or MY inside the core"

# Banks are columns of a data macro over its tag macro, the two a set gap
# apart, in mirrored pairs whose pin edges face a shared channel. A macro
# on an edge, or the gap, lies within one M4 track of its setting, as
# macros are put on tracks.
set track [um [[[[ord::get_db] getTech] findLayer M4] getPitchY]]
proc by_west {insts} {
    lmap entry [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]] { lindex $entry 1 }
}
set data [by_west [dict get $by_master fakeram_256x128]]
set tags [by_west [dict get $by_master fakeram7_256x32]]
set bank_misses 0
foreach inst $data tag $tags {
    set box [$inst getBBox]
    set tag_box [$tag getBBox]
    if {![near [um [$box yMax]] $core_north $track]} {
        miss "[plain [$inst getName]] is not on the north edge"
        incr bank_misses
    }
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set tag_pin_x [expr {[$tag getOrient] eq "MY" ? [$tag_box xMax] : [$tag_box xMin]}]
    set stack_gap [expr {[um [$box yMin]] - [um [$tag_box yMax]]}]
    if {![near $stack_gap $bank_stack_gap $track] || $tag_pin_x != $pin_x || [$tag getOrient] ne [$inst getOrient]} {
        miss [format "%s is not %.3f um south of %s with its pins in line (gap %.3f um)" [plain [$tag getName]] $bank_stack_gap [plain [$inst getName]] $stack_gap]
        incr bank_misses
    }
}
for {set pair 0} {$pair < 4} {incr pair} {
    set west [lindex $data [expr {2 * $pair}]]
    set east [lindex $data [expr {2 * $pair + 1}]]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || abs($channel - $bank_channel) > 0.06} {
        miss [format "bank pair %d: %s %s with a channel of %.3f um, MY and R0 about %.1f um expected" \
            $pair [$west getOrient] [$east getOrient] $channel $bank_channel]
        incr bank_misses
    }
}
expect {$bank_misses == 0} "bank columns paired and mirrored about their channels"

set setup [by_west [dict get $by_master fakeram7_64x256]]
lassign $setup setup_west setup_east
set channel [um [expr {[[$setup_east getBBox] xMin] - [[$setup_west getBBox] xMax]}]]
expect {[$setup_west getOrient] eq "MY" && [$setup_east getOrient] eq "R0" &&
        [near [um [[$setup_west getBBox] yMax]] $core_north $track] &&
        [near [um [[$setup_east getBBox] yMax]] $core_north $track] &&
        [near [um [[$setup_east getBBox] xMax]] $core_east $track] &&
        abs($channel - $setup_channel) <= 0.06} \
    "setup macros side by side at the north-east corner, facing their channel"
set bank_east [tcl::mathfunc::max {*}[lmap inst $data { [$inst getBBox] xMax }]]
expect {[[$setup_west getBBox] xMin] > $bank_east} "setup macros east of the bank row"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            if {$intruders < 5} {
                puts "      [plain [$inst getName]] within the halo of [plain [$macro getName]]"
            }
            incr intruders
        }
    }
}
expect {$intruders == 0} "no cell within $macro_halo um of a macro ($intruders)"

# Each channel between the pin edges of two macros keeps room for their
# wires, so its rows are filled to the channel density at most.
set channels [lmap pair {0 1 2 3} {
    list [[lindex $data [expr {2 * $pair}]] getBBox] [[lindex $data [expr {2 * $pair + 1}]] getBBox] \
        [[lindex $tags [expr {2 * $pair}]] getBBox]
}]
lappend channels [list [$setup_west getBBox] [$setup_east getBBox] [$setup_west getBBox]]
set crowded 0
foreach channel $channels {
    lassign $channel west east lowest
    set x_min [$west xMax]
    set x_max [$east xMin]
    set y_min [$lowest yMin]
    set y_max [$west yMax]
    set sites 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_min || [$box yMax] > $y_max} continue
        set overlap [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
        if {$overlap > 0} {
            set sites [expr {$sites + [um $overlap] * [um [$box dy]]}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max &&
            ![string match TAPCELL* [[$inst getMaster] getName]]} {
            set used [expr {$used + [area_of [$inst getMaster]]}]
        }
    }
    set fill [expr {$sites > 0 ? 100 * $used / $sites : 0}]
    if {$fill > $channel_density} {
        miss [format "channel at x %.1f um is %.0f%% full" [um $x_min] $fill]
        incr crowded
    }
}
expect {$crowded == 0} "macro channels filled to $channel_density% at most"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set south {}
set west {}
set layer_misses 0
set top_level [[[[ord::get_db] getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        miss "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < 1 || $level > $top_level} {
        miss "$name is on [[$box getTechLayer] getName]"
        incr layer_misses
    }
    if {[$box yMin] == [$die yMin]} {
        lappend south [list [$box xMin] $name]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend west [list [expr {-[$box yMin]}] $name]
    } else {
        miss "$name is on neither the south nor the west edge"
    }
}
expect {$layer_misses == 0} "signal pins on M1 to M7"

# South: fill, miss, hit, result from west to east, each bus in index order.
proc bus_of {name} {
    regsub {\[\d+\]$} $name {} name
    return $name
}
set order [lmap entry [lsort -integer -index 0 $south] { lindex $entry 1 }]
set groups {}
foreach name $order {
    set group [lindex [split $name _] 0]
    if {[lindex $groups end] ne $group} {
        lappend groups $group
    }
}
expect {$groups eq $south_buses} "south edge holds $south_buses from west to east ($groups)"
set index_misses 0
set previous {}
foreach name $order {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        if {[dict exists $previous $bus] && $bit != [dict get $previous $bus] + 1} {
            incr index_misses
        }
        dict set previous $bus $bit
    }
}
set buses_apart 0
set seen {}
set last ""
foreach name $order {
    set bus [bus_of $name]
    if {$bus ne $last && [dict exists $seen $bus]} {
        incr buses_apart
    }
    dict set seen $bus 1
    set last $bus
}
expect {$index_misses == 0 && $buses_apart == 0} "south buses whole and in index order"

set order [lmap entry [lsort -integer -index 0 $west] { lindex $entry 1 }]
set west_misses 0
foreach name $order {
    if {[lsearch -exact $south_buses [lindex [split $name _] 0]] >= 0} {
        incr west_misses
    }
}
set groups {}
foreach name $order {
    set group ""
    foreach candidate $west_groups {
        if {$group eq "" && [string match ${candidate}* $name]} {
            set group $candidate
        }
    }
    if {[lindex $groups end] ne $group} {
        lappend groups $group
    }
}
expect {$west_misses == 0 && $groups eq $west_groups} \
    "west edge holds control, clocks, resets and scan ($groups)"

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

set table [open $slice_table]
gets $table
set rows {}
set site_misses 0
set entries 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name lane register row bit x y
    incr entries
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "slice flop $name is missing"
        incr site_misses
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} ||
        ![near [um $placed_x] $x] || ![near [um $placed_y] $y]} {
        if {$site_misses < 5} {
            puts [format "      %s at (%.3f, %.3f), scripted (%.3f, %.3f)" [plain $name] \
                [um $placed_x] [um $placed_y] $x $y]
        }
        incr site_misses
    }
    dict set rows $lane "$register.$row" $bit [list [um $placed_x] [um $placed_y]]
}
close $table
expect {$entries > 0 && $site_misses == 0} "slice flops fixed on their scripted sites ($entries, $site_misses off)"
expect {[dict size $rows] == $lanes} "slice grid in each of the $lanes lanes ([dict size $rows])"

# One column per bit, equally spaced, and one row per register and stage
set grid_misses 0
dict for {lane lane_rows} $rows {
    set columns {}
    dict for {row bits} $lane_rows {
        set heights [lsort -unique -real [lmap {bit place} $bits { lindex $place 1 }]]
        if {[llength $heights] != 1} {
            puts "      lane $lane $row spans [llength $heights] rows"
            incr grid_misses
        }
        dict for {bit place} $bits {
            set x [lindex $place 0]
            if {[dict exists $columns $bit] && ![near [dict get $columns $bit] $x]} {
                puts "      lane $lane bit $bit of $row is off its column"
                incr grid_misses
            }
            dict set columns $bit $x
        }
    }
    set bits [lsort -integer [dict keys $columns]]
    set pitch [expr {[dict get $columns [lindex $bits 1]] - [dict get $columns [lindex $bits 0]]}]
    foreach low [lrange $bits 0 end-1] high [lrange $bits 1 end] {
        set step [expr {([dict get $columns $high] - [dict get $columns $low]) / ($high - $low)}]
        if {![near $step $pitch]} {
            puts "      lane $lane columns $low and $high are not at the pitch of $pitch um"
            incr grid_misses
        }
    }
}
expect {$grid_misses == 0} "slice columns regular, one per bit, one row per register and stage"

set pattern [format {^(.*\.%s)\.((?:.*\.)?)(%s)((?:\[\d+\])+)} $lane_instance [join $slice_registers |]]
set slice_flops 0
foreach inst [$block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
        incr slice_flops
    }
}
expect {$slice_flops == $entries} "every slice register flop is on the grid ($slice_flops in the design)"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Clock port behind a clock pin, through clock gates and buffers.
set roots {}
proc clock_of {net} {
    global roots
    set key [$net getName]
    if {[dict exists $roots $key]} {
        return [dict get $roots $key]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {$port ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
                [[$input getMTerm] getName] in {CLK A}} {
                set port [clock_of [$input getNet]]
            }
        }
    }
    dict set roots $key $port
    return $port
}

# The next scan element on a net is an SI or lockup D pin, or a scan
# output, found through buffers and inverters.
proc scan_sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list cell $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list lockup $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_sinks [$output getNet]]
            }
        }
    }
    return $found
}

set in_chain {}
set lengths {}
set chain_misses 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is not connected"
        incr chain_misses
        continue
    }
    set net [$port getNet]
    set length 0
    set domain ""
    set latched 0
    set last ""
    set previous ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            miss "chain $chain: [llength $sinks] scan loads after [expr {$last eq {} ? {scan_in} : [plain [$last getName]]}]"
            incr chain_misses
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                miss "chain $chain ends at $object"
                incr chain_misses
            }
            break
        }
        if {$kind eq "lockup"} {
            if {[clock_of [[$object findITerm CLK] getNet]] ne "axi_clk"} {
                miss "chain $chain: lockup [plain [$object getName]] is not on axi_clk"
                incr chain_misses
            }
            set latched 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {[dict exists $in_chain $object]} {
            miss "chain $chain: [plain [$object getName]] is already in chain [dict get $in_chain $object]"
            incr chain_misses
            break
        }
        dict set in_chain $object $chain
        set clock [clock_of [[$object findITerm CLK] getNet]]
        if {$domain eq "axi_clk" && $clock eq "clk" && !$latched} {
            miss "chain $chain crosses from axi_clk to clk without a lockup latch at [plain [$object getName]]"
            incr chain_misses
        }
        if {$domain eq "clk" && $clock eq "axi_clk"} {
            miss "chain $chain crosses from clk to axi_clk at [plain [$object getName]]"
            incr chain_misses
        }
        if {$previous ne "" && [string match $sync_first_stage $previous] &&
            [plain [$object getName]] ne [string map {first_q second_q} $previous]} {
            miss "chain $chain: synchronizer stage $previous is not followed by its second stage"
            incr chain_misses
        }
        set domain $clock
        set latched 0
        set last $object
        set previous [plain [$object getName]]
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            miss "chain $chain: [plain [$object getName]] drives nothing"
            incr chain_misses
            break
        }
    }
    if {$last ne "" && [string match $sync_first_stage [plain [$last getName]]]} {
        miss "chain $chain ends on synchronizer stage [plain [$last getName]]"
        incr chain_misses
    }
    lappend lengths $length
}

set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_cells
    }
}
expect {$chain_misses == 0} "$scan_chains chains from scan_in to scan_out, lockups at clock crossings"
expect {[dict size $in_chain] == $scan_cells} "every scan flop in a chain ([dict size $in_chain] of $scan_cells)"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    expect {$longest - $shortest <= 2} "chains balanced ($shortest to $longest cells)"
}

# ----------------------------------------------------------------------
# Supply and Vt
# ----------------------------------------------------------------------

# M8 and M9 carry the supplies alone, so no other net has special wires.
set upper_misses 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr upper_misses [llength [$net getSWires]]
    }
}
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                incr supply_pins
            }
        }
    }
}
expect {$upper_misses == 0} "only the supplies have special wires"
expect {$supply_pins > 0} "block supply pins on $supply_pin_layer ($supply_pins shapes)"

set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr fast
    }
}
set share [expr {double($fast) / $cells}]
expect {$share <= $slvt_share_max} [format "SLVT cells %.1f%% of %d, at most %.0f%%" \
    [expr {100 * $share}] $cells [expr {100 * $slvt_share_max}]]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures misses in $def"
    exit 1
}
puts "check_floorplan: all targets met in $def"
exit 0
