# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew at the registers
# ----------------------------------------------------------------------

source flow/config.tcl

if {![info exists ::env(CLOCK_DEF)]} {
    puts "clock_report: CLOCK_DEF is not set"
    exit 1
}
set def $::env(CLOCK_DEF)
if {![file exists $def]} {
    puts "clock_report: no clock tree layout at $def"
    exit 1
}

# ----------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------

# CLOCK_CORNER is slow, typical or fast. A routed layout is timed on the
# flow's extracted parasitics (CLOCK_SPEF), a placed one on estimated
# wires.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {![dict exists $corner_libs $corner]} {
    puts "clock_report: CLOCK_CORNER is $corner, not one of [dict keys $corner_libs]"
    exit 1
}
set tag [dict get $corner_tags $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_def $def
read_sdc $sdc_func
set_propagated_clock [all_clocks]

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
        puts "clock_report: $def is routed, and CLOCK_SPEF names no parasitics of it"
        exit 1
    }
    read_spef $::env(CLOCK_SPEF)
    set wires "the parasitics of [file tail $::env(CLOCK_SPEF)]"
} else {
    estimate_parasitics -placement
    set wires "estimated wires"
}

# ----------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------

# Insertion delay is the late rising arrival at a register's clock pin,
# counted from the clock port. Skew is the spread of those arrivals, all
# taken late, so that the 5% derates of the two analyses don't widen it.
proc spread {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    return [list [llength $sorted] [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

set misses 0
set summary {}
set means {}
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set lines {}
lappend lines [format "%-8s %-6s %-6s %7s %10s %10s %10s %9s" clock corner sinks count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach clock {clk axi_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        puts "clock_report: no clock $clock in $sdc_func"
        incr misses
        continue
    }
    set flops {}
    set macros {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} {
            if {$unclocked < 5} {
                puts "clock_report: no $clock arrival at [get_full_name $pin]"
            }
            incr unclocked
            continue
        }
        if {[$master isBlock]} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    if {$unclocked} {
        puts "clock_report: $unclocked $clock clock pins without an arrival"
        incr misses
    }
    if {[llength $flops] == 0} {
        puts "clock_report: no registers on $clock"
        incr misses
        continue
    }
    lassign [spread $flops] count low mean high
    lappend lines [format "%-8s %-6s %-6s %7d %10.1f %10.1f %10.1f %9.1f" $clock $tag flops $count $low $mean $high [expr {$high - $low}]]
    lappend summary [format "%s %s insertion %.0f to %.0f ps, skew %.0f ps (%d flops)" $clock $tag $low $high \
        [expr {$high - $low}] $count]
    dict set means $clock $mean
    if {[llength $macros]} {
        lassign [spread $macros] count low mean high
        lappend lines [format "%-8s %-6s %-6s %7d %10.1f %10.1f %10.1f %9.1f" $clock $tag macros $count $low $mean $high [expr {$high - $low}]]
    }
}

foreach line $lines {
    puts $line
}
if {$report ne ""} {
    file mkdir [file dirname $report]
    set file [open $report a]
    puts $file "Clock arrivals at $tag on $wires, $def"
    puts $file [join $lines \n]
    close $file
}

if {[dict exists $means clk] && [dict exists $means axi_clk]} {
    puts [format "clock_report: mean insertion of axi_clk minus that of clk at %s %.1f ps" $tag \
        [expr {[dict get $means axi_clk] - [dict get $means clk]}]]
}
if {$misses} {
    puts "clock_report: FAIL, $misses misses in $def"
    exit 1
}
puts "clock_report: [join $summary {; }]"
