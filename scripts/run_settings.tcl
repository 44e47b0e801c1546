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
