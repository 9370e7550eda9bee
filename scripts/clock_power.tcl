# ----------------------------------------------------------------------
# clock_power.tcl
# Own estimate of the clock network's power at TT on sign-off's workload
# ----------------------------------------------------------------------

# Sign-off's power check times one layout with the activities of its
# own simulation. To compare clock structures between sign-off runs,
# this script carries the activities of one such run over to another
# layout's clock network: clk and axi_clk at their ports' activity, and
# every net behind a clock gate at the activity that sign-off saw at
# that gate's GCLK pin (a copy of a gate takes its gate's). It walks the
# network from both clock ports through buffers, inverters and clock
# gates, sets the activity on every pin of each clock net, and writes
# the timer's power of the network's cells at TT.
#
# Environment (make clock-power sets them from its variables of the
# same names):
#   POWER_DIR       folder with the database
#   POWER_DB        database in it (default final.odb)
#   POWER_SPEF      parasitics (default POWER_DIR/final.spef), or
#                   "estimate" for placement estimates
#   POWER_ACTIVITY  sign-off's activity script of a run on the same RTL
#                   (build/signoff/NAME/activity/activity.tcl)
#   POWER_OUT       report of the network's cells; the total is printed
#
# On run 23 it gave 14.67 mW where sign-off's clock_power_mw is 14.29,
# and on run 19 9.54 mW where sign-off gave 9.33, both with run 23's
# activities: about 2.5% over sign-off's figure.

source flow/common.tcl
foreach name {POWER_DIR POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)]} {
        error "clock_power: $name is not set"
    }
}
define_corners typical
foreach lib [dict get $corner_libs typical] {
    read_liberty -corner typical $lib
}
read_db $::env(POWER_DIR)/[expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "final.odb"}]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "$::env(POWER_DIR)/final.spef"}]
if {$spef eq "estimate"} {
    set_parasitics
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Sign-off's activities: pin or port name -> {transitions per s, duty}
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
        dict set activity [string map {\\[ [ \\] ]} $name] [list $density $duty]
    }
}
close $file
if {![dict size $activity]} {
    error "clock_power: no activity read from $::env(POWER_ACTIVITY)"
}
foreach port {clk axi_clk} {
    if {![dict exists $activity $port]} {
        error "clock_power: no activity for the port $port"
    }
}

# The network, from each clock port
set cells [dict create]
set net_activity [dict create]
set guessed 0
proc walk {net net_act} {
    global cells net_activity activity guessed
    if {[dict exists $net_activity [$net getName]]} return
    dict set net_activity [$net getName] $net_act
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set gate [string map {\\ {}} [$inst getName]]
            regsub {_clk_node_c[01]+_net$} $gate {} gate
            if {[dict exists $activity $gate.GCLK]} {
                set gated [dict get $activity $gate.GCLK]
            } else {
                set gated $net_act
                incr guessed
            }
            dict set cells [$inst getName] 1
            set out [[$inst findITerm GCLK] getNet]
            if {$out ne "NULL"} {
                walk $out $gated
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            dict set cells [$inst getName] 1
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                set out_act $net_act
                if {[string match INV* $master]} {
                    set out_act [list [lindex $net_act 0] [expr {1.0 - [lindex $net_act 1]}]]
                }
                walk $out $out_act
            }
        }
    }
}
foreach port {clk axi_clk} {
    walk [[[block] findBTerm $port] getNet] [dict get $activity $port]
}
puts "clock_power: [dict size $cells] cells, [dict size $net_activity] nets, $guessed gates without an activity of their own"

# Activities in transitions per ps, the library's time unit
dict for {name net_act} $net_activity {
    set pins [lmap iterm [[[block] findNet $name] getITerms] { sta::db_to_sta_pin $iterm }]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density [expr {[lindex $net_act 0] * 1e-12}] -duty [lindex $net_act 1]
    }
}
set insts [lmap name [dict keys $cells] { sta::db_inst_to_sta [[block] findInst $name] }]
report_power -corner typical -instances $insts > $::env(POWER_OUT)

set total 0.0
set count 0
set file [open $::env(POWER_OUT)]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 3]]} {
        set total [expr {$total + [lindex $fields 3]}]
        incr count
    }
}
close $file
if {$count != [dict size $cells]} {
    error "clock_power: $count cells in the report, [dict size $cells] in the network"
}
puts [format "clock_power: %.3f mW in %d cells" [expr {$total * 1e3}] $count]
