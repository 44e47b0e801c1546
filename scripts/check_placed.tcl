source scripts/check_common.tcl

# INPUTS
set settings_file [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "build/clu/placed.def"}]
if {[catch {
    set settings [read_settings $settings_file]
    foreach lef [setting $settings lef_files] {
        read_lef $lef
    }
    foreach lib [setting $settings lib_files] {
        read_liberty $lib
    }
    read_def $def_file
    set sdc_file [expr {[info exists env(SDC)] ? $env(SDC) : [setting $settings sdc_func]}]
} message]} {
    report FAIL inputs "can't read $def_file: $message"
    finish PLACED
}
set block [ord::get_db_block]

# CONSTRAINTS
# The functional constraints are read as the sign-off reads them, with ideal clocks and scan_en held low.
# Every warning of the reader counts, because a pattern that matches nothing is only a warning.
item constraints {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set log [utl::redirectStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
    if {$failed} {
        report FAIL constraints "$sdc_file stops: $message"
    } elseif {[llength $warnings]} {
        report FAIL constraints "[llength $warnings] warnings: [first_few $warnings]"
    } else {
        report PASS constraints "$sdc_file read without a warning"
    }
}

item "unconstrained" {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set log [utl::redirectStringEnd]
    set problems [regexp -all -inline -line {^Warning: .*$} $log]
    if {[llength $problems]} {
        report FAIL "unconstrained" [first_few $problems]
    } else {
        report PASS "unconstrained" "every endpoint constrained, every register clocked"
    }
}

# MACROS
item "macro placement" {
    set macros {}
    set wrong {}
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend wrong "[$inst getName] not placed"
        } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend wrong "[$inst getName] outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend wrong "[$inst getName] overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[catch {check_placement -verbose} message]} {
        lappend wrong "check_placement: $message"
    }
    if {[llength $macros] == 0} {
        report FAIL "macro placement" "no macros"
    } elseif {[llength $wrong]} {
        report FAIL "macro placement" [first_few $wrong]
    } else {
        report PASS "macro placement" "[llength $macros] macros placed in the core without overlap, placement legal"
    }
}

# SUPPLIES
item supplies {
    set unconnected {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$pins == 0} {
        report FAIL supplies "no supply pins"
    } elseif {[llength $unconnected]} {
        report FAIL supplies "[llength $unconnected] of $pins supply pins unconnected: [first_few $unconnected]"
    } else {
        report PASS supplies "$pins supply pins on their nets"
    }
}

finish PLACED
