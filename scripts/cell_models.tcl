# ----------------------------------------------------------------------
# cell_models.tcl
# Simulation models of the standard cells from Liberty
# ----------------------------------------------------------------------

# Run as yosys -c. read_liberty leaves out cells it can't model, the
# clock gate among them, whose model is tb/cells/ICGx1_ASAP7_75t_R.v.
source flow/config.tcl

if {![info exists ::env(CELL_MODELS)]} {
    error "cell_models: CELL_MODELS is not set"
}
set models $::env(CELL_MODELS)

foreach lib $slow_libs {
    yosys read_liberty -ignore_miss_func $lib
}
file mkdir [file dirname $models]
yosys write_verilog -noattr $models

set file [open $models]
set count [regexp -all -line {^module } [read $file]]
close $file
if {$count == 0} {
    error "cell_models: no cell models in $models"
}
puts "cell_models: $count cells in $models"
