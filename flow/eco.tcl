source flow/common.tcl
set clock_tree_built 1
open_corner_stage final/$design_name
set build_dir build/eco
set final_dir $build_dir/final
file mkdir $final_dir

begin_change

# REGISTERS BY NAME
# Register names as synthesis writes them, without the cell-type suffix.
set registers [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$.*$} [plain_name $inst] ""] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the frozen database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[plain_name $inst]/$pin is not connected"
    }
    return $net
}

proc q_bar {name} {
    return [pin_net [register $name] QN]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# NEW CELLS
# A gate gets the next name and a new output net; a register gets the name that synthesis gives it.
set eco_cells {}
set eco_count 0

proc add_cell {master name pins} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "can't create $name ($master)"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_cells $inst
    return $inst
}

proc gate {master args} {
    set name eco_[incr ::eco_count]
    set net [odb::dbNet_create [block] ${name}_y]
    add_cell $master $name [list {*}$args Y $net]
    return $net
}

proc add_register {name suffix {d ""}} {
    set inst [add_cell SDFHx1_ASAP7_75t_L [string map {[ \\[ ] \\]} $name]$suffix [expr {$d eq "" ? {} : [list D $d]}]]
    set net [odb::dbNet_create [block] [string map {[ _ ] _ . _} $name]_qn]
    [$inst findITerm QN] connect $net
    dict set ::registers $name $inst
    return $net
}

# GATE ENABLES
# The window strobe reaches the tile gates' enables through buffers, inverters and the enable logic. Every
# gate of that logic now takes the strobe gated by the all-clear register, in the polarity it took before.
# A gate that also drives other logic is copied for the tile gates, and the original keeps its loads.
set window_register [register u_sequencer.window_en]
set window_polarity [dict create]
set pending [list [list [pin_net $window_register QN] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net polarity
    set pending [lrange $pending 1 end]
    dict set window_polarity $net $polarity
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
            set out [pin_net [$iterm getInst] Y]
            lappend pending [list $out [expr {[string match INV* $master] ? !$polarity : $polarity}]]
        }
    }
}

set enables {}
set snapshot_gates 0
foreach inst [[block] getInsts] {
    if {[regexp $array_gate_pattern [plain_name $inst]] && [string match ICG* [[$inst getMaster] getName]]} {
        if {[string match *.u_gate.* [plain_name $inst]]} {
            lappend enables [$inst findITerm ENA]
        } else {
            incr snapshot_gates
        }
    }
}
if {[llength $enables] == 0 || [llength $enables] != $snapshot_gates} {
    error "found [llength $enables] tile gates and $snapshot_gates snapshot gates"
}

# combinational cells behind the enables, up to registers, ports and macros
set cone [dict create]
set pending [lmap iterm $enables {driver [$iterm getNet]}]
while {[llength $pending]} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$iterm eq ""} {
        continue
    }
    set inst [$iterm getInst]
    if {[dict exists $cone $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set cone $inst 1
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [driver [$input getNet]]
        }
    }
}

# the cells of that cone that the strobe reaches, beyond its own buffers
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}
set reached [dict create]
set changed 1
while {$changed} {
    set changed 0
    foreach inst [dict keys $cone] {
        if {[dict exists $reached $inst] || [dict exists $window_polarity [output_net $inst]]} {
            continue
        }
        foreach input [$inst getITerms] {
            set net [$input getNet]
            if {[$input isInputSignal] && $net ne "NULL"} {
                set source [driver $net]
                if {[dict exists $window_polarity $net] || ($source ne "" && [dict exists $reached [$source getInst]])} {
                    dict set reached $inst 1
                    set changed 1
                    break
                }
            }
        }
    }
}

# a reached cell is changed in place when all its loads are tile enables or cells changed in place
set enable_set [dict create]
foreach iterm $enables {
    dict set enable_set $iterm 1
}
set in_place $reached
set changed 1
while {$changed} {
    set changed 0
    foreach inst [dict keys $in_place] {
        foreach load [[output_net $inst] getITerms] {
            if {[$load isOutputSignal] || [dict exists $enable_set $load] || [dict exists $in_place [$load getInst]]} {
                continue
            }
            dict unset in_place $inst
            set changed 1
            break
        }
    }
}

