# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M9 supply pins
# ----------------------------------------------------------------------

source flow/common.tcl
open_checkpoint pins

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The cells' rails are on M1 and are doubled on M2, which carries the
# vias up to the M5 straps. The straps above M4 run over the macros too.
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

foreach {layer width pitch offset} $strap_plan {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
set lower M5
foreach {layer width pitch offset} [lrange $strap_plan 4 end] {
    if {[dict exists $cut_pitch $lower]} {
        add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch [dict get $cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $layer]
    }
    set lower $layer
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width, so every M5
# strap that crosses one takes a via down to it.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

# ----------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------

pdngen

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_checkpoint pdn
