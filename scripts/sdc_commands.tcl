# Commands of an SDC, continued lines joined and comments left out.
proc sdc_commands {file} {
    set commands {}
    set pending ""
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        regsub {\s*;#.*$} $line "" line
        if {$pending eq "" && ([string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#")} {
            continue
        }
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1] " "
            continue
        }
        append pending $line
        lappend commands [regsub -all {\s+} [string trim $pending] " "]
        set pending ""
    }
    return $commands
}
