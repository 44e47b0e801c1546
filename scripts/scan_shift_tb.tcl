source scripts/targets.tcl
source scripts/check_common.tcl

# INPUTS
foreach name {NETLIST OUT} {
    if {![info exists env($name)]} {
        puts "SCAN FAIL: $name is not set"
        exit 1
    }
}
set settings_file [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
if {[catch {
    set settings [read_settings $settings_file]
    foreach lef [setting $settings lef_files] {
        read_lef $lef
    }
    read_verilog $env(NETLIST)
    link_design clu
} message]} {
    puts "SCAN FAIL: can't read $env(NETLIST): $message"
    exit 1
}
set block [ord::get_db_block]

# CHAINS
set lengths {}
set parities {}
set errors 0
for {set index 0} {$index < $target(scan_chains)} {incr index} {
    set chain [trace_chain $block $index]
    if {[dict get $chain error] ne ""} {
        puts "SCAN FAIL: [dict get $chain error]"
        incr errors
    }
    lappend lengths [llength [dict get $chain flops]]
    lappend parities [dict get $chain parity]
    puts [format "chain %2d  %3d flops  %s" $index [lindex $lengths end] \
        [expr {[dict get $chain parity] ? "inverting" : "not inverting"}]]
}
if {$errors} {
    exit 1
}

# PORTS
# Buses are collected from the bit-blasted ports of the netlist.
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
        dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [$bterm getIoType]
}

# TESTBENCH
# Every chain shifts a pseudo-random pattern twice its own length past its output. A bit enters at
# scan_in before a rising edge and leaves at scan_out after as many edges as the chain has flops.
set longest [tcl::mathfunc::max {*}$lengths]
set cycles [expr {2 * $longest + 16}]
set lines {}
lappend lines {`timescale 1ns/1ps} "module scan_shift_tb;"
dict for {name width} $widths {
    set kind [expr {[dict get $directions $name] eq "INPUT" ? "reg " : "wire"}]
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "    $kind $range$name;"
}
set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
lappend lines "" "    clu dut ([join $connections {, }]);" ""
lappend lines "    localparam integer CHAINS = $target(scan_chains);"
lappend lines "    localparam integer CYCLES = $cycles;"
lappend lines "    integer length \[0:CHAINS-1\];"
lappend lines "    reg parity \[0:CHAINS-1\];"
lappend lines "    reg \[CYCLES-1:0\] sent \[0:CHAINS-1\];"
lappend lines "    reg \[31:0\] pattern \[0:CHAINS-1\];"
lappend lines "    integer cycle, chain, errors, checked;"
lappend lines "    reg expected;" ""
lappend lines "    always #5 clk = ~clk;" "    always #5 pclk = ~pclk;" ""
lappend lines "    initial begin"
dict for {name width} $widths {
    if {[dict get $directions $name] eq "INPUT"} {
        lappend lines "        $name = 0;"
    }
}
lappend lines "        scan_en = 1;"
for {set index 0} {$index < $target(scan_chains)} {incr index} {
    lappend lines "        length\[$index\] = [lindex $lengths $index];"
    lappend lines "        parity\[$index\] = 1'b[lindex $parities $index];"
    lappend lines "        pattern\[$index\] = 32'h[format %08x [expr {(0x9e3779b9 * ($index + 1)) & 0xffffffff | 1}]];"
}
lappend lines {        errors = 0;}
lappend lines {        checked = 0;}
lappend lines {        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin}
lappend lines {            @(negedge clk);}
lappend lines {            for (chain = 0; chain < CHAINS; chain = chain + 1) begin}
lappend lines {                if (cycle >= length[chain]) begin}
lappend lines {                    expected = sent[chain][cycle - length[chain]] ^ parity[chain];}
lappend lines {                    checked = checked + 1;}
lappend lines {                    if (scan_out[chain] !== expected) begin}
lappend lines {                        errors = errors + 1;}
lappend lines {                        if (errors <= 10)}
lappend lines {                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);}
lappend lines {                    end}
lappend lines {                end}
lappend lines {                sent[chain][cycle] = pattern[chain][0];}
lappend lines {                scan_in[chain] = pattern[chain][0];}
lappend lines {                pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};}
lappend lines {            end}
lappend lines {        end}
lappend lines {        if (errors == 0 && checked > 0)}
lappend lines {            $display("SCAN PASS: %0d bits compared over %0d chains", checked, CHAINS);}
lappend lines {        else}
lappend lines {            $display("SCAN FAIL: %0d of %0d bits differ", errors, checked);}
lappend lines {        $finish;}
lappend lines {    end}
lappend lines {endmodule}

file mkdir $env(OUT)
set channel [open $env(OUT)/scan_shift_tb.sv w]
puts $channel [join $lines \n]
close $channel
