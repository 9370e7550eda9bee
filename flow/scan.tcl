# ----------------------------------------------------------------------
# scan.tcl
# Scan flops in place of the plain ones
# ----------------------------------------------------------------------

source flow/common.tcl
open_checkpoint slices

# Both families have only QN, so every swap keeps its polarity. SI stays
# open until the chains are stitched after global placement.
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# The scan twin has two pins more, so it takes the flop's place as a new
# instance of the same name.
proc swap_to_scan {inst twin scan_enable} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
}

set swapped 0
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> plain flavour]} continue
    if {![dict exists $scan_twins $plain]} {
        error "scan: no scan twin for $name"
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
    swap_to_scan $inst $twin $scan_enable
    incr swapped
}

# Every register left must be a scan flop.
set plain 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] &&
        ![string match ICG* [$master getName]] && ![$master isBlock]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
if {$plain} {
    error "scan: $plain registers without a scan twin"
}
puts "scan: $swapped flops swapped, scan_en on [llength [$scan_enable getITerms]] pins"

save_checkpoint scan