# the gated strobe in both polarities
set all_clear [gate INVx1_ASAP7_75t_L A [q_bar u_label_array.all_clear_q]]
set gated(0) [gate OR2x2_ASAP7_75t_L A [pin_net $window_register QN] B $all_clear]
set gated(1) [gate INVx2_ASAP7_75t_L A $gated(0)]

set copies [dict create]
foreach inst [dict keys $reached] {
    if {![dict exists $in_place $inst]} {
        set copy [add_cell [[$inst getMaster] getName] eco_[incr eco_count] {}]
        [$copy findITerm Y] connect [odb::dbNet_create [block] [$copy getName]_y]
        dict set copies $inst $copy
    }
}
proc gated_input {net} {
    if {[dict exists $::window_polarity $net]} {
        return $::gated([dict get $::window_polarity $net])
    }
    set source [driver $net]
    if {$source ne "" && [dict exists $::copies [$source getInst]]} {
        return [output_net [dict get $::copies [$source getInst]]]
    }
    return $net
}
foreach inst [dict keys $reached] {
    set target [expr {[dict exists $copies $inst] ? [dict get $copies $inst] : $inst}]
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set net [gated_input [$input getNet]]
            set pin [$target findITerm [[$input getMTerm] getName]]
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
            }
        }
    }
}
foreach iterm $enables {
    set net [gated_input [$iterm getNet]]
    if {$net ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "Gate enables: [dict size $reached] cells reached by the strobe, [dict size $in_place] changed in place,\
    [dict size $copies] copied"

# CONVERGING ITERATION
# All-clear in cycle c holds the flags of iteration c - 61 (B = 48): its low five bits are the counter's
# plus 3. The first such cycle from the window's first cycle (60) on with all-clear set is captured. The
# constants hold for six eta rows, four tiles a row.
if {[llength $enables] != 24} {
    error "the iteration logic is written for six eta rows, and the array has [llength $enables] tiles"
}
for {set bit 0} {$bit < 7} {incr bit} {
    set cycle_bar($bit) [q_bar u_sequencer.front_cycle_q\[$bit\]]
}
set number(0) $cycle_bar(0)
set number(1) [gate XNOR2x1_ASAP7_75t_L A $cycle_bar(1) B $cycle_bar(0)]
set carry_1 [gate NAND2x1_ASAP7_75t_L A $cycle_bar(1) B $cycle_bar(0)]
set number(2) [gate XNOR2x1_ASAP7_75t_L A $cycle_bar(2) B $carry_1]
set no_carry_2 [gate AO21x1_ASAP7_75t_L A1 $cycle_bar(1) A2 $cycle_bar(0) B $cycle_bar(2)]
set number(3) [gate XOR2x1_ASAP7_75t_L A $cycle_bar(3) B $no_carry_2]
set no_carry_3 [gate OR2x2_ASAP7_75t_L A $cycle_bar(3) B $no_carry_2]
set number(4) [gate XOR2x1_ASAP7_75t_L A $cycle_bar(4) B $no_carry_3]

set below_60 [gate OR4x1_ASAP7_75t_L A $cycle_bar(5) B $cycle_bar(4) C $cycle_bar(3) D $cycle_bar(2)]
set from_60 [gate NAND2x1_ASAP7_75t_L A $cycle_bar(6) B $below_60]
set front_clear [gate NOR2x1_ASAP7_75t_L A [q_bar u_sequencer.front_q] B [q_bar u_label_array.all_clear_q]]

# The capture register feeds back, so its registers come first with their inputs joined below.
for {set bit 0} {$bit < 5} {incr bit} {
    set capture($bit) [add_register u_sequencer.quiet_iteration\[$bit\] {$_DFFE_PP_}]
}
set empty [gate AND5x1_ASAP7_75t_L A $capture(0) B $capture(1) C $capture(2) D $capture(3) E $capture(4)]
set quiet_first [gate AND3x1_ASAP7_75t_L A $from_60 B $empty C $front_clear]
set region_start [q_bar u_stream_in.region_start]
for {set bit 0} {$bit < 5} {incr bit} {
    set taken [gate NAND2x1_ASAP7_75t_L A $quiet_first B $number($bit)]
    set iteration($bit) [gate NAND2x1_ASAP7_75t_L A $taken B $capture($bit)]
    set d [gate AND2x2_ASAP7_75t_L A $region_start B $iteration($bit)]
    [[register u_sequencer.quiet_iteration\[$bit\]] findITerm D] connect $d
}

# region context, loaded at the snapshot
set snapshot_bar [q_bar u_sequencer.snapshot]
set snapshot [gate INVx1_ASAP7_75t_L A $snapshot_bar]
for {set bit 0} {$bit < 5} {incr bit} {
    set context($bit) [add_register u_summer.ctx_iteration\[$bit\] {$_DFFE_PP_}]
    set held [gate INVx1_ASAP7_75t_L A $context($bit)]
    set d [gate AO22x1_ASAP7_75t_L A1 $snapshot A2 $iteration($bit) B1 $snapshot_bar B2 $held]
    [[register u_summer.ctx_iteration\[$bit\]] findITerm D] connect $d
}

# record field, cleared by the core reset and between records
set reset_bar [q_bar u_core_reset_sync.stage2]
set send_bar [q_bar u_summer.send_valid]
for {set bit 0} {$bit < 5} {incr bit} {
    set d [gate NOR3x1_ASAP7_75t_L A $reset_bar B $send_bar C $context($bit)]
    set field [add_register u_summer.rec_iteration\[$bit\] {$_SDFF_PP0_} $d]
    set port_net [[[block] findBTerm rec_data\[$bit\]] getNet]
    set tie [driver $port_net]
    if {$tie eq "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        error "rec_data\[$bit\] is not tied low in the frozen database"
    }
    odb::dbInst_destroy [$tie getInst]
    set value [gate INVx1_ASAP7_75t_L A $field]
    add_cell BUFx2_ASAP7_75t_L eco_output_$bit [list A $value Y $port_net]
}

# REVISION
# The ID word's select joins bit 9 of the read data and leaves bit 8. In bit 8 it is one input of an AND of
# the inverted terms, which loses that input; in bit 9 the same AND gets it through a gate of its own.
set select_bar [q_bar u_regs.g_select\[0\].g_mapped.hit]
set path {}
set found ""
set pending [list [list [driver [pin_net [register u_regs.bus_rdata\[8\]] D]] {}]]
while {$found eq "" && [llength $pending]} {
    lassign [lindex $pending 0] iterm path
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
        continue
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            if {[$input getNet] eq $select_bar} {
                set found $input
                break
            }
            set source [driver [$input getNet]]
            if {$source ne "" && [llength $path] < 4} {
                lappend pending [list $source [concat $path [[$input getMTerm] getName]]]
            }
        }
    }
}
if {$found eq ""} {
    error "the ID select does not reach bit 8 of the read data"
}
set and_8 [$found getInst]
if {![regexp {^AND(\d)x(\d)_} [[$and_8 getMaster] getName] -> width strength] || $width < 3} {
    error "the ID select enters bit 8 through [[$and_8 getMaster] getName]"
}
set pins {}
set names {A B C D E}
set position 0
foreach input [$and_8 getITerms] {
    if {[$input isInputSignal] && $input ne $found} {
        lappend pins [lindex $names $position] [$input getNet]
        incr position
    }
}
set out_8 [output_net $and_8]
set location [$and_8 getLocation]
odb::dbInst_destroy $and_8
set narrower [add_cell AND[expr {$width - 1}]x1_ASAP7_75t_L eco_[incr eco_count] [list {*}$pins Y $out_8]]
$narrower setLocation {*}$location
$narrower setPlacementStatus PLACED

