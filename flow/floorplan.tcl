source flow/common.tcl

# NETLIST
foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design_name
read_constraints

# OUTLINE
# Scan swap grows every flop to its SDFH twin; the rest of the growth to routing is projected.
set db [ord::get_db]

proc master_area {master} {
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Area after the scan swap.
proc scan_cell_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    return [master_area $master]
}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [[block] getInsts] {
    set area [master_area [$inst getMaster]]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        set scan_area [expr {$scan_area + [scan_cell_area $inst] - $area}]
    }
}

foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_width [to_um [$row_site getWidth]]
set row_height [to_um [$row_site getHeight]]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[to_um [$tap_master getWidth]] * $row_height}]

if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    # Taps depend on the outline, so the estimate is taken twice.
    set tap_total 0.0
    foreach pass {1 2} {
        set routed_area [expr {($cell_area + $scan_area) * (1.0 + $placed_growth) * (1.0 + $routed_growth) \
            + $tap_total + $macro_area}]
        set core_total [expr {$routed_area / $core_utilization}]
        set core_width [expr {sqrt($core_total * $core_aspect)}]
        set core_height [expr {$core_total / $core_width}]
        set tap_total [expr {$core_height / $row_height * ($core_width / $tap_distance + 2) * $tap_area}]
    }
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "Outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2; core %.3f x %.3f um" \
    $cell_area $scan_area $macro_area $core_width $core_height]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# NOISE TABLES
# In R0 the pins sit on the west edge, read data at the bottom and address and strobes at the top. North pairs
# take MY and R0, south pairs R180 and MX, so that each pair faces its channel with the read data toward the
# band.
proc by_index {insts} {
    set indexed {}
    foreach inst $insts {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend indexed [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $indexed] {lindex $pair 1}]
}
set tables [by_index [instances_of fakeram7_64x256]]
if {[llength $tables] != 8} {
    error "expected 8 noise tables, found [llength $tables]"
}
set table_master [[lindex $tables 0] getMaster]
set table_width [to_um [$table_master getWidth]]
set table_height [to_um [$table_master getHeight]]
set pair_width [expr {2 * $table_width + $table_channel}]
set pair_gap [expr {$tables_width - 2 * $pair_width}]

# place_macro puts the M4 pins on tracks, which can move a macro past the core edge by a fraction of a pitch.
proc place_on_track {inst x y orientation} {
    set pitch 0.048
    while 1 {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[to_um [$box yMax]] > $::core_y1 + 1e-6} {
            set y [expr {$y - $pitch}]
        } elseif {[to_um [$box yMin]] < $::core_y0 - 1e-6} {
            set y [expr {$y + $pitch}]
        } else {
            break
        }
    }
}

set channels {}
foreach inst $tables index {0 1 2 3 4 5 6 7} {
    set north [expr {$index < 4}]
    set pair [expr {($index % 4) / 2}]
    set side [expr {$index % 2}]
    set x [expr {$core_x0 + $pair * ($pair_width + $pair_gap) + $side * ($table_width + $table_channel)}]
    set y [expr {$north ? $core_y1 - $table_height : $core_y0}]
    set orientation [lindex [expr {$north ? {MY R0} : {R180 MX}}] $side]
    place_on_track $inst $x $y $orientation
    if {$side == 0} {
        lappend channels [list [expr {$x + $table_width}] $north]
    }
}

# ENERGY MEMORIES
set memories [by_index [instances_of fakeram7_128x64]]
if {[llength $memories] != 2} {
    error "expected 2 energy memories, found [llength $memories]"
}
set memory_x [expr {$core_x0 + $tables_width + $energy_offset}]
foreach inst $memories orientation {MY R180} {
    set height [to_um [[$inst getMaster] getHeight]]
    set y [expr {$orientation eq "MY" ? $core_y1 - $height : $core_y0}]
    place_on_track $inst $memory_x $y $orientation
}
set memory_x1 [expr {$memory_x + [to_um [[[lindex $memories 0] getMaster] getWidth]]}]

# PINS
set band_y0 [expr {$core_y0 + $table_height + $macro_halo}]
set band_y1 [expr {$core_y1 - $table_height - $macro_halo}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# A layout takes the released revisions' pin places when given them, so that it fits the same slot.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    source $::env(PIN_PLACES)
} else {
    set corner_x [expr {$die_x1 - $corner_pin_offset}]
    foreach name $corner_pins {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $corner_x $die_y1] -force_to_die_boundary
        set corner_x [expr {$corner_x - $corner_pin_pitch}]
    }

    set_io_pin_constraint -pin_names [port_names {cell_*}] -region left:$band_y0-$band_y1
    set_io_pin_constraint -pin_names [port_names {rec_*}] -region right:$band_y0-$band_y1
    set south_x0 [expr {$memory_x1 + 2.0}]
    set south_x1 [expr {$die_x1 - 2.0}]
    set_io_pin_constraint -pin_names [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}] \
        -region bottom:$south_x0-$south_x1
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
foreach channel $channels {
    lassign $channel x north
    set mouth_y [expr {$north ? $core_y1 - $table_height : $core_y0 + $table_height}]
    create_blockage -region [list $x [expr {$mouth_y - $mouth_depth}] [expr {$x + $table_channel}] [expr {$mouth_y + $mouth_depth}]] \
        -soft
}

