package require Tcl 8.6

namespace eval clu {
    variable phi_bins 32
    variable window_length 20
    variable region_spacing 96
    variable record_delay 104          ;# first record at B + 104 cycles after the first beat
    variable ranked_labels 16
    variable no_label 31
    variable eta_rows
    variable boundary_row
    variable cells
    variable beats
    variable neighbour_cache
}

# PARAMETERS

proc clu::set_rows {rows} {
    variable eta_rows
    variable boundary_row
    variable cells
    variable beats
    variable neighbour_cache
    if {$rows < 6 || $rows > 8} {
        error "ETA_ROWS $rows is outside 6..8"
    }
    set eta_rows $rows
    set boundary_row [expr {$rows / 2}]
    set cells [expr {32 * $rows}]
    set beats [expr {8 * $rows}]
    set neighbour_cache [dict create]
}

clu::set_rows 8

# CELL FIELDS

proc clu::lane_gain {data lane} {
    return [expr {($data >> (16 * $lane + 14)) & 3}]
}

proc clu::lane_energy {data lane} {
    set raw [expr {($data >> (16 * $lane)) & 0x3FFF}]
    if {$raw >= 0x2000} {
        incr raw -0x4000
    }
    return $raw
}

proc clu::pack_lane {energy gain} {
    return [expr {(($gain & 3) << 14) | ($energy & 0x3FFF)}]
}

proc clu::table_sigma {word lane gain} {
    return [expr {($word >> (64 * $lane + 16 * $gain)) & 0xFFFF}]
}

# CLASSIFICATION

# Codes: 0 other, 1 grow, 2 seed.
proc clu::classify {energy sigma} {
    if {$energy > 0 && $energy > 4 * $sigma} {
        return 2
    }
    if {abs($energy) > 2 * $sigma} {
        return 1
    }
    return 0
}

proc clu::counts_as_neighbour {class} {
    return [expr {$class == 1 || $class == 2}]
}

# NEIGHBOURS

# One list per cell index, for boundary mode bits 1:0.
proc clu::neighbours {mode} {
    variable neighbour_cache
    variable eta_rows
    variable boundary_row
    if {[dict exists $neighbour_cache $mode]} {
        return [dict get $neighbour_cache $mode]
    }
    set table {}
    for {set eta 0} {$eta < $eta_rows} {incr eta} {
        for {set phi 0} {$phi < 32} {incr phi} {
            set near [list [expr {32 * $eta + ($phi + 31) % 32}] [expr {32 * $eta + ($phi + 1) % 32}]]
            foreach row [list [expr {$eta - 1}] [expr {$eta + 1}]] {
                if {$row < 0 || $row >= $eta_rows} {
                    continue
                }
                set offsets {-1 0 1}
                if {$eta == $boundary_row - 1 && $row == $boundary_row && ($mode & 1)} {
                    set offsets {-2 0 2}
                }
                if {$eta == $boundary_row && $row == $boundary_row - 1 && ($mode & 2)} {
                    set offsets {-2 0 2}
                }
                foreach offset $offsets {
                    lappend near [expr {32 * $row + ($phi + $offset) % 32}]
                }
            }
            lappend table $near
        }
    }
    dict set neighbour_cache $mode $table
    return $table
}

# WINDOW ITERATION

# Returns {labels flags} after one iteration.
proc clu::iterate {labels classes mode} {
    set counting {}
    foreach class $classes {
        lappend counting [counts_as_neighbour $class]
    }
    set next {}
    set flags {}
    foreach own $labels near [neighbours $mode] {
        set best $own
        foreach cell $near {
            if {[lindex $counting $cell]} {
                set label [lindex $labels $cell]
                if {$label < $best} {
                    set best $label
                }
            }
        }
        lappend next $best
        lappend flags [expr {$best != $own}]
    }
    return [list $next $flags]
}

# SORTER

proc clu::compare_seeds {a b} {
    lassign $a cell_a energy_a
    lassign $b cell_b energy_b
    if {$energy_a != $energy_b} {
        return [expr {$energy_a > $energy_b ? -1 : 1}]
    }
    return [expr {$cell_a < $cell_b ? -1 : ($cell_a > $cell_b ? 1 : 0)}]
}

# Cell indices of ranks 0..15 (fewer if there are fewer seeds).
proc clu::rank_seeds {energies classes} {
    variable ranked_labels
    set seeds {}
    set cell 0
    foreach energy $energies class $classes {
        if {$class == 2} {
            lappend seeds [list $cell $energy]
        }
        incr cell
    }
    set ranked {}
    foreach seed [lrange [lsort -command clu::compare_seeds $seeds] 0 [expr {$ranked_labels - 1}]] {
        lappend ranked [lindex $seed 0]
    }
    return $ranked
}