# Bit 9 can take its read data on another pin of the register's input gate than bit 8, so its AND is the one
# at bit 8's depth that reads the select registers, directly or through one gate.
proc select_register {iterm} {
    return [expr {$iterm ne "" && [regexp {^u_regs\.g_select\[\d+\]\.g_mapped\.hit\$} [plain_name [$iterm getInst]]]}]
}

proc reads_select {inst} {
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set source [driver [$input getNet]]
        if {$source eq ""} {
            continue
        }
        if {[select_register $source]} {
            return 1
        }
        if {![[[$source getInst] getMaster] isSequential]} {
            foreach term [[$source getInst] getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL" && [select_register [driver [$term getNet]]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set level [list [driver [pin_net [register u_regs.bus_rdata\[9\]] D]]]
foreach pin $path {
    set next {}
    foreach iterm $level {
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set source [driver [$input getNet]]
                if {$source ne "" && ![[[$source getInst] getMaster] isSequential]} {
                    lappend next $source
                }
            }
        }
    }
    set level [lsort -unique $next]
}
set candidates {}
foreach iterm $level {
    set inst [$iterm getInst]
    if {[string match AND* [[$inst getMaster] getName]] && [reads_select $inst]} {
        lappend candidates $inst
    }
}
if {[llength $candidates] != 1} {
    error "bit 9 of the read data has [llength $candidates] ANDs of select terms at bit 8's depth"
}
set and_9 [lindex $candidates 0]
set out_9 [output_net $and_9]
set loads {}
foreach load [$out_9 getITerms] {
    if {[$load isInputSignal]} {
        lappend loads $load
    }
}
set with_select [gate AND2x2_ASAP7_75t_L A $out_9 B $select_bar]
foreach load $loads {
    $load disconnect
    $load connect $with_select
}

# SCAN AND CLOCK
# Each new register joins a register of the first revision that its own logic sits beside: the capture beside
# the cycle counter, the context copy beside the converged bit of the same context, and the record field
# beside the record's valid bit. It takes that register's site area, clock leaf and scan enable, and stands
# in front of it in its chain. Leaves near the logic keep the new clock wires short. The first trial took the
# nearest chain register instead, which put the context copy on the noise tables' write-data root leaf, 30 um
# away, and cost the scan paths on that leaf 3 ps of hold.
set anchors [dict create]
for {set bit 0} {$bit < 5} {incr bit} {
    dict set anchors u_sequencer.quiet_iteration\[$bit\] u_sequencer.front_cycle_q\[$bit\]
    dict set anchors u_summer.ctx_iteration\[$bit\] u_summer.ctx_converged
    dict set anchors u_summer.rec_iteration\[$bit\] u_summer.rec_valid
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set anchored [dict create]
dict for {name anchor_name} $anchors {
    set inst [register $name]
    set anchor [register $anchor_name]
    set clock [$anchor findITerm CLK]
    if {[$anchor findITerm SI] eq "NULL" || [$clock getNet] eq "NULL"
            || ![string match *clk_trunk* [[$clock getNet] getName]]} {
        error "$anchor_name is no chain register on a core clock leaf"
    }
    $inst setLocation {*}[location $anchor]
    $inst setPlacementStatus PLACED
    dict set anchored $inst 1

    [$inst findITerm CLK] connect [$clock getNet]
    [$inst findITerm SE] connect [pin_net $anchor SE]
    set scan_in [$anchor findITerm SI]
    set net [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [pin_net $inst QN]
    [$inst findITerm SI] connect $net
    puts "Register $name before [plain_name $anchor], leaf [[$clock getNet] getName]"
}
if {[dict size $anchored] != 15} {
    error "expected 15 new registers, found [dict size $anchored]"
}

# the other new cells start at the centre of what they connect to, those placed in the pass before included
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_cells {
        if {$inst eq $narrower || [dict exists $anchored $inst]} {
            continue
        }
        set others [neighbours $inst]
        if {[llength $others] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach other $others {
            lassign [location $other] x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]
        $inst setPlacementStatus PLACED
    }
}

foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            error "[plain_name $inst]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
puts "Late change: [llength $eco_cells] cells added"

# PLACE AND ROUTE THE CHANGE
# Cells of the first revision are held while the new ones take the nearest free sites, fillers giving way, and
# only the nets whose pins changed are routed again.
set new_cells [dict create]
foreach inst $eco_cells {
    dict set new_cells $inst 1
}
set held {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $inst]
            && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_connect
set result [finish_change]
puts "Change placed and routed: $result"
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# FILL AND FINAL VIEWS
filler_placement $fill_cells
global_connect
check_placement
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/$design_name.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $final_dir/${design_name}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/${design_name}_$corner.spef
}
report_stage eco
