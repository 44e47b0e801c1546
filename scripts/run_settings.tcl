proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# The run's own scripts name what it read. Each such line is 'set ::so::NAME VALUE'. The caller defines fail.
proc run_setting {script name} {
    foreach line [split [read_text $script] \n] {
        if {[regexp "^set ::so::$name (.*)\$" $line -> value]} {
            if {[regexp {^\[list (.*)\]$} $value -> items]} {
                return $items
            }
            return [lindex $value 0]
        }
    }
    fail "$script sets no $name"
}

# A run's libraries of one corner in function mode, and a layout: a DEF with the run's technology views, or
# a database. Returns the run's constraint files and the folder that they are read from. CLASS_ROOT names
# another checkout to read the constraints from, for a run made in a clone that is gone.
proc read_run_layout {run_dir corner layout} {
    set timing_script $run_dir/timing/func/$corner/sta.tcl
    if {![file exists $timing_script]} {
        fail "no $corner timing of mode func in $run_dir"
    }
    suppress_message STA 1212
    foreach library [run_setting $timing_script libs] {
        read_liberty $library
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        foreach lef [run_setting $run_dir/layout/export.tcl lefs] {
            read_lef $lef
        }
        read_def $layout
    }
    set constraints [run_setting $timing_script sdc]
    set root [run_setting $timing_script root]
    if {[info exists ::env(CLASS_ROOT)]} {
        set checkout [file normalize $::env(CLASS_ROOT)]
        set constraints [lmap file $constraints {string map [list $root $checkout] $file}]
        set root $checkout
    }
    return [list $constraints $root]
}
