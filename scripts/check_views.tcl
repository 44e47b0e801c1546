source scripts/check_common.tcl

# Arcs are compared at a clock and data transition of 20 ps and a load of 5 fF, the load of the constraints.
set reference {related_pin_transition 20.0 constrained_pin_transition 20.0 input_net_transition 20.0
    total_output_net_capacitance 5.0}

# INPUTS
proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# LIBERTY
# A group is a dict of its type, its name, its attributes and its groups. The file is read a statement a
# line, with continued lines joined, and any other line stops the reading.
proc read_liberty {file} {
    regsub -all {/\*.*?\*/} [read_text $file] "" text
    regsub -all {\\\n} $text "" text
    set stack [list [dict create type file name "" attributes {} groups {}]]
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*$} $line]} {
            continue
        } elseif {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> type name]} {
            lappend stack [dict create type $type name [string trim $name {" }] attributes {} groups {}]
        } elseif {[regexp {^\s*\}\s*;?\s*$} $line]} {
            if {[llength $stack] < 2} {
                error "$file line $number: unmatched brace"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            dict lappend parent groups $group
            lset stack end $parent
        } elseif {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $line -> name value]
                || [regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name value]} {
            set group [lindex $stack end]
            dict set group attributes $name [string trim $value {" }]
            lset stack end $group
        } else {
            error "$file line $number: can't read '[string trim $line]'"
        }
    }
    if {[llength $stack] != 1} {
        error "$file ends inside a group"
    }
    return [lindex $stack 0]
}

proc groups {group type} {
    set found {}
    foreach child [dict get $group groups] {
        if {[dict get $child type] eq $type} {
            lappend found $child
        }
    }
    return $found
}

proc attribute {group name} {
    if {![dict exists $group attributes $name]} {
        error "[dict get $group type] [dict get $group name] has no $name"
    }
    return [dict get $group attributes $name]
}

proc numbers {text} {
    set values [lmap value [split [string map {\" ""} $text] ,] {string trim $value}]
    foreach value $values {
        if {![string is double -strict $value]} {
            error "'$value' is no number"
        }
    }
    return $values
}

# The one cell of a library, with its templates and its pins, bus members included.
proc liberty_cell {file} {
    set libraries [groups [read_liberty $file] library]
    if {[llength $libraries] != 1} {
        error "$file holds [llength $libraries] libraries"
    }
    set library [lindex $libraries 0]
    set cells [groups $library cell]
    if {[llength $cells] != 1} {
        error "$file holds [llength $cells] cells"
    }
    set templates [dict create]
    foreach template [groups $library lu_table_template] {
        dict set templates [dict get $template name] $template
    }
    set pins [dict create]
    set cell [lindex $cells 0]
    foreach pin [concat [groups $cell pin] {*}[lmap bus [groups $cell bus] {groups $bus pin}]] {
        dict set pins [dict get $pin name] $pin
    }
    return [dict create library $library cell $cell templates $templates pins $pins]
}

# A table's value at the reference point, interpolated linearly along each index and held at its ends.
proc interpolate {indices point values} {
    if {[llength $indices] == 0} {
        return [lindex $values 0]
    }
    set index [lindex $indices 0]
    set count [llength $index]
    set stride [expr {[llength $values] / $count}]
    if {$stride * $count != [llength $values]} {
        error "a table of [llength $values] values has an index of $count"
    }
    set rows {}
    for {set row 0} {$row < $count} {incr row} {
        set first [expr {$row * $stride}]
        lappend rows [interpolate [lrange $indices 1 end] [lrange $point 1 end] \
            [lrange $values $first [expr {$first + $stride - 1}]]]
    }
    set x [lindex $point 0]
    if {$count == 1 || $x <= [lindex $index 0]} {
        return [lindex $rows 0]
    }
    set at 1
    while {$at < $count - 1 && $x > [lindex $index $at]} {
        incr at
    }
    set x0 [lindex $index $at-1]
    set x1 [lindex $index $at]
    set share [expr {min(1.0, ($x - $x0) / ($x1 - $x0))}]
    return [expr {[lindex $rows $at-1] + $share * ([lindex $rows $at] - [lindex $rows $at-1])}]
}

proc table_value {model table} {
    global reference
    set template_name [dict get $table name]
    if {$template_name eq "scalar"} {
        return [lindex [numbers [attribute $table values]] 0]
    }
    if {![dict exists $model templates $template_name]} {
        error "no template $template_name"
    }
    set template [dict get $model templates $template_name]
    set indices {}
    set point {}
    foreach axis {1 2 3} {
        if {![dict exists $template attributes variable_$axis]} {
            break
        }
        set variable [attribute $template variable_$axis]
        if {![dict exists $reference $variable]} {
            error "no reference for $variable"
        }
        set index_attribute [expr {[dict exists $table attributes index_$axis] ? $table : $template}]
        lappend indices [numbers [attribute $index_attribute index_$axis]]
        lappend point [dict get $reference $variable]
    }
    return [interpolate $indices $point [numbers [attribute $table values]]]
}

# The late figure of a pin's arcs of one type from one clock, or with no related pin: the largest of the
# tables. Early arcs carry an sdf_cond and are left out.
proc late_figure {model pin_name type clock tables} {
    set worst ""
    foreach timing [groups [dict get $model pins $pin_name] timing] {
        if {[dict exists $timing attributes sdf_cond] || ![dict exists $timing attributes timing_type]
                || [attribute $timing timing_type] ne $type
                || ([dict exists $timing attributes related_pin] && [attribute $timing related_pin] ne $clock)} {
            continue
        }
        foreach table_type $tables {
            foreach table [groups $timing $table_type] {
                set value [table_value $model $table]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
        }
    }
    return $worst
}

# ABSTRACT
# Signal pins of the one macro with their directions.
proc lef_pins {file} {
    set macros 0
    set pins [dict create]
    set pin ""
    set number 0
    foreach line [split [read_text $file] \n] {
        incr number
        if {[regexp {^\s*MACRO\s+\S+\s*$} $line]} {
            incr macros
        } elseif {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
            set direction ""
            set use SIGNAL
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)\s*;} $line -> direction]} {
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)\s*;} $line -> use]} {
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            if {$direction eq ""} {
                error "$file line $number: pin $pin has no direction"
            }
            if {$use ni {POWER GROUND}} {
                dict set pins $pin [string tolower $direction]
            }
            set pin ""
        }
    }
    if {$macros != 1} {
        error "$file holds $macros macros"
    }
    if {$pin ne ""} {
        error "$file ends inside pin $pin"
    }
    if {[dict size $pins] == 0} {
        error "$file has no signal pins"
    }
    return $pins
}

# NETLIST
# Ports of the one module with their directions, buses by bit.
proc netlist_ports {file} {
    set modules 0
    set ports [dict create]
    foreach line [split [read_text $file] \n] {
        if {[string match "module *" [string trimleft $line]]} {
            incr modules
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction from to name]} {
            continue
        }
        if {$from eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
            dict set ports $name\[$bit\] $direction
        }
    }
    if {$modules != 1} {
        error "$file holds $modules modules"
    }
    if {[dict size $ports] == 0} {
        error "$file declares no ports"
    }
    return $ports
}

