# Usage: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR THREADS SDC EFFORT
lassign $argv design_json out_dir threads sdc effort

# DESIGN DESCRIPTION
# The interpreter has no JSON package, so the few keys needed are read with a small parser.
proc json_value {text index_var} {
    upvar $index_var i
    regexp -start $i -indices {\S} $text at
    set i [lindex $at 0]
    switch -- [string index $text $i] {
        "\{" {
            set result [dict create]
            incr i
            while 1 {
                regexp -start $i -indices {\S} $text at
                set i [lindex $at 0]
                if {[string index $text $i] eq "\}"} { incr i; return $result }
                if {[string index $text $i] eq ","} { incr i; continue }
                set key [json_value $text i]
                regexp -start $i -indices {:} $text at
                set i [expr {[lindex $at 0] + 1}]
                dict set result $key [json_value $text i]
            }
        }
        "\[" {
            set result {}
            incr i
            while 1 {
                regexp -start $i -indices {\S} $text at
                set i [lindex $at 0]
                if {[string index $text $i] eq "\]"} { incr i; return $result }
                if {[string index $text $i] eq ","} { incr i; continue }
                lappend result [json_value $text i]
            }
        }
        "\"" {
            regexp -start $i -indices {"((?:[^"\\]|\\.)*)"} $text whole inner
            set i [expr {[lindex $whole 1] + 1}]
            return [string map {\\\" \" \\\\ \\ \\/ /} [string range $text {*}$inner]]
        }
        default {
            regexp -start $i -indices {[^\s,\]\}]+} $text at
            set i [expr {[lindex $at 1] + 1}]
            return [string range $text {*}$at]
        }
    }
}

set channel [open $design_json]
set position 0
set design [json_value [read $channel] position]
close $channel
set top [dict get $design top]

# LIBRARIES
# LVT comes first: it gives the time unit (ps) and the flops and clock cells. RVT is read only for the clock
# gate that the RTL instantiates and for the port driver that the constraints name; it is barred below.
# The SRAMs' Liberty is in ns and must come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, and the layout swaps every DFFHQN for SDFH, so scan flops stay out here.
# SLVT is allowed but priced high, to keep it well under its share of cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_layout_estimate -figures {leak_price 0.3}
set_thread_count $threads

# REGISTERS
# Registers keep their names and values, so that the RTL check can pair them and the layout can find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach dir [expr {[dict exists $design inc] ? [dict get $design inc] : {}}] {
    read_rtl -include $dir
}
read_rtl -top $top -ignore_assertions {*}[dict get $design files]
link_design $top

# Clock gates instantiated in the RTL stay, also where an enable is constant in some configuration.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# BUILD
# High effort spends the slack that the clock leaves on area. Unknowns stay as at medium effort, where high
# would switch to proved. Medium is the command that the speed grade's layout was built with.
file mkdir $out_dir
if {$effort eq "medium"} {
    synthesize -stages $out_dir/stages
} else {
    synthesize -effort $effort -unknowns keep -stages $out_dir/stages
}
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
