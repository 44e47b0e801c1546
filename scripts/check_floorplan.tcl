source scripts/targets.tcl
source scripts/check_common.tcl

# INPUTS
set settings_file [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
if {![info exists env(DEF)]} {
    report FAIL inputs "DEF is not set"
    finish FLOORPLAN
}
if {[catch {
    set settings [read_settings $settings_file]
    foreach lef [setting $settings lef_files] {
        read_lef $lef
    }
    read_def $env(DEF)
} message]} {
    report FAIL inputs "can't read $settings_file or $env(DEF): $message"
    finish FLOORPLAN
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [block_um $::block $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# UTILIZATION
item utilization {
    lassign [utilization $block] percent core_area
    judge [expr {$percent <= $target(placed_utilization_pct)}] utilization \
        [format "%.2f%% of %.0f um2 (at most %.1f%%)" $percent $core_area $target(placed_utilization_pct)]
}

# OUTLINE
item "die aspect" {
    lassign [die_aspect $block] aspect width height
    set error [expr {abs($aspect / $target(die_aspect) - 1.0)}]
    judge [expr {$error <= $target(die_aspect_tolerance)}] "die aspect" \
        [format "%.3f (%.1f by %.1f um, %.1f within %.0f%%)" $aspect $width $height $target(die_aspect) \
            [expr {100 * $target(die_aspect_tolerance)}]]
}

# MACROS
item "macro orient" {
    set wrong {}
    foreach inst $macros {
        if {[$inst getOrient] ni $target(macro_orients)} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    if {[llength $macros] == 0} {
        report FAIL "macro orient" "no macros in the design"
    } elseif {[llength $wrong]} {
        report FAIL "macro orient" "[llength $wrong] of [llength $macros] turned: [first_few $wrong]"
    } else {
        report PASS "macro orient" "[llength $macros] macros in [join $target(macro_orients) /]"
    }
}

item "macro keep-out" {
    set halo_um $target(default_halo_um)
    if {[$settings eval {info exists macro_halo}]} {
        set halo_um [setting $settings macro_halo]
    }
    set outside {}
    set intruders 0
    set examples {}
    set cells {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend cells [$inst getBBox]
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        } else {
            set margins [lrepeat 4 [expr {round($halo_um * $dbu)}]]
        }
        lassign $margins left bottom right top
        set x0 [expr {[$box xMin] - $left}]
        set y0 [expr {[$box yMin] - $bottom}]
        set x1 [expr {[$box xMax] + $right}]
        set y1 [expr {[$box yMax] + $top}]
        foreach cell $cells {
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                incr intruders
                if {[llength $examples] < 2} {
                    lappend examples "[$inst getName] at ([um [$cell xMin]], [um [$cell yMin]])"
                }
            }
        }
    }
    if {[llength $outside]} {
        report FAIL "macro keep-out" "outside the core: [first_few $outside]"
    } elseif {$intruders} {
        report FAIL "macro keep-out" "$intruders cells in keep-outs: [join $examples {, }]"
    } else {
        report PASS "macro keep-out" "[llength $macros] macros inside the core, no cell in a keep-out"
    }
}

item "table rows" {
    set tolerance [expr {round($target(flush_tolerance_um) * $dbu)}]
    set zone [expr {[$core xMin] + round($target(table_zone_um) * $dbu)}]
    set north 0
    set south 0
    set wrong {}
    foreach inst $macros {
        if {[master_name $inst] ne $target(table_master)} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $zone} {
            lappend wrong "[$inst getName] [format %.1f [um [expr {[$box xMax] - [$core xMin]}]]] um east"
        } elseif {abs([$core yMax] - [$box yMax]) <= $tolerance} {
            incr north
        } elseif {abs([$box yMin] - [$core yMin]) <= $tolerance} {
            incr south
        } else {
            lappend wrong "[$inst getName] off the north and south edges"
        }
    }
    if {$north + $south + [llength $wrong] == 0} {
        report FAIL "table rows" "no $target(table_master) in the design"
    } elseif {[llength $wrong]} {
        report FAIL "table rows" [first_few $wrong]
    } else {
        report PASS "table rows" "$north north, $south south, within $target(table_zone_um) um of the west edge"
    }
}

# PINS
item "pin sides" {
    set tolerance [expr {round($target(pin_edge_tolerance_um) * $dbu)}]
    set corner_limit [expr {round($target(corner_distance_um) * $dbu)}]
    set wrong {}
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set wanted ""
        foreach {pattern side} $target(pin_sides) {
            if {[string match $pattern $name]} {
                set wanted $side
                break
            }
        }
        if {$wanted eq ""} {
            lappend wrong "$name has no side"
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend wrong "$name not placed"
            continue
        }
        set box [$bterm getBBox]
        set gaps [dict create \
            west [expr {[$box xMin] - [$die xMin]}] \
            east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] \
            north [expr {[$die yMax] - [$box yMax]}]]
        set side ""
        dict for {edge gap} $gaps {
            if {$gap <= $tolerance && $side eq ""} {
                set side $edge
            }
        }
        if {$wanted eq "corner"} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$side eq "north"} {
                set distance [expr {[$die xMax] - $x}]
            } elseif {$side eq "east"} {
                set distance [expr {[$die yMax] - $y}]
            } else {
                set distance ""
            }
            if {$distance eq "" || $distance > $corner_limit} {
                lappend wrong "$name not within $target(corner_distance_um) um of the north-east corner"
            }
            set side corner
        } elseif {$side ne $wanted} {
            lappend wrong "$name on [expr {$side eq {} ? {no edge} : $side}]"
        }
        dict incr counts $side
    }
    if {[llength $wrong]} {
        report FAIL "pin sides" "[llength $wrong] misplaced: [first_few $wrong]"
    } else {
        set summary {}
        foreach side {west east south corner} {
            lappend summary "$side [expr {[dict exists $counts $side] ? [dict get $counts $side] : 0}]"
        }
        report PASS "pin sides" [join $summary ", "]
    }
}

