proc fail {message} {
    puts "path_classes: $message"
    exit 1
}

# INPUTS
# CLASS_RUN is a sign-off run folder, which names the libraries, technology views and constraints. CLASS_DEF is
# the layout to time (DEF, or the run's own database): a routed one with CLASS_SPEF, or a placed one with CLASS_SPEF=placement, whose wires are
# estimated and whose clocks are ideal. CLK_PERIOD_PS sets the core clock's period.
foreach name {CLASS_RUN CLASS_DEF CLASS_SPEF CLASS_OUT} {
    if {![info exists env($name)]} {
        fail "set $name"
    }
}
set run_dir [file normalize $env(CLASS_RUN)]
set def [file normalize $env(CLASS_DEF)]
set spef $env(CLASS_SPEF)
set out_dir [file normalize $env(CLASS_OUT)]
set routed [expr {$spef ne "placement"}]
if {$routed} {
    set spef [file normalize $spef]
}
file mkdir $out_dir

source [file join [file dirname [file normalize [info script]]] run_settings.tcl]

# DESIGN
lassign [read_run_layout $run_dir SS $def] constraints root
if {$routed} {
    read_spef $spef
    set ::clock_tree_built 1
} else {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 0
}
set env(SIGNOFF_MODE) func
cd $root
foreach file $constraints {
    source $file
}
cd $out_dir
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_cmd_units -time ps
puts "path_classes: clk period [get_property [get_clocks clk] period] ps"

# CLASSES
# A path takes the first class whose start and end patterns both match. Registers are named by their RTL
# register, the SRAMs by their macro instances, ports by name.
set label_cell {^u_label_array\.g_eta\[\d+\]\.g_phi\[\d+\]\.u_cell\.}
set classes [list \
    label_recurrence "${label_cell}(label_q|class_q)" "${label_cell}(label_q|changed_q)" \
    all_clear_reduction "${label_cell}" {^u_label_array\.all_clear_q} \
    late_change_enable {^u_label_array\.all_clear_q} {^u_label_array\.g_tile_row.*\.u_gate\.} \
    tile_gate_enable {.} {^u_label_array\.g_tile_row.*\.u_(gate|snapshot_gate)\.} \
    sram_gate_enable {.} {\.u_clock_gate\.} \
    accumulator_gate_enable {.} {^u_summer\.g_accumulator\[\d+\]\.u_gate\.} \
    sram_read {u_macro/|\.u_macro$} {.} \
    sram_write {.} {u_macro/} \
    input_port {^cell_} {.} \
    output_port {.} {^rec_} \
    summer {.} {^u_summer\.} \
    classifier {.} {^u_classifier\.} \
    sorter {.} {^u_seed_sorter\.} \
    label_array_other {.} {^u_label_array\.} \
    other {.} {.}]

proc path_class {start end} {
    foreach {name start_pattern end_pattern} $::classes {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
            return $name
        }
    }
    return other
}

# Each endpoint's worst path, up to CLASS_SLACK_MAX ps of slack (200 unless set). Each class gets its worst
# slack, its failing endpoints with their total negative slack, and the endpoints within 50 ps.
set slack_max [expr {[info exists env(CLASS_SLACK_MAX)] ? $env(CLASS_SLACK_MAX) : 200}]
set ends [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $slack_max]
set summary [dict create]
set worst_path [dict create]
set table [open $out_dir/endpoints.tsv w]
puts $table [join {class slack_ps endpoint startpoint} \t]
foreach end $ends {
    set pin [get_full_name [$end pin]]
    set start [get_full_name [get_property $end startpoint]]
    set slack_ps [expr {[$end slack] * 1e12}]
    set class [path_class $start $pin]
    puts $table [join [list $class [format %.1f $slack_ps] $pin $start] \t]
    if {![dict exists $summary $class]} {
        dict set summary $class [list 0 0.0 $slack_ps 0]
        dict set worst_path $class [list $start $pin]
    }
    lassign [dict get $summary $class] failing total worst near
    if {$slack_ps < 0} {
        incr failing
        set total [expr {$total + $slack_ps}]
    }
    if {$slack_ps < 50} {
        incr near
    }
    dict set summary $class [list $failing $total [expr {min($worst, $slack_ps)}] $near]
}
close $table

# The late change's enable is never the worst path into a tile gate, since the window strobe's comes first,
# so its own worst path is asked for: from the all-clear register to every tile gate's enable.
if {![dict exists $summary late_change_enable]} {
    set path [lindex [sta::find_timing_paths -path_delay max -from [get_cells u_label_array.all_clear_q*] \
        -to [get_pins u_label_array.g_tile_row*.g_tile*.u_gate.u_icg/ENA] -group_path_count 1] 0]
    if {$path eq ""} {
        fail "no path from the all-clear register to a tile gate"
    }
    set slack_ps [expr {[$path slack] * 1e12}]
    dict set summary late_change_enable [list [expr {$slack_ps < 0}] [expr {min(0.0, $slack_ps)}] $slack_ps \
        [expr {$slack_ps < 50}]]
    dict set worst_path late_change_enable [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [$path pin]]]
}