proc clu::rank_load {ranked} {
    variable cells
    variable no_label
    set labels [lrepeat $cells $no_label]
    set label 0
    foreach cell $ranked {
        lset labels $cell $label
        incr label
    }
    return $labels
}

# RECORDS

proc clu::pack_record {fields} {
    dict with fields {
        set data [expr {($iteration & 0x1F)
            | (($converged & 1) << 5)
            | (($phi_sum & 0x7FFFFFF) << 6)
            | (($eta_sum & 0x3FFFFFF) << 33)
            | (($energy_sum & 0x3FFFFF) << 59)
            | (($count & 0x1FF) << 81)
            | (($seed_phi & 0x1F) << 90)
            | (($seed_eta & 0x7) << 95)
            | (($label & 0xF) << 98)
            | (($region & 0x7) << 102)}]
    }
    return $data
}

proc clu::unpack_record {data} {
    set fields [dict create]
    foreach {name low width signed} {
        iteration 0 5 0  converged 5 1 0  phi_sum 6 27 1  eta_sum 33 26 1  energy_sum 59 22 1
        count 81 9 0  seed_phi 90 5 0  seed_eta 95 3 0  label 98 4 0  region 102 3 0  zero 105 23 0
    } {
        set value [expr {($data >> $low) & ((1 << $width) - 1)}]
        if {$signed && $value >= (1 << ($width - 1))} {
            set value [expr {$value - (1 << $width)}]
        }
        dict set fields $name $value
    }
    return $fields
}

# Field dicts in ascending label order.
proc clu::cluster_sums {labels energies ranked converged region} {
    variable ranked_labels
    set records {}
    for {set label 0} {$label < [llength $ranked]} {incr label} {
        set seed [lindex $ranked $label]
        set seed_eta [expr {$seed / 32}]
        set seed_phi [expr {$seed % 32}]
        set count 0
        set energy_sum 0
        set eta_sum 0
        set phi_sum 0
        set cell 0
        foreach held $labels energy $energies {
            if {$held == $label} {
                set dphi [expr {(($cell % 32 - $seed_phi + 16) % 32) - 16}]
                incr count
                incr energy_sum $energy
                incr eta_sum [expr {$energy * ($cell / 32 - $seed_eta)}]
                incr phi_sum [expr {$energy * $dphi}]
            }
            incr cell
        }
        if {$count == 0} {
            continue
        }
        lappend records [dict create iteration 0 converged $converged phi_sum $phi_sum eta_sum $eta_sum \
            energy_sum $energy_sum count $count seed_phi $seed_phi seed_eta $seed_eta label $label region $region]
    }
    return $records
}

# REGION

# beat_data: B words of cell_data. table: B noise words of the region's table.
proc clu::process_region {beat_data table region mode} {
    variable beats
    variable window_length
    if {[llength $beat_data] != $beats || [llength $table] != $beats} {
        error "region needs $beats beats and table words"
    }

    # classify
    set energies {}
    set classes {}
    foreach data $beat_data word $table {
        for {set lane 0} {$lane < 4} {incr lane} {
            set energy [lane_energy $data $lane]
            set sigma [table_sigma $word $lane [lane_gain $data $lane]]
            lappend energies $energy
            lappend classes [classify $energy $sigma]
        }
    }

    # ranks and window
    set ranked [rank_seeds $energies $classes]
    set labels [rank_load $ranked]
    set steps {}
    set flags {}
    set quiet_step 0
    for {set step 1} {$step <= $window_length} {incr step} {
        lassign [iterate $labels $classes $mode] labels flags
        lappend steps [list $labels $flags]
        if {$quiet_step == 0 && [lsearch -exact $flags 1] < 0} {
            set quiet_step $step
        }
    }
    set converged [expr {[lsearch -exact $flags 1] < 0}]

    # the late change reports the first iteration that changed nothing (0: not converged)
    set records [cluster_sums $labels $energies $ranked $converged $region]
    set records_eco {}
    foreach fields $records {
        lappend records_eco [dict replace $fields iteration $quiet_step]
    }
    return [dict create energies $energies classes $classes ranked $ranked load [rank_load $ranked] \
        steps $steps converged $converged quiet_step $quiet_step labels $labels records $records \
        records_eco $records_eco mode $mode region $region]
}

# STREAM