# SCAN CHAINS
item "scan chains" {
    set chains {}
    set errors {}
    set owner [dict create]
    for {set index 0} {$index < $target(scan_chains)} {incr index} {
        set chain [trace_chain $block $index]
        lappend chains $chain
        if {[dict get $chain error] ne ""} {
            lappend errors [dict get $chain error]
        }
        foreach flop [dict get $chain flops] {
            dict set owner [$flop getName] $index
        }
    }
    set extra [$block findBTerm "scan_in\[$target(scan_chains)\]"]
    if {$extra ne "NULL"} {
        lappend errors "more than $target(scan_chains) scan inputs"
    }
    if {[llength $errors]} {
        report FAIL "scan chains" [first_few $errors]
    } else {
        report PASS "scan chains" "$target(scan_chains) chains from scan_in to scan_out"
    }

    set lengths {}
    foreach chain $chains {
        lappend lengths [llength [dict get $chain flops]]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    judge [expr {$longest <= $target(scan_chain_max) && [tcl::mathfunc::min {*}$lengths] > 0}] "chain lengths" \
        "[tcl::mathfunc::min {*}$lengths] to $longest flops (at most $target(scan_chain_max))"

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst]} {
            lappend flops $inst
        }
    }
    set missing {}
    foreach flop $flops {
        if {![dict exists $owner [$flop getName]]} {
            lappend missing [$flop getName]
        }
    }
    judge [expr {[llength $missing] == 0 && [llength $flops] > 0}] "flops on chains" \
        "[expr {[llength $flops] - [llength $missing]}] of [llength $flops][expr {[llength $missing] ? "; off: [first_few $missing]" : ""}]"

    set wrong {}
    set index 0
    foreach chain $chains {
        set wanted [dict get $target(scan_chain_clocks) $index]
        foreach flop [dict get $chain flops] {
            set root [lindex [trace_to_port [$flop findITerm CLK]] 0]
            if {$root ne $wanted} {
                lappend wrong "chain $index [$flop getName] on [expr {$root eq {} ? {no port} : $root}]"
            }
        }
        incr index
    }
    judge [expr {[llength $wrong] == 0}] "chain clocks" \
        [expr {[llength $wrong] ? [first_few $wrong] : "chain 15 on pclk, the others on clk"}]

    set wrong {}
    set index 0
    foreach chain $chains {
        set last [lindex [dict get $chain flops] end]
        if {$last ne "" && [string match $target(sync_first_stage) [$last getName]]} {
            lappend wrong "chain $index ends on [$last getName]"
        }
        incr index
    }
    judge [expr {[llength $wrong] == 0}] "chain ends" \
        [expr {[llength $wrong] ? [first_few $wrong] : "no chain ends on a synchronizer's first stage"}]

    set wrong {}
    foreach flop $flops {
        if {[is_scan_flop $flop]} {
            lassign [trace_to_port [$flop findITerm SE] 0] port inversions
            if {$port ne $target(scan_enable_port) || $inversions % 2} {
                lappend wrong [$flop getName]
            }
        }
    }
    judge [expr {[llength $wrong] == 0}] "scan enable" \
        [expr {[llength $wrong] ? "[llength $wrong] flops not on $target(scan_enable_port): [first_few $wrong]" : "every scan flop on $target(scan_enable_port)"}]
}

# ROUTING LAYERS
item "routing layers" {
    set tops {}
    foreach name {signal_layers clock_layers} {
        set range [setting $settings $name]
        if {![regexp {^M(\d+)(?:-M(\d+))?$} $range -> low high]} {
            error "$name '$range' is not a layer range"
        }
        lappend tops [expr {$high eq "" ? $low : $high}]
    }
    set top [tcl::mathfunc::max {*}$tops]
    judge [expr {$top <= $target(top_routing_layer)}] "routing layers" \
        "signals to M[lindex $tops 0], clocks to M[lindex $tops 1] (at most M$target(top_routing_layer))"
}

finish FLOORPLAN
