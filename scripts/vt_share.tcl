# ----------------------------------------------------------------------
# vt_share.tcl
# SLVT share of the cells of a layout or netlist
# ----------------------------------------------------------------------

source flow/config.tcl

if {![info exists ::env(VT_INPUT)]} {
    puts "vt_share: VT_INPUT is not set"
    exit 1
}
set input $::env(VT_INPUT)
if {![file exists $input]} {
    puts "vt_share: no layout or netlist at $input"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
switch -glob -- $input {
    *.def   { read_def $input }
    *.v     { read_verilog $input; link_design $design }
    default {
        puts "vt_share: $input is neither DEF nor Verilog"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------

# Fill, taps and decaps carry no logic, and the macros have no flavour.
set counts {L 0 SL 0 R 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        puts "vt_share: $name ([$inst getName]) has no known flavour"
        exit 1
    }
    dict incr counts $flavour
    incr cells
}
if {$cells == 0} {
    puts "vt_share: no cells in $input"
    exit 1
}

set fast [dict get $counts SL]
set share [expr {double($fast) / $cells}]
puts [format "vt_share: %d cells, LVT %d, SLVT %d, RVT %d" $cells \
    [dict get $counts L] $fast [dict get $counts R]]
set line [format "SLVT %.1f%% of %d cells, at most %.0f%% (%s)" [expr {100 * $share}] $cells \
    [expr {100 * $slvt_share_max}] $input]
if {$share > $slvt_share_max} {
    puts "vt_share: FAIL, $line"
    exit 1
}
puts "vt_share: $line"
