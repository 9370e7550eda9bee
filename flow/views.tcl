# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the final block
# ----------------------------------------------------------------------

source flow/common.tcl
set views $build_dir/views
file mkdir $views

# VIEW is abstract for the LEF and netlists, reference for the port
# delays' reference registers, a mode (func, shift) for its delivered
# constraints, or a corner for its Liberty. Each
# corner's Liberty is written in a session of its own, because with the
# slow and fast corners loaded the fast view took the slow corner's
# minimum period (700 ps for 477 ps in run 18).
set modes [dict create func $sdc_func shift $sdc_shift]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
if {$view ni {abstract reference} && ![dict exists $modes $view] && ![dict exists $corner_libs $view]} {
    error "views: VIEW is $view, not abstract, reference, [join [dict keys $modes] {, }] or [join [dict keys $corner_libs] {, }]"
}

# ----------------------------------------------------------------------
# Abstract, netlists and parasitics
# ----------------------------------------------------------------------

if {$view eq "abstract"} {
    read_libraries
    read_db $build_dir/final.odb

    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Taps and fillers have no function and no timing view, so the netlist
    # for timing and simulation leaves them out. LVS takes every cell and
    # the supply connections.
    write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_lvs.v

    # The timing models are written from the functional constraints less
    # the driving cells, so that no driving cell of the clock ports can
    # enter their arcs. At the top the clock tree drives those ports.
    set source [open $sdc_func]
    set model [open $views/${design}_model.sdc w]
    puts $model "# [file tail $sdc_func] without its set_driving_cell lines, for the timing models"
    puts $model "# Written by flow/views.tcl"
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $model $line
        }
    }
    close $source
    close $model
    exit
}

# ----------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------

# One delivered SDC serves every corner, while sign-off, one corner at a
# time, counts port delays from the register nearest that corner's mean
# arrival. Chosen at SS alone, the axi_clk register lay 2.2 ps from the
# mean at FF on run 19. This session loads all three corners, so that the
# helper chooses each clock's register nearest the mean at all of them,
# and the mode sessions name that register. Their own session can't load
# the three, because write_sdc would then name the slow corner's library
# in every driving cell.
if {$view eq "reference"} {
    source flow/corners.tcl
    set corners [dict keys $corner_libs]
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/final.odb
    read_spef $views/$design.spef
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]

    set file [open $views/references.tsv w]
    foreach clock {clk axi_clk} {
        set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
        set offsets [lmap corner $corners {
            format %.1f [expr {[clock_arrival $pin $clock $corner] - [mean_clock_arrival $clock $corner]}]
        }]
        puts $file [join [list $clock $pin {*}$offsets] \t]
        puts "views: $clock reference $pin, [join $offsets /] ps from the mean at [join [lmap corner $corners { dict get $corner_tags $corner }] /]"
    }
    close $file
    exit
}

# ----------------------------------------------------------------------
# Timed sessions
# ----------------------------------------------------------------------

# The constraints of a mode are read at the slow corner, whose mean
# register arrivals choose the reference registers of the port delays.
if {[dict exists $modes $view]} {
    set corner slow
    set constraints [dict get $modes $view]
} else {
    set corner $view
    set constraints $views/${design}_model.sdc
}

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# The parasitics are read ahead of the constraints, whose port delays
# count from register clock arrivals on the extracted wires.
read_spef $views/$design.spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# write_sdc gives every port delay against its clock and the reference
# register that the helper chose, so the file no longer needs the helper.
if {[dict exists $modes $view]} {
    set file [open $views/references.tsv]
    set chosen {}
    foreach line [split [string trim [read $file]] \n] {
        dict set chosen [lindex [split $line \t] 0] [lindex [split $line \t] 1]
    }
    close $file

    set written $views/${design}_$view.sdc.new
    write_sdc -digits 4 $written
    set source [open $written]
    set text [read $source]
    close $source
    file delete $written

    set reference {}
    foreach clock {clk axi_clk} {
        set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
        set text [string map [list "{$pin}" "{[dict get $chosen $clock]}"] $text]
        lappend reference [format "%-8s %s, mean register arrival %.1f ps at SS" $clock \
            [dict get $chosen $clock] [mean_clock_arrival $clock]]
    }

    set delivered [open $views/${design}_$view.sdc w]
    puts $delivered "# [file tail $constraints] as the timer holds it on the final layout, ps and fF"
    puts $delivered "# Written by flow/views.tcl"
    puts $delivered "# Port delays count from the clock arrival at the register nearest the"
    puts $delivered "# mean register arrival at SS, TT and FF together, named by -reference_pin"
    foreach line $reference {
        puts $delivered "#   $line"
    }
    puts -nonewline $delivered $text
    close $delivered
    exit
}

# ----------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------

# The model's setup and hold arcs carry the derates of the constraints,
# but its clock-to-output arcs are written at nominal delay, so the top
# derates them as it does any cell.
set tag [dict get $corner_tags $view]
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib
