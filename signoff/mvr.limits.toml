# ----------------------------------------------------------------------
# mvr.limits.toml
# Insulator-MVR sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 152000                 # ceiling: twice the planned 76,000 instances

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]               # estimates; the views carry no power data
fakeram_256x128 = 5.0          # row data
fakeram7_256x32 = 2.0          # row tags
fakeram7_64x256 = 2.0          # setup records

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.709         # 1.41 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 1.418         # 705 MHz, clk divided by two at the source
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0           # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.021]

# ----------------------------------------------------------------------
# Ports, functional mode
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["hit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.285]       # traversal unit abuts
output_ns = [0.0, 0.285]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]       # decoder across the RT core
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["miss_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]       # decoder across the RT core
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.780]       # of the 1,418 ps axi_clk period
output_ns = [0.0, 0.780]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]       # scan, clocks and resets
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# ----------------------------------------------------------------------
# Ports, scan shift mode
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------
# Goals measured by the testbench
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_max_resident_cycles_per_hit"   # sustained rate on resident rows
max    = 4.0

[[goal]]
figure = "bench_max_gather_cycles"             # acceptance to lane input registers
max    = 7

# ----------------------------------------------------------------------
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------

# 63% utilization of the frozen RTL, 2:1 with the long edge south:
# core 322.38 x 161.19 um, die 324.54 x 163.35 um
[[goal]]
figure = "die_area_um2"
min    = 53013
max    = 53014
