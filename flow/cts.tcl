source flow/common.tcl
open_corner_stage placed

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

# Mean position of the instances of some pins, in um.
proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [to_um [expr {$x / $count}]] [to_um [expr {$y / $count}]]]
}

proc pin_names {iterms} {
    return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# One buffer ahead of some loads of a net; returns the buffer.
proc buffer_loads {cell iterms location name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_names $iterms]] -location $location \
        -buffer_name $name -net_name $name]
    return [[block] findInst [get_full_name $buffer]]
}

set clock_port [[block] findBTerm clk]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, far from the arrival at their registers. Their
# clock pins come off now and go on the register tree once it stands. Where a clock gate of its own drives an
# SRAM's clock pin (the low-power derivative), the gate stays on the pin and its clock input comes off instead.
set srams [instances_of fakeram7_*]
set sram_loads {}
set sram_gates {}
foreach inst $srams {
    set pin [$inst findITerm clk]
    set driver [driver_of [$pin getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        if {[llength [loads_of [$pin getNet]]] != 1} {
            error "the clock gate [$gate getName] drives more than the SRAM [$inst getName]"
        }
        lappend sram_gates $gate
        set load [$gate findITerm CLK]
    } else {
        set load $pin
    }
    $load disconnect
    lappend sram_loads $inst $load
}

# TILE GATES
# Each gate moves to the centre of the registers that it clocks and drives them through one leaf buffer beside
# it, so that every tile has the same two stages below the tree.
set gates {}
foreach gate [instances_of ICG*] {
    if {$gate ni $sram_gates} {
        lappend gates $gate
    }
}
foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _$gate_vt]]
    lassign [centre [loads_of [[$gate findITerm GCLK] getNet]]] x y
    $gate setLocation [to_dbu $x] [to_dbu $y]
}
detailed_placement

# Halves a set of loads across the longer side of their spread until no part holds more than a leaf may drive.
proc split_loads {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 $half-1] $size] [split_loads [lrange $sorted $half end] $size]]
}

# A gate outside the array clocks registers spread over its logic (an accumulator's 84 span the summer), so
# its loads share several leaf buffers.
set index 0
foreach gate $gates {
    set loads [loads_of [[$gate findITerm GCLK] getNet]]
    if {[regexp $array_gate_pattern [plain_name $gate]]} {
        set groups [list $loads]
        set leaf_buffer $gate_leaf_buffer
    } else {
        set groups [split_loads $loads $gate_leaf_loads]
        set leaf_buffer $group_leaf_buffer
    }
    foreach group $groups {
        buffer_loads $leaf_buffer $group [centre $group] clk_leaf_$index
        incr index
    }
}

# TRUNK
# From the corner pin to the centre of the array, a buffer every trunk step. The last one is the hub, from which
# the tree builder spreads along the band and to the tile gates. Gates outside the array (the derivative's
# accumulators) would pull the hub east of the array's centre, so only the array's gates place it.
set array_gates {}
foreach gate $gates {
    if {[regexp $array_gate_pattern [plain_name $gate]]} {
        lappend array_gates $gate
    }
}
lassign [centre [lmap gate $array_gates {$gate findITerm CLK}]] hub_x hub_y
set port_box [$clock_port getBBox]
set core [[block] getCoreArea]
set root_x [expr {min([to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]], [to_um [$core xMax]] - 2.0)}]
set root_y [expr {min([to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]], [to_um [$core yMax]] - 2.0)}]
set trunk_length [expr {abs($root_x - $hub_x) + abs($root_y - $hub_y)}]
set steps [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
set net [$clock_port getNet]
for {set step 0} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set location [list [expr {$root_x + ($hub_x - $root_x) * $share}] [expr {$root_y + ($hub_y - $root_y) * $share}]]
    set net [output_net [buffer_loads $trunk_buffer [loads_of $net] $location clk_trunk_$step]]
}
set hub $net
puts [format "Clock trunk: %d buffers over %.0f um to the array centre (%.1f, %.1f)" \
    [expr {$steps + 1}] $trunk_length $hub_x $hub_y]
detailed_placement

# TREE
# The builder balances the tile gates against the other registers, with the time behind each gate counted.
clock_tree_synthesis -clk_nets [list [$hub getName] pclk] -buf_list $clock_buffers -apply_ndr none \
    {*}$tree_tool_options
report_cts

# SRAMS ON THE REGISTER TREE
# Each macro's clock pin gets a buffer of its own beside the pin, fed from the net that feeds the ungated leaf
# buffer nearest to it. It is so a sibling of a leaf and sees the registers' arrival. The stage report compares
# it with the registers at its address pins. A macro's own clock gate takes the buffer's place and role.
set leaves {}
set pending [list $hub]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set below [output_net $inst]
        if {$sram_register_leaves} {
            # A leaf drives flip-flops alone. The walk goes on below every other buffer and passes the gates by,
            # since a buffer that also feeds a gate sits one gate stage early.
            set flops 1
            foreach load [loads_of $below] {
                set master [[$load getInst] getMaster]
                if {![$master isSequential] || [string match ICG* [$master getName]]} {
                    set flops 0
                }
            }
            if {$flops} {
                lappend leaves $inst
            } else {
                lappend pending $below
            }
        } elseif {[[[[lindex [loads_of $below] 0] getInst] getMaster] isSequential]} {
            lappend leaves $inst
        } else {
            lappend pending $below
        }
    }
}
set index 0
foreach {inst load} $sram_loads {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    lassign [$nearest getLocation] leaf_x leaf_y
    if {$sram_register_leaves} {
        puts [format "SRAM clock: %s on the input of leaf %s, %.1f um from the pin" [$inst getName] \
            [$nearest getName] [to_um $best]]
        if {[to_um $best] > $sram_leaf_reach} {
            error "the nearest register leaf of [$inst getName] is [format %.1f [to_um $best]] um away"
        }
    }
    set location [list [expr {round($pin_x + ($leaf_x - $pin_x) * $sram_buffer_share)}] \
        [expr {round($pin_y + ($leaf_y - $pin_y) * $sram_buffer_share)}]]
    if {$load eq $pin} {
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] clk_sram_$index]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create [block] clk_sram_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
    } else {
        set gate [$load getInst]
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        $gate setLocation {*}$location
        $gate setPlacementStatus PLACED
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        $load connect [[$nearest findITerm A] getNet]
    }
    incr index
}
detailed_placement

# CLOCK ROUTING RULE
# Trunk and tree nets above the leaves are routed at double spacing. The router keeps no wider clock wire on this
# kit: the cuts under a wide wire would have to be as wide, so it tapers them to the least width and drops their
# spacing as well.
create_ndr -name clock_spacing -spacing *2
set ruled 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set upper 1
    foreach iterm [loads_of $net] {
        if {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
            set upper 0
            break
        }
    }
    if {$upper && [llength [loads_of $net]]} {
        assign_ndr -ndr clock_spacing -net [$net getName]
        incr ruled
    }
}
puts "Clock nets at double spacing: $ruled"

# TIMING REPAIR
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree
repair_timing -setup -setup_margin $setup_margin

# HOLD REPAIR
repair_hold -placement

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts
save_stage cts
