# ----------------------------------------------------------------------
# common.tcl
# Checkpoint reading and writing shared by the stages
# ----------------------------------------------------------------------

source flow/config.tcl
set_thread_count $threads

proc read_libraries {} {
    global slow_libs macro_libs
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty $lib
    }
}

proc set_parasitics {} {
    global platform wire_rc_layers
    source $platform/setRC.tcl
    foreach {layer resistance} $wire_rc_layers {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_wire_rc -clock -layer M5
}

# Each stage starts from the previous checkpoint.
proc open_checkpoint {name} {
    global build_dir sdc_func place_dont_use signal_layers clock_layers
    read_libraries
    read_db $build_dir/$name.odb
    read_sdc $sdc_func
    set_dont_use $place_dont_use
    set_parasitics
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc save_checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}
