# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the final block
# ----------------------------------------------------------------------

source flow/common.tcl
set views $build_dir/views
file mkdir $views

# VIEW is abstract for the LEF, netlist, parasitics and constraints, or a
# corner for its Liberty. Each corner's Liberty is written in a session of
# its own, because with several corners loaded the fast view takes the
# slow corner's clock-to-output delays.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
if {$view ne "abstract" && ![dict exists $corner_libs $view]} {
    error "views: VIEW is $view, not abstract or one of [dict keys $corner_libs]"
}

# ----------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ----------------------------------------------------------------------

if {$view eq "abstract"} {
    read_libraries
    read_db $build_dir/final.odb

    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v

    # The kit has one set of extraction rules, so one SPEF serves every
    # corner.
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $views/$design.spef

    file copy -force $sdc_func $sdc_shift $views

    # The timing models are written from the functional constraints less
    # the driving cells, which the model would otherwise count into every
    # input arc.
    set source [open $sdc_func]
    set model [open $views/${design}_model.sdc w]
    puts $model "# [file tail $sdc_func] without its set_driving_cell lines, for the timing models"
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
# Liberty of one corner
# ----------------------------------------------------------------------

foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $views/${design}_model.sdc
read_spef $views/$design.spef

set tag [dict get $corner_tags $view]
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib
