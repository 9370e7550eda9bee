# ----------------------------------------------------------------------
# sram_paths.tcl
# Setup slack of the SRAM read paths at SS
# ----------------------------------------------------------------------

source flow/config.tcl

foreach name {SRAM_DEF SRAM_SPEF SRAM_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sram_paths: $name is not set"
        exit 1
    }
}
foreach name {SRAM_DEF SRAM_SPEF} {
    if {![file exists $::env($name)]} {
        puts "sram_paths: $name names $::env($name), which does not exist"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Routed design at SS
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_def $::env(SRAM_DEF)
read_sdc [expr {[info exists ::env(SRAM_SDC)] ? $::env(SRAM_SDC) : $sdc_func}]
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)

# ----------------------------------------------------------------------
# Read paths by macro
# ----------------------------------------------------------------------

# The specification budgets 330 ps from clock to output at SS. Each
# macro's worst path is reported in full, and the clock-to-output arc on
# it is read back from the report, so that a derate below the budget
# fails here as well as a negative slack.
set budget 330.0
set misses 0
set report $::env(SRAM_REPORT)
file delete -force $report

foreach master $macro_masters {
    set macros [get_cells -hierarchical -filter "ref_name == $master"]
    if {[llength $macros] == 0} {
        puts "sram_paths: no instance of $master"
        exit 1
    }
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    set ends [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "sram_paths: no timed path through the outputs of $master"
        exit 1
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]

    set part $report.$master
    report_checks -through $outputs -path_delay max -format full -digits 1 -no_line_splits > $part
    set handle [open $part]
    set text [read $handle]
    close $handle
    file delete $part
    set handle [open $report a]
    puts $handle "$master, [llength $macros] macros\n$text"
    close $handle

    # The macro's lines are its clock pin, at 0 ps, and then its output
    set arcs {}
    foreach {line delay} [regexp -all -inline -line {^\s*([0-9.]+)\s+[0-9.]+\s+[\^v]\s+\S+\s+\(fakeram[^)]*\)\s*$} $text] {
        lappend arcs $delay
    }
    if {[llength $arcs] != 2} {
        puts "sram_paths: no clock-to-output arc of $master found in the report"
        exit 1
    }
    set arc [lindex $arcs 1]

    set verdict ok
    if {$slack < 0 || $arc < $budget} {
        set verdict FAIL
        incr misses
    }
    puts [format "sram_paths: %-16s clock to output %6.1f ps, worst setup slack %+7.1f ps  %s" \
        $master $arc $slack $verdict]
}

if {$misses} {
    puts "sram_paths: FAIL, $misses macro kinds miss slack or the $budget ps budget"
    exit 1
}
puts "sram_paths: PASS, every read path meets setup at SS with $budget ps clock to output"
