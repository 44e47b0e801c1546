lassign $argv mode out_dir
if {$mode ni {four-state two-state} || $out_dir eq ""} {
    puts stderr "usage: tclsh scripts/cell_models.tcl four-state|two-state OUT_DIR"
    exit 2
}

# KIT MODELS
# The kit ships behavioural models for its regular threshold cells only. The low and super-low threshold
# cells get wrappers of the same function around them.
set kit_dir $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set kit_files {}
foreach group {AO OA SIMPLE INVBUF SEQ} {
    set found [glob -nocomplain $kit_dir/asap7sc7p5t_${group}_RVT_TT_*.v]
    if {[llength $found] != 1} {
        puts stderr "no single $group model file in $kit_dir"
        exit 1
    }
    lappend kit_files [lindex $found 0]
}
lappend kit_files $kit_dir/empty.v

proc is_sequential {name} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]
}

# Module name, port order and directions of every module in a file.
proc read_modules {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set modules {}
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {(?w)^module\s+(\w+)(.*)$} $chunk -> name body]} {
            continue
        }
        set ports {}
        regexp {^\(([^)]*)\)} [string trim $body] -> ports
        set ports [lmap port [split $ports ,] {string trim $port}]
        set directions {}
        foreach {line direction names} [regexp -all -inline {(?w)^\s*(input|output)\s+(?:reg\s+)?([^;]*);} $body] {
            foreach port [split $names ,] {
                dict set directions [string trim $port] $direction
            }
        }
        dict set modules $name [list $ports $directions]
    }
    return $modules
}

proc declarations {ports directions} {
    set lines {}
    foreach port $ports {
        lappend lines "    [dict get $directions $port] $port;"
    }
    return $lines
}

# TWO-STATE SEQUENTIAL MODELS
# The kit's flops and latches are UDP tables, on which Verilator lets a flop see its neighbour's new value
# in the same edge. These cells are modelled here by their Liberty function instead.
proc sequential_model {name ports directions} {
    set lines [list "module $name ([join $ports {, }]);"]
    set output [lindex $ports 0]
    foreach port $ports {
        if {$port eq $output} {
            lappend lines "    output reg $port;"
        } else {
            lappend lines "    input $port;"
        }
    }
    switch -regexp -matchvar match -- $name {
        {^SDF(H|L)} {
            set edge [expr {[lindex $match 1] eq "H" ? "posedge" : "negedge"}]
            lappend lines "    always @($edge CLK) $output <= ~(SE ? SI : D);"
        }
        {^DFF(H|L)QN} {
            set edge [expr {[lindex $match 1] eq "H" ? "posedge" : "negedge"}]
            lappend lines "    always @($edge CLK) $output <= ~D;"
        }
        {^DFF(H|L)Q} {
            set edge [expr {[lindex $match 1] eq "H" ? "posedge" : "negedge"}]
            lappend lines "    always @($edge CLK) $output <= D;"
        }
        {^DFFASRHQN} {
            lappend lines "    always @(posedge CLK or negedge RESETN or negedge SETN)"
            lappend lines "        if (!RESETN) $output <= 1'b1;"
            lappend lines "        else if (!SETN) $output <= 1'b0;"
            lappend lines "        else $output <= ~D;"
        }
        {^DHL} {
            lappend lines "    always @(*) if (CLK) $output = D;"
        }
        {^DLL} {
            lappend lines "    always @(*) if (!CLK) $output = D;"
        }
        {^ICG} {
            set lines [list "module $name ([join $ports {, }]);" \
                "    output GCLK;" "    input ENA, SE, CLK;" "    reg open;" \
                "    always @(*) if (!CLK) open = ENA | SE;" \
                "    assign GCLK = CLK & open;"]
        }
        default {
            error "no model for $name"
        }
    }
    lappend lines "endmodule"
    return $lines
}

# OUTPUT
file mkdir $out_dir
set lines [list {`timescale 1ns/10ps}]
set used_files {}
foreach file $kit_files {
    set sequential_file [string match *_SEQ_* [file tail $file]]
    if {!($sequential_file && $mode eq "two-state")} {
        lappend used_files $file
    }
    dict for {name shape} [read_modules $file] {
        lassign $shape ports directions
        if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
            continue
        }
        foreach suffix {R L SL} {
            set cell ${base}_ASAP7_75t_$suffix
            if {$mode eq "two-state" && [is_sequential $name]} {
                lappend lines {*}[sequential_model $cell $ports $directions]
            } elseif {$suffix ne "R"} {
                if {[llength $ports] == 0} {
                    lappend lines "module $cell;" "endmodule"
                    continue
                }
                lappend lines "module $cell ([join $ports {, }]);"
                lappend lines {*}[declarations $ports $directions]
                set connections [lmap port $ports {format ".%s(%s)" $port $port}]
                lappend lines "    $name kit_cell ([join $connections {, }]);" "endmodule"
            }
        }
    }
}

set channel [open $out_dir/cells.v w]
puts $channel [join $lines \n]
close $channel
lappend used_files [file normalize $out_dir/cells.v]
set channel [open $out_dir/cells.f w]
puts $channel [join $used_files \n]
close $channel
