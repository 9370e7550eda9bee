# ----------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a placed or routed DEF
# ----------------------------------------------------------------------

source flow/config.tcl

foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists ::env($name)]} {
        puts "write_netlist: $name is not set"
        exit 1
    }
}
set def $::env(NETLIST_DEF)
set netlist $::env(NETLIST_OUT)
if {![file exists $def]} {
    puts "write_netlist: no layout at $def"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

# Taps, fill and decaps have no function and no timing view.
file mkdir [file dirname $netlist]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "write_netlist: $netlist from $def"