set report [open $out_dir/classes.tsv w]
puts $report [join {class worst_ps failing_endpoints total_negative_ps endpoints_under_50ps} \t]
foreach {name start_pattern end_pattern} $classes {
    if {![dict exists $summary $name]} {
        puts $report [join [list $name "over $slack_max" 0 0.0 0] \t]
        continue
    }
    lassign [dict get $summary $name] failing total worst near
    puts $report [join [list $name [format %.1f $worst] $failing [format %.1f $total] $near] \t]
}
close $report
puts [read_text $out_dir/classes.tsv]

# WORST PATHS
# Each class's worst path in full, with the clock network expanded. The report is read back to split the path:
# cell and wire delay on the data path, the launch and capture clock arrivals at the registers, and the
# uncertainty, pessimism removal and setup time. Lines with fanout and load end at a cell's output; the
# others are wire to an input pin.
proc split_report {file start end} {
    set section launch
    set launch ""
    set capture ""
    set cell 0.0
    set wire 0.0
    set edge 0.0
    set extra [dict create uncertainty 0.0 pessimism 0.0 setup 0.0 external 0.0]
    foreach line [split [read_text $file] \n] {
        if {[regexp {([-\d.]+)\s+data arrival time} $line -> arrival]} {
            set section capture
            continue
        }
        if {[regexp {data required time} $line]} {
            break
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[regexp {^(.*?)\s+([\^v])\s+(\S+)\s+\(} $line -> numbers direction pin]} {
            set values [regexp -all -inline {[-\d.]+} $numbers]
            set time [lindex $values end]
            set delay [lindex $values end-1]
            if {$section eq "launch"} {
                if {$launch eq "" && [string first "$start/" $pin] == 0} {
                    set launch $time
                } elseif {$launch ne "" || $start eq $pin} {
                    if {$launch eq ""} {
                        set launch 0.0
                    }
                    if {[llength $values] >= 5} {
                        set cell [expr {$cell + $delay}]
                    } else {
                        set wire [expr {$wire + $delay}]
                    }
                }
            } elseif {[string first "[file dirname $end]/" $pin] == 0} {
                if {$capture eq ""} {
                    set capture [expr {$time - $edge - [dict get $extra uncertainty] - [dict get $extra pessimism]}]
                }
            }
        } elseif {$section eq "capture"} {
            if {[regexp {([-\d.]+)\s+([-\d.]+)\s+clock \S+ \(rise edge\)} $line -> delay time]} {
                set edge $time
            } elseif {[regexp {([-\d.]+)\s+[-\d.]+\s+clock uncertainty} $line -> delay]} {
                dict set extra uncertainty $delay
            } elseif {[regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> delay]} {
                dict set extra pessimism $delay
            } elseif {[regexp {([-\d.]+)\s+[-\d.]+\s+library setup time} $line -> delay]} {
                dict set extra setup $delay
            } elseif {[regexp {([-\d.]+)\s+[-\d.]+\s+output external delay} $line -> delay]} {
                dict set extra external $delay
            }
        }
    }
    if {$launch eq ""} {
        set launch 0.0
    }
    if {$capture eq ""} {
        set capture 0.0
    }
    return [list $cell $wire $launch $capture {*}[dict values $extra]]
}

set split [open $out_dir/split.tsv w]
puts $split [join {class slack_ps cell_ps wire_ps launch_clock_ps capture_clock_ps uncertainty_ps pessimism_ps
    setup_ps external_ps startpoint endpoint} \t]
dict for {class ends_of_class} $worst_path {
    lassign $ends_of_class start end
    set pins [get_pins -quiet $end]
    if {$pins eq ""} {
        set pins [get_ports -quiet $end]
    }
    if {$pins eq ""} {
        fail "no pin or port $end"
    }
    set report $out_dir/worst_$class.rpt
    report_checks -path_delay max -to $pins -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1 \
        > $report
    set slack ""
    regexp {([-\d.]+)\s+slack} [read_text $report] -> slack
    if {$slack eq ""} {
        fail "no slack in $report"
    }
    set start_name [regsub {/[^/]+$} $start ""]
    puts $split [join [list $class $slack {*}[lmap value [split_report $report $start_name $end] {format %.1f $value}] \
        $start $end] \t]
}
close $split
puts [read_text $out_dir/split.tsv]
