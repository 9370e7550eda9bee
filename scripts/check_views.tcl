# ----------------------------------------------------------------------
# check_views.tcl
# Port paths of one mode and corner, for check_views.py
# ----------------------------------------------------------------------

# The job file names libraries, netlist, parasitics, constraints, ports,
# reference pins and the output folder, then sources this script.
foreach name {libraries netlist spef constraints inputs outputs references out threads} {
    if {![info exists $name]} {
        puts "check_views: job variable $name is not set"
        exit 1
    }
}
sta::set_thread_count $threads
file mkdir $out

# ----------------------------------------------------------------------
# Session as sign-off builds it
# ----------------------------------------------------------------------

# ASAP7's clock gate passes no clock edge while its test enable is held
# at 1, which would leave the gated registers of the shift mode untimed.
# Sign-off therefore reads run-time copies of the sequential libraries
# without the condition on the gate's clock arcs, and so does this session.
proc ungated {lib folder} {
    set source [open $lib]
    set lines [split [read $source] \n]
    close $source
    set removed 0
    set previous ""
    set kept {}
    foreach line $lines {
        if {[string first {when : "(ENA) + (!ENA * SE)";} $line] >= 0 &&
            [string first {timing_type : combinational} $previous] >= 0} {
            set line ""
            incr removed
        }
        lappend kept $line
        set previous $line
    }
    if {!$removed} {
        error "check_views: no clock gate condition found in $lib"
    }
    file mkdir $folder
    set copy $folder/[file tail $lib]
    set target [open $copy w]
    puts -nonewline $target [join $kept \n]
    close $target
    return $copy
}

foreach lib $libraries {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [ungated $lib $out/libraries]
    }
    read_liberty $lib
}
read_verilog $netlist
link_design mvr
read_spef $spef

set ::clock_tree_built 1
read_sdc $constraints
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation

# Loads set by the constraints reach the reduced nets only once the
# parasitics are read again.
read_spef $spef

# ----------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------

proc report {name args} {
    global out
    report_checks {*}$args -format full_clock_expanded -fields {slew cap} -digits 4 > $out/$name.rpt
}

foreach port $inputs {
    foreach side {max min} {
        foreach edge {rise fall} {
            report [string map {[ _ ] {}} $port].$side.$edge -${edge}_from [get_ports $port] -path_delay $side
        }
    }
}
foreach port $outputs {
    foreach side {max min} {
        foreach edge {rise fall} {
            report [string map {[ _ ] {}} $port].$side.$edge -${edge}_to [get_ports $port] -path_delay $side
        }
    }
}

# ----------------------------------------------------------------------
# Reference registers of the port delays
# ----------------------------------------------------------------------

# Each line holds the clock, the mean register arrival as sign-off takes
# it, and the register that sign-off picks and the one that the delivered
# constraints name, each with its rising arrival midway between early and
# late, in ps.
proc midway {name} {
    set pin [get_pins $name]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set table [open $out/references.tsv w]
foreach {clock delivered} $references {
    set picked [get_full_name [lindex [at_mean_arrival $clock] 3]]
    puts $table [join [list $clock [mean_clock_arrival $clock] \
        $picked [midway $picked] $delivered [midway $delivered]] \t]
}
close $table

# The source constraints as this timer holds them, for comparison with
# the delivered file
write_sdc -no_timestamp -digits 4 $out/source.sdc
puts "check_views: done"