# lines: one {valid first region data} per cycle. tables: dict keyed by "table word".
# settings: list of {line address data}. Returns records, counters, status and the accepted regions.
proc clu::run_stream {lines tables settings ctrl mode} {
    variable beats
    variable region_spacing
    variable record_delay

    set counters [dict create accepted 0 dropped 0 aborted 0 stray 0 noconv 0]
    set status 0
    set records {}
    set records_eco {}
    set regions {}
    set state idle                  ;# idle, open or dropped
    set collected {}
    set last_accepted {}
    set pending [lsort -integer -index 0 $settings]

    # one idle cycle past the end so that an open region is closed as the bench leaves it
    lappend lines {0 0 0 0}

    set cycle 0
    foreach line $lines {
        lassign $line valid first region data

        # settings take effect at their line
        while {[llength $pending] && [lindex $pending 0 0] <= $cycle} {
            lassign [lindex $pending 0] at address value
            set pending [lrange $pending 1 end]
            switch -- [format 0x%03X $address] {
                0x004 { set ctrl [expr {$value & 1}] }
                0x00C { set mode [expr {$value & 3}] }
                default { error "setting to unsupported address $address" }
            }
        }

        if {$valid && $first} {
            if {$state eq "open"} {
                dict incr counters aborted
                set status [expr {$status | 1}]
            }
            set state idle
            if {$ctrl && ($last_accepted eq "" || $cycle - $last_accepted >= $region_spacing)} {
                dict incr counters accepted
                set state open
                set last_accepted $cycle
                set open_cycle $cycle
                set open_region $region
                set open_mode $mode
                set collected [list $data]
            } else {
                dict incr counters dropped
                set status [expr {$status | 2}]
                set state dropped
                set collected [list $data]
            }
        } elseif {$valid} {
            if {$state eq "idle"} {
                dict incr counters stray
                set status [expr {$status | 4}]
            } else {
                lappend collected $data
            }
        } else {
            if {$state eq "open"} {
                dict incr counters aborted
                set status [expr {$status | 1}]
            }
            set state idle
        }

        # region complete
        if {$state ne "idle" && [llength $collected] == $beats} {
            if {$state eq "open"} {
                set table {}
                for {set word 0} {$word < $beats} {incr word} {
                    if {![dict exists $tables "$open_region $word"]} {
                        error "table $open_region word $word is read but never loaded"
                    }
                    lappend table [dict get $tables "$open_region $word"]
                }
                set result [process_region $collected $table $open_region $open_mode]
                dict set result first_cycle $open_cycle
                lappend regions $result
                if {![dict get $result converged]} {
                    dict incr counters noconv
                    set status [expr {$status | 8}]
                }
                set count [llength [dict get $result records]]
                set index 0
                foreach fields [dict get $result records] fields_eco [dict get $result records_eco] {
                    set record_cycle [expr {$open_cycle + $beats + $record_delay + $index}]
                    set last [expr {$index == $count - 1}]
                    lappend records [list $record_cycle $last [pack_record $fields]]
                    lappend records_eco [list $record_cycle $last [pack_record $fields_eco]]
                    incr index
                }
            }
            set state idle
        }
        incr cycle
    }

    # records leave in cycle order and never share a cycle
    set previous -1
    foreach record $records {
        if {[lindex $record 0] <= $previous} {
            error "records of two regions overlap at cycle [lindex $record 0]"
        }
        set previous [lindex $record 0]
    }

    foreach name [dict keys $counters] {
        dict set counters $name [expr {[dict get $counters $name] & 0xFFFFFFFF}]
    }
    return [dict create records $records records_eco $records_eco counters $counters status $status regions $regions]
}

# LABEL ARRAY, CYCLE BY CYCLE

# State: labels, classes, flags (x until written), snap (x until the first snapshot), all_clear.
proc clu::array_reset_state {} {
    variable cells
    return [dict create labels [lrepeat $cells x] classes [lrepeat $cells x] flags [lrepeat $cells x] \
        snap [lrepeat $cells x] all_clear x]
}

