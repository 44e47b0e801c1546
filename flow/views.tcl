source flow/views_common.tcl
source scripts/sdc_commands.tcl

# DESIGN WITH THE SIGN-OFF CONSTRAINTS
read_design [list constraints/${design_name}_$mode.sdc]
report_worst_slack -max
report_worst_slack -min
write_port_slacks $checks_dir/${view_name}_ports_signoff.txt

# CONSTRAINTS AS READ
# The sign-off constraints are written out resolved, one command a port, and sorted from there into the
# hand-off files.
set read_sdc_file $checks_dir/${view_name}_read.sdc
write_sdc -no_timestamp $read_sdc_file

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# The index of the bracket that closes the one at start.
proc closing_bracket {text start} {
    set depth 0
    for {set index $start} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\[" {incr depth}
            "\]" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "unbalanced brackets in: $text"
}

# {first last} of an option and its bracketed argument in a command, or an empty list.
proc option_span {command option} {
    set first [string first " $option \[" $command]
    if {$first < 0} {
        return {}
    }
    set open [expr {$first + [string length $option] + 2}]
    return [list $first [closing_bracket $command $open]]
}

proc option_argument {command option} {
    set span [option_span $command $option]
    if {![llength $span]} {
        return ""
    }
    return [string range $command [lindex $span 0] [lindex $span 1]]
}

proc object_kinds {text} {
    return [lsort -unique [regexp -all -inline {get_\w+} $text]]
}

proc object_names {text kind} {
    return [lmap {match name} [regexp -all -inline "get_$kind \\{(\[^\}\]*)\\}" $text] {set name}]
}

# Registers, macros and output ports that a port reaches through logic alone.
proc reached_from_port {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $port is missing or unconnected"
    }
    set found {}
    set seen [dict create]
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach other [$net getBTerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                lappend found "port [$other getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend found [plain_name $inst]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# SORTING
# Boundary commands name only ports and clocks, so that a top can apply them at the block's pins. Commands
# that name cells inside go to the inner file, for a top that times the netlist flat. Drivers, loads,
# uncertainty and derates are the top's own and are left out.
set commands [sdc_commands $read_sdc_file]
set dropped {set_clock_uncertainty set_load set_driving_cell set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout set_input_transition}
set boundary {}
set inner {}
set environment {}
set references [dict create]
set asynchronous [dict create]
foreach command $commands {
    set name [lindex [split $command] 0]
    if {$name in $dropped} {
        lappend environment $command
        continue
    }
    switch -- $name {
        current_design - create_clock - set_propagated_clock {
            lappend boundary $command
        }
        set_case_analysis {
            if {$command ni $boundary} {
                lappend boundary $command
            }
        }
        set_input_delay - set_output_delay {
            set reference [option_argument $command -reference_pin]
            if {$reference ne ""} {
                set clock [lindex [object_names [option_argument $command -clock] clocks] 0]
                dict set references $clock [lindex [object_names $reference pins] 0]
                set command [string map [list $reference "" "\{$clock\}" "\{${clock}_at_registers\}"] $command]
            }
            lappend boundary $command
        }
        set_max_delay - set_min_delay - set_false_path {
            set from [option_argument $command -from]
            set to [option_argument $command -to]
            if {[object_kinds $command] in {get_ports get_clocks {get_clocks get_ports}}} {
                lappend boundary $command
            } elseif {[object_kinds $from] eq "get_ports" && [object_kinds $to] eq "get_cells"
                    && ![llength [option_span $command -through]]} {
                # An input bounded to the registers that it reaches is bounded as a port alone, and the
                # bound holds for any netlist in which it reaches nothing else.
                set targets [object_names $to cells]
                foreach port [object_names $from ports] {
                    foreach item [reached_from_port $port] {
                        if {$item ni $targets} {
                            error "$port reaches $item beyond the exception: $command"
                        }
                    }
                    if {$name eq "set_max_delay" || ($name eq "set_false_path" && ![string match "* -hold*" $command])} {
                        dict set asynchronous $port setup 1
                    }
                    if {$name eq "set_min_delay" || ($name eq "set_false_path" && ![string match "* -setup*" $command])} {
                        dict set asynchronous $port hold 1
                    }
                }
                lassign [option_span $command -to] first last
                lappend boundary [string replace $command $first $last]
            } else {
                lappend inner $command
            }
        }
        default {
            error "no rule for the written command: $command"
        }
    }
}

# HAND-OFF CONSTRAINTS
# Each clock gets a virtual twin whose source latency is the clock arrival at the register that the sign-off
# constraints count the port budgets from, early and late at this corner. The budgets then name no register.
set text {}
foreach command $boundary {
    lappend text $command
    if {![string match "create_clock *" $command]} {
        continue
    }
    regexp -- {-name (\S+)} $command -> clock
    if {![dict exists $references $clock]} {
        continue
    }
    set pin [get_pins [dict get $references $clock]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts [format "Insertion delay of %s at %s: early %.1f ps, late %.1f ps" $clock [get_full_name $pin] $early $late]
    lappend text "# Budgets on $clock count from ${clock}_at_registers, its arrival at the block's registers at this\
        corner,\n# from the clock port as the block's constraints drive it."
    lappend text [regsub { \[get_ports [^\]]*\]$} [string map [list "-name $clock " "-name ${clock}_at_registers "] \
        $command] ""]
    lappend text [format "set_clock_latency -source -early %.1f \[get_clocks {%s_at_registers}\]" $early $clock]
    lappend text [format "set_clock_latency -source -late %.1f \[get_clocks {%s_at_registers}\]" $late $clock]
}
write_text $views_dir/$view_name.sdc [join $text \n]\n

# The environment serves only to time the netlist with the hand-off constraints, and the virtual clocks take
# the uncertainty of their clocks.
foreach command $environment {
    if {[regexp {^set_clock_uncertainty .* (\S+)$} $command -> clock] && [dict exists $references $clock]} {
        lappend environment [regsub {\S+$} $command ${clock}_at_registers]
    }
}
write_text $checks_dir/${view_name}_environment.sdc [join $environment \n]\n
if {$corner eq "slow"} {
    write_text $views_dir/${design_name}_${mode}_inner.sdc [join $inner \n]\n
}

# ASYNCHRONOUS INPUTS
# A timing model keeps only exceptions given by -from. The bound of an asynchronous input replaces its clock
# relation, so its setup arc is cut, and its hold arc where the hold check is waived. The bound itself stays
# in the hand-off constraints, with what it leaves outside the block printed here.
dict for {port cuts} $asynchronous {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max] {
        puts [format "Asynchronous input %s: %.1f ps left of its bound at %s" $port [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    foreach check [dict keys $cuts] {
        set_false_path -$check -from [get_ports $port]
    }
}

# TIMING MODEL
# The model's checks and minimum period take the derates of the constraints, and its delay arcs (clock to
# output, insertion) none. The comment says so, and the check compares the model with a plain one.
set model $views_dir/$view_name.lib
write_timing_model -library_name $view_name -cell_name $design_name $model
set derates "Setup, hold and minimum period carry the block's OCV derates. Clock-to-output and insertion arcs\
    carry none and take the top's own, which must not derate this cell's checks."
set model_text [read_text $model]
if {![regsub {\n(\s*)comment : "";} $model_text "\n\\1comment : \"$derates\";" model_text]} {
    error "$model has no empty comment to fill"
}
write_text $model $model_text

unset_timing_derate
write_timing_model -library_name ${view_name}_plain -cell_name $design_name $checks_dir/${view_name}_plain.lib

# ABSTRACT
# The same in every mode and at either corner.
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
