package require json

proc fail {message} {
    puts "hold_min_rc: $message"
    exit 1
}

# INPUTS
# HOLD_RUN is a sign-off run folder, HOLD_LAYOUT the routed layout that it timed, HOLD_MODE one of its modes.
# HOLD_FACTOR scales every R and C of the run's fast-corner parasitics, and 1.00 times them as they are.
foreach name {HOLD_RUN HOLD_LAYOUT HOLD_MODE HOLD_OUT} {
    if {![info exists env($name)]} {
        fail "set $name"
    }
}
set run_dir [file normalize $env(HOLD_RUN)]
set layout [file normalize $env(HOLD_LAYOUT)]
set mode $env(HOLD_MODE)
set out_dir [file normalize $env(HOLD_OUT)]
set factor 1.00
if {[info exists env(HOLD_FACTOR)]} {
    set factor $env(HOLD_FACTOR)
}
set derates {0.85 0.72 0.70 0.49}
if {[info exists env(HOLD_DERATES)]} {
    set derates $env(HOLD_DERATES)
}
if {![string is double -strict $factor] || $factor <= 0} {
    fail "HOLD_FACTOR $factor is not a positive number"
}
set nominal [expr {$factor == 1.0}]
set corner FF
set tolerance_ps 1.0
set listed 10
set started [clock seconds]
set scaler [file join [file dirname [file normalize [info script]]] scale_spef.py]
file mkdir $out_dir

source [file join [file dirname [file normalize [info script]]] run_settings.tcl]

set timing_script $run_dir/timing/$mode/$corner/sta.tcl
if {![file exists $timing_script]} {
    fail "no $corner timing of mode $mode in $run_dir"
}
set libraries [run_setting $timing_script libs]
set constraints [run_setting $timing_script sdc]
set variables [run_setting $timing_script vars]
set run_spef [run_setting $timing_script spef]
set root [run_setting $timing_script root]
set lefs [run_setting $run_dir/layout/export.tcl lefs]
if {[dict get $variables SIGNOFF_ROLE] ne "fast"} {
    fail "corner $corner of $run_dir is not the fast one"
}

set figure hold_slack_${mode}_${corner}_ns
set report [json::json2dict [read_text $run_dir/report.json]]
if {![dict exists $report figures $figure]} {
    fail "$run_dir/report.json has no $figure"
}
set recorded_ps [expr {[dict get $report figures $figure] * 1e3}]

# PARASITICS
# A scaled copy is renamed into place whole, because both modes may ask for it at once.
if {$nominal} {
    set spef $run_spef
} else {
    set spef $out_dir/[file rootname [file tail $run_spef]]_x$factor.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $run_spef]} {
        exec python3 $scaler $factor $run_spef $spef.[pid] >@ stdout 2>@ stderr
        file rename -force $spef.[pid] $spef
    }
}

# DESIGN
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
if {[file extension $layout] eq ".odb" && ![catch {read_db $layout}]} {
    puts "hold_min_rc: read $layout"
} else {
    # The router's database has a newer schema than this timer reads, so the DEF written beside it is
    # read instead, as the sign-off run does.
    set def [file rootname $layout].def
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def
    puts "hold_min_rc: read $def"
}
read_spef $spef

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks with the
# parasitics loaded now. A scaled copy is therefore read before the SDC, never swapped in after it.
set ::clock_tree_built 1
dict for {name value} $variables {
    set ::$name $value
    set env($name) $value
}
cd $root
foreach file $constraints {
    source $file
}
cd $out_dir
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals before its port loads are set, and the timer keeps the reduced wire
# models that it made then. Reading the parasitics again drops them.
read_spef $spef

# MEASURES
set table [open $out_dir/${mode}_$factor.tsv w]
puts $table [join {mode method factor worst_hold_ps violating_endpoints hold_tns_ps} \t]
set endpoints [open $out_dir/${mode}_${factor}_endpoints.tsv w]
puts $endpoints [join {mode method factor slack_ps endpoint startpoint} \t]

proc measure {method factor} {
    global mode listed table endpoints
    set worst_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
    set violating [sta::endpoint_violation_count min]
    set tns_ps [expr {[sta::total_negative_slack_cmd min] * 1e12}]
    puts $table [join [list $mode $method $factor [format %.2f $worst_ps] $violating [format %.1f $tns_ps]] \t]
    flush $table
    puts [format "hold_min_rc: %-10s %-7s %-5s worst %8.2f ps  violating %6d  tns %10.1f ps (%d s)" \
        $mode $method $factor $worst_ps $violating $tns_ps [expr {[clock seconds] - $::started}]]

    set seen {}
    foreach end [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count [expr {4 * $listed}] \
                     -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        if {[dict exists $seen $pin]} continue
        dict set seen $pin 1
        set start [get_full_name [get_property $end startpoint]]
        puts $endpoints [join [list $mode $method $factor [format %.2f [expr {[$end slack] * 1e12}]] $pin $start] \t]
        if {[dict size $seen] == $listed} break
    }
    flush $endpoints
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
        > $::out_dir/${mode}_${method}_$factor.rpt
    return $worst_ps
}

if {!$nominal} {
    measure spef $factor
    puts "hold_min_rc: $mode at $factor done in [expr {[clock seconds] - $started}] s"
    exit 0
}

# BASELINE
set baseline_ps [measure nominal 1.00]
if {abs($baseline_ps - $recorded_ps) > $tolerance_ps} {
    fail [format "nominal worst hold %.2f ps differs from the %.2f ps that %s records" \
        $baseline_ps $recorded_ps $run_dir/report.json]
}
puts [format "hold_min_rc: nominal worst hold %.2f ps matches the run's %.2f ps" $baseline_ps $recorded_ps]

# NET DERATE
# Every net delay, clock and data, early and late, is scaled on top of the SDC's own derates, read back
# from the timer. Cell delays keep their nominal loads and the port budgets their nominal register.
write_sdc -no_timestamp $out_dir/$mode.sdc
set net_derate [dict create early 1.0 late 1.0]
foreach line [split [read_text $out_dir/$mode.sdc] \n] {
    if {[regexp {^set_timing_derate (?:-net_delay )?-(early|late) ([0-9.eE+-]+)$} $line -> side value]} {
        dict set net_derate $side $value
    }
}
foreach derate $derates {
    set_timing_derate -net_delay -early [expr {[dict get $net_derate early] * $derate}]
    set_timing_derate -net_delay -late [expr {[dict get $net_derate late] * $derate}]
    measure derate $derate
}

close $table
close $endpoints
puts "hold_min_rc: $mode nominal done in [expr {[clock seconds] - $started}] s"
