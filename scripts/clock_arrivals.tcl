proc fail {message} {
    puts "clock_arrivals: $message"
    exit 1
}

# INPUTS
# CLASS_RUN is a sign-off run folder, which names the libraries, technology views and constraints of each
# corner. CLASS_DEF is the routed layout (DEF, or the run's own database) and CLASS_SPEF its parasitics at the
# corner CLASS_CORNER (SS or FF). The clock arrivals of every register and SRAM clock pin are listed by group.
foreach name {CLASS_RUN CLASS_DEF CLASS_SPEF CLASS_OUT CLASS_CORNER} {
    if {![info exists env($name)]} {
        fail "set $name"
    }
}
set run_dir [file normalize $env(CLASS_RUN)]
set def [file normalize $env(CLASS_DEF)]
set spef [file normalize $env(CLASS_SPEF)]
set out_dir [file normalize $env(CLASS_OUT)]
set corner $env(CLASS_CORNER)
file mkdir $out_dir
source [file join [file dirname [file normalize [info script]]] run_settings.tcl]

# DESIGN
lassign [read_run_layout $run_dir $corner $def] constraints root
read_spef $spef
set ::clock_tree_built 1
cd $root
foreach file $constraints {
    source $file
}
cd $out_dir
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set_cmd_units -time ps

# GROUPS
# The first pattern that matches an instance names its group.
set groups {
    tile_registers {^u_label_array\.g_eta}
    tile_gates {^u_label_array\.g_tile_row.*\.u_(gate|snapshot_gate)\.}
    accumulator_gates {^u_summer\.g_accumulator\[\d+\]\.u_gate\.}
    accumulator_registers {^u_summer\.g_accumulator\[}
    sram_gates {\.u_clock_gate\.}
    srams {\.u_macro$}
    summer_registers {^u_summer\.}
    sorter_registers {^u_seed_sorter\.}
    classifier_registers {^u_classifier\.}
    noise_bank_registers {^u_noise_bank\.}
    energy_store_registers {^u_energy_store\.}
    stream_in_registers {^u_stream_in\.}
    other_registers {.}
}

proc group_of {name} {
    foreach {group pattern} $::groups {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
}

set arrivals [dict create]
set table [open $out_dir/arrivals_$corner.tsv w]
puts $table [join {group pin arrival_ps} \t]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set pin_name clk
    } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
        set pin_name CLK
    } else {
        continue
    }
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin eq ""} {
        fail "no clock pin $name/$pin_name"
    }
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [get_full_name [lindex $clocks 0]] ne "clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set group [group_of $name]
    dict lappend arrivals $group $arrival
    puts $table [join [list $group $name/$pin_name [format %.1f $arrival]] \t]
}
close $table

set summary [open $out_dir/groups_$corner.tsv w]
puts $summary [join {group sinks earliest_ps mean_ps latest_ps spread_ps} \t]
set all {}
foreach {group pattern} $groups {
    if {![dict exists $arrivals $group]} {
        continue
    }
    set values [dict get $arrivals $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $summary [join [list $group [llength $values] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
        [format %.1f [expr {$high - $low}]]] \t]
    if {![string match *_gates $group]} {
        lappend all {*}$values
    }
}
puts $summary [join [list sinks [llength $all] [format %.1f [tcl::mathfunc::min {*}$all]] - \
    [format %.1f [tcl::mathfunc::max {*}$all]] \
    [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]] \t]
close $summary
puts [read_text $out_dir/groups_$corner.tsv]