# COMPARISONS
proc pin_directions {model} {
    set pins [dict create]
    dict for {name pin} [dict get $model pins] {
        dict set pins $name [attribute $pin direction]
    }
    return $pins
}

proc differences {expected found} {
    set missing {}
    set extra {}
    set turned {}
    foreach name [lsort -dictionary [dict keys $expected]] {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne [dict get $expected $name]} {
            lappend turned $name
        }
    }
    foreach name [lsort -dictionary [dict keys $found]] {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    set text {}
    foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
        if {[llength $names]} {
            lappend text "$label [first_few $names]"
        }
    }
    return [join $text "; "]
}

# The fast corner against the slow one, pin by pin, for the pins of a stream with arcs of one type.
proc compare_corners {revision item models pattern clock type tables label} {
    lassign $models slow fast
    set pins [lsort -dictionary -unique [lsearch -all -inline \
        [concat [dict keys [dict get $slow pins]] [dict keys [dict get $fast pins]]] $pattern]]
    set compared 0
    set missing {}
    set slower {}
    set worst(slow) ""
    set worst(fast) ""
    set least ""
    foreach pin $pins {
        foreach corner {slow fast} {
            set model [set $corner]
            set figure($corner) [expr {[dict exists $model pins $pin] ? [late_figure $model $pin $type $clock $tables] : ""}]
        }
        if {$figure(slow) eq "" && $figure(fast) eq ""} {
            continue
        }
        if {$figure(slow) eq "" || $figure(fast) eq ""} {
            lappend missing $pin
            continue
        }
        incr compared
        if {$figure(fast) >= $figure(slow)} {
            lappend slower $pin
        }
        if {$least eq "" || $figure(slow) - $figure(fast) < $least} {
            set least [expr {$figure(slow) - $figure(fast)}]
            set least_pin $pin
        }
        foreach corner {slow fast} {
            if {$worst($corner) eq "" || $figure($corner) > $worst($corner)} {
                set worst($corner) $figure($corner)
                set worst_pin($corner) $pin
            }
        }
    }
    if {$compared == 0} {
        report FAIL "$revision $item" "no $type arcs from $clock on $pattern"
        return
    }
    set figures [format "%s slow %.1f ps (%s), fast %.1f ps (%s), %d %s, least gap %.1f ps (%s)" $label \
        $worst(slow) $worst_pin(slow) $worst(fast) $worst_pin(fast) $compared \
        [expr {$compared == 1 ? "pin" : "pins"}] $least $least_pin]
    if {[llength $missing]} {
        report FAIL "$revision $item" "$figures; arcs at one corner only: [first_few $missing]"
    } elseif {[llength $slower]} {
        report FAIL "$revision $item" "$figures; fast not below slow: [first_few $slower]"
    } else {
        report PASS "$revision $item" $figures
    }
}