# Each group of instances is held inside its box by global placement; other cells may share the box.
proc make_region {name box insts} {
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

proc total_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [scan_cell_area $inst]}]
    }
    return $area
}

set band_centre [expr {($band_y0 + $band_y1) / 2}]

# LABEL ARRAY
# Tile t of a row holds folded columns 8t to 8t+7, so phi p < 16 falls in tile p/4 and the others in (31-p)/4.
# Registers and clock gates are found by name. The flat netlist names no logic, so the logic that feeds the
# registers of one tile alone joins that tile, and logic that feeds several stays free.
set tiles [dict create]
set found {cells 0 gates 0}
foreach inst [[block] getInsts] {
    set name [plain_name $inst]
    if {[regexp $array_cell_pattern $name -> eta phi]} {
        dict lappend tiles [list $eta [expr {$phi < 16 ? $phi / 4 : (31 - $phi) / 4}]] $inst
        dict incr found cells
    } elseif {[regexp $array_gate_pattern $name -> eta tile]} {
        dict lappend tiles [list $eta $tile] $inst
        dict incr found gates
    }
}
if {[dict get $found cells] == 0 || [dict get $found gates] == 0} {
    error "label array query found [dict get $found cells] cell and [dict get $found gates] gate instances"
}

set reached [dict create]
dict for {key insts} $tiles {
    set seen [dict create]
    set pending $insts
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $seen $source]} {
                    continue
                }
                dict set seen $source 1
                dict lappend reached $source $key
                lappend pending $source
            }
        }
    }
}
dict for {inst keys} $reached {
    if {[llength $keys] == 1} {
        dict lappend tiles [lindex $keys 0] $inst
    }
}

set array_area [total_area [concat {*}[dict values $tiles]]]
set eta_rows [expr {[tcl::mathfunc::max {*}[lmap key [dict keys $tiles] {lindex $key 0}]] + 1}]
set array_height [expr {($band_y1 - $band_y0) * $array_height_share}]
set array_width [expr {$array_area / $array_density / $array_height}]
set array_x1 [expr {$core_x0 + $array_east}]
set array_x0 [expr {$array_x1 - $array_width}]
set array_y0 [expr {$band_centre - $array_height / 2}]
set tile_width [expr {$array_width / 4}]
set tile_height [expr {$array_height / $eta_rows}]
puts [format "Label array: %d rows, %.0f um2 in tiles, %.1f x %.1f um at (%.1f, %.1f)" \
    $eta_rows $array_area $array_width $array_height $array_x0 $array_y0]
dict for {key insts} $tiles {
    lassign $key eta tile
    set x [expr {$array_x0 + $tile * $tile_width}]
    set y [expr {$array_y0 + $eta * $tile_height}]
    make_region tile_${eta}_$tile [list $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]] $insts
}

# SRAM CONTROL REGISTERS
# Each table's registers go in its half of the channel, the set distance from its address and strobe pins
# toward the band.
set control [dict create]
foreach inst [[block] getInsts] {
    if {[regexp $sram_control_pattern [plain_name $inst] -> index]} {
        dict lappend control $index $inst
    }
}
foreach inst $tables index {0 1 2 3 4 5 6 7} {
    set master [$inst getMaster]
    set pin_y 0.0
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[regexp {^(addr_in|ce_in|we_in)} [$mterm getName]]} {
            set box [$mterm getBBox]
            set pin_y [expr {$pin_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr pins
        }
    }
    set pin_y [expr {$pin_y / $pins}]
    set box [$inst getBBox]
    if {[$inst getOrient] in {MX R180}} {
        set pin_y [expr {[to_um [$master getHeight]] - $pin_y}]
    }
    set pin_y [expr {[to_um [$box yMin]] + $pin_y}]
    set y [expr {$pin_y + ($band_centre > $pin_y ? 1 : -1) * $sram_control_distance}]
    if {[$inst getOrient] in {MY R180}} {
        set x0 [expr {[to_um [$box xMax]] + $macro_halo}]
    } else {
        set x0 [expr {[to_um [$box xMin]] - $table_channel / 2}]
    }
    set x1 [expr {$x0 + $table_channel / 2 - $macro_halo}]
    if {![dict exists $control $index]} {
        error "no address or strobe registers found for table $index"
    }
    set half [expr {$sram_control_height / 2}]
    make_region sram_control_$index [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]] [dict get $control $index]
}

# WRITE BUS ROOT
# Between the channels, but west of the array, since regions must not overlap.
set root_insts {}
foreach inst [[block] getInsts] {
    if {[regexp $write_root_pattern [plain_name $inst]]} {
        lappend root_insts $inst
    }
}
if {![llength $root_insts]} {
    error "no write bus root registers found"
}
set root_height [expr {sqrt([total_area $root_insts] / $write_root_density / 4)}]
set root_width [expr {4 * $root_height}]
set root_x [expr {[tcl::mathop::+ {*}[lmap channel $channels {lindex $channel 0}]] / [llength $channels] + $table_channel / 2}]
set root_x [expr {min($root_x, $array_x0 - $root_width / 2 - 1.0)}]
make_region write_root [list [expr {$root_x - $root_width / 2}] [expr {$band_centre - $root_height / 2}] \
    [expr {$root_x + $root_width / 2}] [expr {$band_centre + $root_height / 2}]] $root_insts

save_stage floorplan
