# ----------------------------------------------------------------------
# mvr_func.sdc
# Functional mode constraints, ps and fF
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk -period 709 -waveform {0 354.5} [get_ports clk]

# axi_clk is clk divided by two at the clock source and enters on its own
# port. It is declared on that port as a clock generated from the clk port,
# so it rises at every second clk rising edge and the crossings are timed as
# single-cycle paths. No cell joins the two ports. Once clocks propagate,
# the timer warns of that and gives axi_clk no source latency, so both trees
# start at their ports in step, as the clock source drives them.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views carry a typical corner only, with 218 ps from clock to
# output. The specification budgets 330 ps at SS, so the late derate is
# 330 / 218. These constraints are read without a corner, so it stands at
# TT and FF as well, where it is pessimistic.
set_timing_derate -early 0.90  -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.514 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load  4 [get_ports hit_ready]

# ----------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# hit input
set_input_delay  {*}$core -max 285 [get_ports {hit_valid hit_data[*]}]
set_input_delay  {*}$core -min   0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -max 285 [get_ports hit_ready]
set_output_delay {*}$core -min   0 [get_ports hit_ready]

# fill input
set_input_delay  {*}$core -max 355 [get_ports {fill_valid fill_data[*]}]
set_input_delay  {*}$core -min   0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max 355 [get_ports fill_ready]
set_output_delay {*}$core -min   0 [get_ports fill_ready]

# miss request
set_input_delay  {*}$core -max 320 [get_ports miss_ready]
set_input_delay  {*}$core -min   0 [get_ports miss_ready]
set_output_delay {*}$core -max 320 [get_ports {miss_valid miss_data[*]}]
set_output_delay {*}$core -min   0 [get_ports {miss_valid miss_data[*]}]

# result output
set_input_delay  {*}$core -max 355 [get_ports res_ready]
set_input_delay  {*}$core -min   0 [get_ports res_ready]
set_output_delay {*}$core -max 355 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min   0 [get_ports {res_valid res_data[*]}]

# control, 780 of the 1,418 ps axi_clk period
set_input_delay  {*}$control -max 780 [get_ports s_axi_* -filter "direction == input"]
set_input_delay  {*}$control -min   0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$control -max 780 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$control -min   0 [get_ports s_axi_* -filter "direction == output"]

# resets and scan, 40% of their clock
set_input_delay  {*}$core    -max 284 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core    -min   0 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$control -max 568 [get_ports axi_rst_n]
set_input_delay  {*}$control -min   0 [get_ports axi_rst_n]
set_output_delay {*}$core    -max 284 [get_ports {scan_out[*]}]
set_output_delay {*}$core    -min   0 [get_ports {scan_out[*]}]
