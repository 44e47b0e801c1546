# RESULTS
set failures 0

proc report {status item figure} {
    global failures
    if {$status ne "PASS"} {
        incr failures
    }
    puts [format "%-4s  %-16s  %s" $status $item $figure]
}

proc judge {ok item figure} {
    report [expr {$ok ? "PASS" : "FAIL"}] $item $figure
}

# A check that stops on an error fails with the message.
proc item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report FAIL $name "can't check: $message"
    }
}

proc finish {title} {
    global failures
    if {$failures} {
        puts "$title FAIL ($failures)"
        exit 1
    }
    puts "$title PASS"
    exit 0
}

proc first_few {names} {
    set shown [lrange $names 0 3]
    if {[llength $names] > 4} {
        lappend shown "..."
    }
    return [join $shown ", "]
}

# SETTINGS
# The flow's settings are read in an interpreter of their own, so that none of their names meets ours.
proc read_settings {file} {
    set settings [interp create]
    $settings eval [list source $file]
    return $settings
}

proc setting {settings name} {
    if {![$settings eval [list info exists $name]]} {
        error "the flow's settings have no $name"
    }
    return [$settings eval [list set $name]]
}

# OUTLINE FIGURES
proc block_um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Cells, taps and macros over the core, fill and decap left out. Returns {percent core_area_um2}.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [block_um $block [$master getWidth]] * [block_um $block [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[block_um $block [$core dx]] * [block_um $block [$core dy]]}]
    return [list [expr {100.0 * $area / $core_area}] $core_area]
}

# Returns {aspect width_um height_um} of the die.
proc die_aspect {block} {
    set die [$block getDieArea]
    set width [block_um $block [$die dx]]
    set height [block_um $block [$die dy]]
    return [list [expr {$width / $height}] $width $height]
}

# CELL KINDS
proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [master_name $inst]]
}

proc is_scan_flop {inst} {
    return [regexp {^SDF} [master_name $inst]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [master_name $inst]]
}

proc is_repeater {inst} {
    return [expr {[is_inverter $inst] || [regexp {^(BUF|HB)} [master_name $inst]]}]
}

proc is_clock_gate {inst} {
    return [regexp {^ICG} [master_name $inst]]
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return ""
}

# BACKWARD TRACES
# Follows a pin's net back through repeaters and clock gates to a top port. Returns {port inversions},
# or an empty list where another cell or nothing drives it.
proc trace_to_port {iterm {through_gates 1}} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return [list [$object getName] $inversions]
        }
        set inst [$object getInst]
        if {[is_repeater $inst]} {
            incr inversions [is_inverter $inst]
            set net [[single_input $inst] getNet]
        } elseif {$through_gates && [is_clock_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# FORWARD TRACE
# Scan successors of a net: flop SI pins and scan outputs reached through repeaters.
# Each is {flop INST PARITY} or {port NAME PARITY}, PARITY counting the inversions on the way.
proc scan_successors {net parity} {
    set found {}
    set pending [list $net $parity]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[is_repeater $inst]} {
                set output [single_output $inst]
                if {$output ne ""} {
                    lappend pending [$output getNet] [expr {$parity ^ [is_inverter $inst]}]
                }
            }
        }
    }
    return $found
}

# CHAINS
# Traces chain INDEX from scan_in[INDEX]. Returns a dict with flops (in shift order), parity (inversions
# from scan_in to scan_out, the flops' own included) and error (empty when the chain reaches scan_out[INDEX]).
proc trace_chain {block index} {
    set result [dict create flops {} parity 0 error ""]
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        dict set result error "scan_in\[$index\] is missing or unconnected"
        return $result
    }
    set net [$start getNet]
    set parity 0
    set last "scan_in\[$index\]"
    set members {}
    while 1 {
        set next [scan_successors $net $parity]
        if {[llength $next] == 0} {
            dict set result error "chain $index stops after $last"
            return $result
        }
        if {[llength $next] > 1} {
            dict set result error "chain $index branches after $last"
            return $result
        }
        lassign [lindex $next 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                dict set result error "chain $index ends at $object"
            }
            dict set result parity $parity
            return $result
        }
        set name [$object getName]
        if {[dict exists $members $name]} {
            dict set result error "chain $index loops at $name"
            return $result
        }
        dict set members $name 1
        dict lappend result flops $object
        set parity [expr {$parity ^ 1}]
        set last $name
        set output [$object findITerm QN]
        if {$output eq "NULL"} {
            dict set result error "chain $index reaches $name, which has no QN pin"
            return $result
        }
        set net [$output getNet]
    }
}