# Stimulus dict keys: class_we class_beat class_data rank_we rank_valid rank_cell rank_label
# window_en snapshot mode. Returns the state after the clock edge.
proc clu::array_step {state stimulus} {
    variable cells
    dict with stimulus {}
    set labels [dict get $state labels]
    set classes [dict get $state classes]
    set flags [dict get $state flags]
    set snap [dict get $state snap]

    # all_clear is registered from the flags before this edge
    if {[lsearch -exact $flags x] >= 0} {
        set all_clear x
    } else {
        set all_clear [expr {[lsearch -exact $flags 1] < 0}]
    }

    if {[expr {$class_we + $rank_we + $window_en + $snapshot}] > 1} {
        error "array stimulus has more than one operation in a cycle"
    }
    if {$snapshot} {
        set snap $labels
    }
    if {$class_we} {
        for {set lane 0} {$lane < 4} {incr lane} {
            set cell [expr {4 * $class_beat + $lane}]
            lset classes $cell [expr {($class_data >> (2 * $lane)) & 3}]
            lset labels $cell 31
            lset flags $cell 0
        }
    }
    if {$rank_we} {
        for {set lane 0} {$lane < 4} {incr lane} {
            if {($rank_valid >> $lane) & 1} {
                lset labels [expr {($rank_cell >> (8 * $lane)) & 0xFF}] [expr {($rank_label >> (4 * $lane)) & 0xF}]
            }
        }
        set flags [lrepeat $cells 1]
    }
    if {$window_en} {
        if {[lsearch -exact $labels x] >= 0 || [lsearch -exact $classes x] >= 0} {
            error "window iteration on an array that is not fully written"
        }
        lassign [iterate $labels $classes $mode] labels flags
    }
    return [dict create labels $labels classes $classes flags $flags snap $snap all_clear $all_clear]
}

# HEX FILES

proc clu::read_hex {path} {
    set words {}
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        set text [string trim [regsub {//.*$} $line ""]]
        if {$text eq ""} {
            continue
        }
        lappend words [expr "0x$text"]
    }
    close $channel
    return $words
}

proc clu::write_hex {path digits words} {
    set channel [open $path w]
    puts $channel "// generated by model/gen_cases.tcl, do not edit"
    foreach word $words {
        puts $channel [format %0*llx $digits $word]
    }
    close $channel
}

# CASE FILES

# Reads a case folder's stimulus and returns the arguments of run_stream.
proc clu::read_case {folder} {
    set config [read_hex [file join $folder config.hex]]
    set_rows [lindex $config 0]
    set lines {}
    foreach word [read_hex [file join $folder beats.hex]] {
        lappend lines [list [expr {($word >> 68) & 1}] [expr {($word >> 67) & 1}] [expr {($word >> 64) & 7}] \
            [expr {$word & 0xFFFFFFFFFFFFFFFF}]]
    }
    set values [read_hex [file join $folder noise_values.hex]]
    set tables [dict create]
    foreach entry [read_hex [file join $folder noise.hex]] {
        set table [expr {($entry >> 8) & 7}]
        set word [expr {$entry & 0x3F}]
        dict set tables "$table $word" [lindex $values [expr {$entry >> 16}]]
    }
    set settings {}
    foreach entry [read_hex [file join $folder settings.hex]] {
        lappend settings [list [expr {$entry >> 48}] [expr {($entry >> 32) & 0xFFF}] [expr {$entry & 0xFFFFFFFF}]]
    }
    return [list $lines $tables $settings [expr {[lindex $config 2] & 1}] [expr {[lindex $config 1] & 3}]]
}

proc clu::record_words {records} {
    set words {}
    foreach record $records {
        lassign $record cycle last data
        lappend words [expr {($cycle << 132) | ($last << 128) | $data}]
    }
    return $words
}

proc clu::counter_words {result} {
    set counters [dict get $result counters]
    return [list [dict get $counters accepted] [dict get $counters dropped] [dict get $counters aborted] \
        [dict get $counters stray] [dict get $counters noconv] [dict get $result status]]
}

# Recomputes a case from its stimulus files and compares with its expected files.
proc clu::check_case {folder} {
    set result [run_stream {*}[read_case $folder]]
    set errors 0
    if {[record_words [dict get $result records]] ne [read_hex [file join $folder records.hex]]} {
        puts "$folder: records.hex differs from the model"
        incr errors
    }
    if {[record_words [dict get $result records_eco]] ne [read_hex [file join $folder records_eco.hex]]} {
        puts "$folder: records_eco.hex differs from the model"
        incr errors
    }
    if {[counter_words $result] ne [read_hex [file join $folder counters.hex]]} {
        puts "$folder: counters.hex differs from the model"
        incr errors
    }
    return $errors
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[llength $argv] == 0} {
        puts stderr "usage: tclsh model/clu_model.tcl CASE_FOLDER..."
        exit 2
    }
    set failed 0
    foreach folder $argv {
        if {[clu::check_case $folder]} {
            incr failed
        }
    }
    puts "[expr {[llength $argv] - $failed}] passed, $failed failed"
    exit [expr {$failed != 0}]
}
