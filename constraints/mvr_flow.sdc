# ----------------------------------------------------------------------
# mvr_flow.sdc
# Layout constraints with scan_en free, ps and fF
# ----------------------------------------------------------------------

# Sign-off times the functional mode with scan_en held at 0 and the shift
# mode with scan_en held at 1, each on its own. The layout's repair reads
# this one file instead. The shift mode can't serve it, because with the
# test enable of an ICG held at 1 the timer passes no clock edge through
# the gate and leaves the gated registers untimed. So the functional
# constraints are taken and scan_en is freed. The scan inputs then get
# the hold checks that apply while shifting as well as those of capture,
# and the scan enable pins of the flops and clock gates are timed. A
# shift path is timed at the functional clocks, which gives the same hold
# check as at the 5 ns shift clocks. Sign-off never reads this file.

source [file join [file dirname [info script]] mvr_func.sdc]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, one 5 ns tester cycle
# ahead of the next clock edge, and both sign-off modes hold it constant.
# Its paths get the whole clock cycles that fit in one shift period for
# setup, seven of clk (4,963 ps) and three of axi_clk (4,254 ps), and keep
# their hold check at the launching edge.
set_multicycle_path -setup      7 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold  -end 6 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup      3 -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path -hold  -end 2 -from [get_ports scan_en] -to [get_clocks axi_clk]
