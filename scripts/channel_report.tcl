source scripts/check_common.tcl

set_thread_count 2
set table_master fakeram7_64x256

proc stop {message} {
    puts "CHANNELS FAIL: $message"
    exit 1
}

# INPUTS
set settings_file [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "build/clu/final/clu.def"}]
if {[catch {
    set settings [read_settings $settings_file]
    foreach lef [setting $settings lef_files] {
        read_lef $lef
    }
    if {![file readable $def_file]} {
        error "no such file"
    }
    read_def $def_file
} message]} {
    stop "can't read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$def_file holds no block"
}

proc um {value} {
    return [block_um $::block $value]
}

# PIN EDGES
# The side of the placed box that every signal pin of the table touches, so orientation is already applied.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {west east south north}
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        set pin [$iterm getBBox]
        set touching {}
        if {[$pin xMin] == [$box xMin]} { lappend touching west }
        if {[$pin xMax] == [$box xMax]} { lappend touching east }
        if {[$pin yMin] == [$box yMin]} { lappend touching south }
        if {[$pin yMax] == [$box yMax]} { lappend touching north }
        set sides [lmap side $sides {
            if {$side ni $touching} {
                continue
            }
            set side
        }]
    }
    if {$pins == 0 || [llength $sides] != 1} {
        return ""
    }
    return [lindex $sides 0]
}

set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master} {
        set side [pin_side $inst]
        if {$side eq ""} {
            stop "[$inst getName] has no single pin edge"
        }
        lappend tables [list $inst $side]
    }
}
if {[llength $tables] < 2} {
    stop "[llength $tables] instances of $table_master"
}

# CHANNELS
# A channel runs from one table's pin edge to the nearest table whose pin edge faces it, over their common span.
set channels {}
foreach first $tables {
    lassign $first inst side
    set box [$inst getBBox]
    set best ""
    foreach second $tables {
        lassign $second other other_side
        set other_box [$other getBBox]
        if {$side eq "east" && $other_side eq "west" && [$other_box xMin] >= [$box xMax]} {
            set low [expr {max([$box yMin], [$other_box yMin])}]
            set high [expr {min([$box yMax], [$other_box yMax])}]
            set channel [list [$box xMax] $low [$other_box xMin] $high]
            set gap [expr {[$other_box xMin] - [$box xMax]}]
        } elseif {$side eq "north" && $other_side eq "south" && [$other_box yMin] >= [$box yMax]} {
            set low [expr {max([$box xMin], [$other_box xMin])}]
            set high [expr {min([$box xMax], [$other_box xMax])}]
            set channel [list $low [$box yMax] $high [$other_box yMin]]
            set gap [expr {[$other_box yMin] - [$box yMax]}]
        } else {
            continue
        }
        if {$high <= $low || $gap <= 0} {
            continue
        }
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $channel $other]
        }
    }
    if {$best ne ""} {
        lassign $best gap channel other
        lappend channels [dict create tables [list $inst $other] box $channel cell_area 0.0 holds 0 input_holds 0]
    }
}
if {[llength $channels] == 0} {
    stop "no two $table_master instances face each other"
}

# TABLE INPUTS
# Each table input is followed back through repeaters to the register or port that drives it. A hold buffer
# on the way can serve several inputs, so buffers are counted once and their users kept.
set input_counts [dict create]
set buffered_counts [dict create]
set most_counts [dict create]
set input_holds [dict create]
foreach table $tables {
    foreach iterm [[lindex $table 0] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} bus
        dict incr input_counts $bus
        dict incr buffered_counts $bus 0
        dict incr most_counts $bus 0
        set chain 0
        set net [$iterm getNet]
        for {set depth 0} {$depth < 200} {incr depth} {
            set driver [net_driver $net]
            if {[lindex $driver 0] ne "pin"} {
                break
            }
            set inst [[lindex $driver 1] getInst]
            if {![is_repeater $inst]} {
                break
            }
            if {[string match hold* [$inst getName]]} {
                incr chain
                dict incr input_holds [$inst getName]
            }
            set net [[single_input $inst] getNet]
        }
        if {$chain} {
            dict incr buffered_counts $bus
        }
        dict set most_counts $bus [expr {max($chain, [dict get $most_counts $bus])}]
    }
}
if {[dict size $input_counts] == 0} {
    stop "no connected $table_master inputs"
}

