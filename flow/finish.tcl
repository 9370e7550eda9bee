# ----------------------------------------------------------------------
# finish.tcl
# Fillers, final database and netlist
# ----------------------------------------------------------------------

source flow/corners.tcl
open_checkpoint eco
set reports $build_dir/reports

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

report_design_area
report_figures final 0

save_checkpoint final
write_verilog -remove_cells $fill_cells $build_dir/final.v
