# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of the block with gatesyn
# ----------------------------------------------------------------------

source flow/config.tcl
file mkdir $build_dir
set reports $build_dir/reports
file mkdir $reports

set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

read_liberty $slow_libs
read_liberty $macro_libs
set_dont_use $dont_use
unset_dont_use ICGx1_ASAP7_75t_R

read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers stay as written, so that scan, the slice grid and the
# equivalence check find every one of them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design -parameter LANES=$lanes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_func

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal here, as placement takes them, and no tree
# latency is charged to the ports.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Leakage priced higher than by default, to keep SLVT well under its cap.
set_layout_estimate -figures {leak_price 0.15}

synthesize

report_results                     > $reports/synth_results.rpt
report_cell_usage -flat            > $reports/synth_cells.rpt
report_checks -path_count 20       > $reports/synth_paths.rpt
report_estimate -path_count 20     > $reports/synth_estimate.rpt

# Cells, flops and the SLVT share, which is capped
set cells 0
set flops 0
set fast 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $name]} continue
    incr cells
    if {[string match DFF* $name]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr fast
    }
}
puts [format "synth: %d cells, %d flops, %d SLVT (%.1f%%)" $cells $flops $fast [expr {100.0 * $fast / $cells}]]

write_netlist $build_dir/synth.v
