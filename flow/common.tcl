source flow/settings.tcl

proc read_libraries {} {
    foreach lib $::lib_files {
        read_liberty $lib
    }
}

# Every stage starts from the last one's database, with the functional constraints unless it edits the netlist.
proc open_stage {previous {constraints 1}} {
    read_libraries
    read_db $::build_dir/$previous.odb
    if {$constraints} {
        read_constraints
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Setup is judged with scan_en held low, as sign-off does: the constant enables the library's conditional arcs,
# which read some adder chains about 100 ps slower than the default arcs that a free scan_en leaves. Hold
# repair after the tree reads them with scan_en free (scan_en_free 1), so that shift paths get hold repair too.
proc read_constraints {{scan_en_free 0}} {
    set ::scan_en_free $scan_en_free
    read_sdc $::sdc_func
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc save_stage {name} {
    file mkdir $::build_dir
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {} {
    return [[block] getDbUnitsPerMicron]
}

proc to_um {value} {
    return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
    return [expr {round($value * [dbu])}]
}

# Instance names as the netlist writes them, without the escapes that the database adds to brackets.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Instances whose master matches a pattern, sorted by name.
proc instances_of {master_pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
