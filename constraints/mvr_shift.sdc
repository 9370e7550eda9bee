# ----------------------------------------------------------------------
# mvr_shift.sdc
# Scan shift mode constraints, ps and fF
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clock ports in step at 5 ns.
create_clock -name clk     -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]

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

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# ports on clk
set core_inputs [get_ports {rst_n scan_en scan_in[*] hit_valid hit_data[*] fill_valid fill_data[*] miss_ready res_ready}]
set core_outputs [get_ports {scan_out[*] hit_ready fill_ready miss_valid miss_data[*] res_valid res_data[*]}]
set_input_delay  {*}$core -max 2000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs

# ports on axi_clk
set control_inputs [get_ports {axi_rst_n s_axi_*} -filter "direction == input"]
set control_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$control -max 2000 $control_inputs
set_input_delay  {*}$control -min    0 $control_inputs
set_output_delay {*}$control -max 2000 $control_outputs
set_output_delay {*}$control -min    0 $control_outputs