# CELLS
# Cell area is clipped to the channel, fillers left out, taps and end caps counted. The core outside the
# macros gives the block's own density for comparison.
set hold_total 0
set hold_masters [dict create]
set outside_holds [dict create]
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
set core_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set core_cell_area [expr {$core_cell_area + $area}]
    set hold [string match hold* [$inst getName]]
    if {$hold} {
        incr hold_total
        dict incr hold_masters [$master getName]
        if {[dict exists $input_holds [$inst getName]]} {
            dict set outside_holds [$inst getName] [dict get $input_holds [$inst getName]]
        }
    }
    set box [$inst getBBox]
    set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set index 0} {$index < [llength $channels]} {incr index} {
        lassign [dict get [lindex $channels $index] box] x0 y0 x1 y1
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx <= 0 || $dy <= 0} {
            continue
        }
        set channel [lindex $channels $index]
        dict set channel cell_area [expr {[dict get $channel cell_area] + [um $dx] * [um $dy]}]
        if {$hold && $x_mid >= $x0 && $x_mid < $x1 && $y_mid >= $y0 && $y_mid < $y1} {
            dict incr channel holds
            if {[dict exists $input_holds [$inst getName]]} {
                dict incr channel input_holds
                dict unset outside_holds [$inst getName]
            }
        }
        lset channels $index $channel
    }
}
if {$hold_total == 0} {
    stop "no cell named hold*, so the hold buffers can't be counted"
}

# REPORT
proc shared {holds} {
    set count 0
    dict for {name users} $holds {
        if {$users > 1} {
            incr count
        }
    }
    return $count
}

puts "Table channels in $def_file"
puts [format "%-23s %-9s %-35s %6s %9s %8s %5s %9s" tables orients "box (um)" width "cells um2" density hold "to tables"]
set channel_holds 0
foreach channel $channels {
    lassign [dict get $channel tables] first second
    lassign [dict get $channel box] x0 y0 x1 y1
    set names [lmap inst [list $first $second] {
        regexp {(\d+)\D*$} [$inst getName] -> index
        string cat table $index
    }]
    set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set width [expr {min([um [expr {$x1 - $x0}]], [um [expr {$y1 - $y0}]])}]
    puts [format "%-23s %-9s %-35s %6.2f %9.1f %7.1f%% %5d %9d" \
        [join $names " facing "] "[$first getOrient]/[$second getOrient]" \
        [format "(%.2f %.2f) (%.2f %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]] \
        $width [dict get $channel cell_area] [expr {100.0 * [dict get $channel cell_area] / $area}] \
        [dict get $channel holds] [dict get $channel input_holds]]
    incr channel_holds [dict get $channel holds]
}
puts "Hold buffers in the channels: $channel_holds"
puts [format "Standard cells over the core outside the macros: %.1f%%" [expr {100.0 * $core_cell_area / $free_area}]]
puts "Hold buffers between the table inputs and their registers: [dict size $input_holds],\
    [shared $input_holds] of them ahead of more than one input"
puts "  outside the channels: [dict size $outside_holds], [shared $outside_holds] of them ahead of more than one input"
puts [format "  %-10s %6s %10s %5s" pins inputs "with hold" most]
dict for {bus inputs} $input_counts {
    puts [format "  %-10s %6d %10d %5d" $bus $inputs [dict get $buffered_counts $bus] [dict get $most_counts $bus]]
}
puts "Hold buffers in the design: $hold_total"
foreach master [lsort [dict keys $hold_masters]] {
    puts [format "  %-22s %6d" $master [dict get $hold_masters $master]]
}
exit 0
