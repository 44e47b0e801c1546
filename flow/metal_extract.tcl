source flow/settings.tcl

# The final DEF read as sign-off reads it, so that a branch whose joint only the first reading makes shows up
# as a net in two pieces:
#   METAL_EXTRACT_STEP=write  reads build/metal/final/clu.def, writes it out as build/metal/check.def, reads that
#                             copy again into a new chip, without hierarchy, and saves it as build/metal/check.odb
#   METAL_EXTRACT_STEP=read   reads build/metal/check.odb in a new session and extracts it into
#                             build/metal/check.spef, each cut layer with the kit's via resistance
set step $::env(METAL_EXTRACT_STEP)
if {$step eq "write"} {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def build/metal/final/clu.def
    write_def build/metal/check.def
    foreach point [[ord::get_db_block] getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    odb::dbChip_destroy [[ord::get_db] getChip]
    if {[[ord::get_db] hasHierarchy]} {
        [ord::get_db] setHierarchy 0
    }
    read_def build/metal/check.def
    write_db build/metal/check.odb
} elseif {$step eq "read"} {
    read_db build/metal/check.odb
    # The kit gives its via resistances in kilohms, one set_layer_rc line for each cut layer.
    set cuts 0
    set rc [open $platform/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL"} {
                error "the kit's via resistance names $name, which the technology does not have"
            }
            $layer setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
    close $rc
    if {$cuts == 0} {
        error "no via resistance read from $platform/setRC.tcl"
    }
    puts "Via resistances set on $cuts cut layers"
    define_process_corner -ext_model_index 0 max
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef build/metal/check.spef
} else {
    error "METAL_EXTRACT_STEP must be write or read, not '$step'"
}