# CHECKS
if {$argc == 0} {
    puts "usage: tclsh scripts/check_views.tcl VIEWS_DIR ..."
    exit 2
}
foreach folder $argv {
    set revision [file tail [file dirname [file normalize $folder]]]
    set models {}
    array unset model

    item "$revision files" {
        set empty {}
        foreach name {clu.lef clu.sdc clu_slow.lib clu_fast.lib clu.v clu.gds clu_slow.spef clu_fast.spef} {
            if {![file isfile $folder/$name] || [file size $folder/$name] == 0} {
                lappend empty $name
            }
        }
        judge [expr {[llength $empty] == 0}] "$revision files" \
            [expr {[llength $empty] ? "missing or empty: [join $empty {, }]" : "eight views in $folder"}]
    }

    item "$revision models" {
        foreach corner {slow fast} {
            set model($corner) [liberty_cell $folder/clu_$corner.lib]
        }
        set models [list $model(slow) $model(fast)]
        foreach corner {slow fast} {
            set library [dict get $model($corner) library]
            set condition($corner) [format "%s %s V %s C" [dict get $library name] [attribute $library nom_voltage] \
                [attribute $library nom_temperature]]
            set cell_name($corner) [dict get $model($corner) cell name]
        }
        set faults {}
        foreach corner {slow fast} {
            if {$cell_name($corner) ne "clu" || [dict get $model($corner) library name] ne "clu_$corner"} {
                lappend faults "$corner holds cell $cell_name($corner) in [dict get $model($corner) library name]"
            }
        }
        if {[attribute [dict get $model(fast) library] nom_voltage] <= [attribute [dict get $model(slow) library] nom_voltage]} {
            lappend faults "fast supply not above slow"
        }
        judge [expr {[llength $faults] == 0}] "$revision models" \
            "$condition(slow), $condition(fast)[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
    }

    item "$revision pins" {
        set ports [netlist_ports $folder/clu.v]
        set faults {}
        foreach {label pins} [list "slow model" [pin_directions $model(slow)] "fast model" \
                [pin_directions $model(fast)] abstract [lef_pins $folder/clu.lef]] {
            set text [differences $ports $pins]
            if {$text ne ""} {
                lappend faults "$label: $text"
            }
        }
        judge [expr {[llength $faults] == 0}] "$revision pins" \
            [expr {[llength $faults] ? [join $faults " | "] : "[dict size $ports] ports alike in netlist, models and abstract"}]
    }

    item "$revision clock-out" {
        if {[llength $models] != 2} {
            error "no models"
        }
        compare_corners $revision clock-out $models rec_* clk rising_edge {cell_rise cell_fall} "record clock to output"
    }

    # Setup at a port is its data path less the clock insertion, and both shrink at the fast corner. On the
    # control inputs, whose paths are short, the two nearly cancel, so only the cell data is compared.
    item "$revision setup" {
        if {[llength $models] != 2} {
            error "no models"
        }
        compare_corners $revision setup $models cell_data* clk setup_rising {rise_constraint fall_constraint} "cell input setup"
    }

    item "$revision latency" {
        if {[llength $models] != 2} {
            error "no models"
        }
        compare_corners $revision latency $models clk clk max_clock_tree_path {cell_rise cell_fall} "clock insertion"
    }

    item "$revision period" {
        if {[llength $models] != 2} {
            error "no models"
        }
        compare_corners $revision period $models clk clk minimum_period {rise_constraint fall_constraint} \
            "minimum period"
    }
}
finish "Hand-off views"
