source [file join [file dirname [info script]] clu_model.tcl]

# OPTIONS

set rows 6
set out [file normalize [file join [file dirname [info script]] .. tests cases]]
set only {}
foreach {option value} $argv {
    switch -- $option {
        -eta { set rows $value }
        -out { set out [file normalize $value] }
        -only { set only $value }
        default {
            puts stderr "usage: tclsh model/gen_cases.tcl ?-eta 6|7|8? ?-out DIR? ?-only NAME,NAME?"
            exit 2
        }
    }
}
clu::set_rows $rows
set last_row [expr {$rows - 1}]
set boundary $clu::boundary_row

# RANDOM NUMBERS

proc random {count} {
    return [expr {int(rand() * $count)}]
}

proc random_between {low high} {
    return [expr {$low + int(rand() * ($high - $low + 1))}]
}

proc pick {list} {
    return [lindex $list [random [llength $list]]]
}

proc shuffle {list} {
    set result {}
    foreach item $list {
        lappend result [list [expr {rand()}] $item]
    }
    set shuffled {}
    foreach pair [lsort -real -index 0 $result] {
        lappend shuffled [lindex $pair 1]
    }
    return $shuffled
}

# NOISE WORDS

# sigmas: 16 values, lane-major (lane 0 gains 0..3, lane 1 gains 0..3, ...)
proc noise_word {sigmas} {
    set word 0
    set position 0
    foreach sigma $sigmas {
        set word [expr {$word | (($sigma & 0xFFFF) << (16 * $position))}]
        incr position
    }
    return $word
}

# Gain 0: 100, gain 1: 50, gain 2: 0, gain 3: 65535, in every lane.
set flat_word [noise_word [concat {*}[lrepeat 4 {100 50 0 65535}]]]

proc flat_tables {tables} {
    global flat_word
    set result [dict create]
    foreach table $tables {
        for {set word 0} {$word < $clu::beats} {incr word} {
            dict set result "$table $word" $flat_word
        }
    }
    return $result
}

proc table_words {tables table} {
    set words {}
    for {set word 0} {$word < $clu::beats} {incr word} {
        lappend words [dict get $tables "$table $word"]
    }
    return $words
}

# REGION BUILDING

proc cell {eta phi} {
    return [expr {32 * $eta + ($phi % 32)}]
}

# Energy for a wanted class at a given sigma, or {} when no energy gives it.
proc energy_for {class sigma} {
    switch -- $class {
        seed {
            if {4 * $sigma >= 8191} {
                return {}
            }
            return [random_between [expr {4 * $sigma + 1}] [expr {min(8191, 4 * $sigma + 1200)}]]
        }
        grow {
            set high [expr {min(4 * $sigma, 8191)}]
            if {2 * $sigma + 1 <= $high && [random 2]} {
                return [random_between [expr {2 * $sigma + 1}] $high]
            }
            if {2 * $sigma + 1 > 8192} {
                return {}
            }
            return [expr {-[random_between [expr {2 * $sigma + 1}] [expr {min(8192, 2 * $sigma + 800)}]]}]
        }
        other {
            set bound [expr {min(2 * $sigma, 8191)}]
            return [random_between [expr {-$bound}] $bound]
        }
    }
}

# Picks a gain and an energy that give the class with this cell's table word.
proc random_cell {class word lane} {
    foreach gain [shuffle {0 1 2 3}] {
        set energy [energy_for $class [clu::table_sigma $word $lane $gain]]
        if {$energy ne ""} {
            return [list $energy $gain]
        }
    }
    error "no gain gives class $class"
}

# Region of wanted classes (dict cell -> class name, default other) on the given table words.
proc random_region {wanted words} {
    set cells [dict create]
    for {set index 0} {$index < $clu::cells} {incr index} {
        set class other
        if {[dict exists $wanted $index]} {
            set class [dict get $wanted $index]
        }
        dict set cells $index [random_cell $class [lindex $words [expr {$index / 4}]] [expr {$index % 4}]]
    }
    return $cells
}

proc region_data {cells} {
    set data {}
    for {set beat 0} {$beat < $clu::beats} {incr beat} {
        set word 0
        for {set lane 0} {$lane < 4} {incr lane} {
            set index [expr {4 * $beat + $lane}]
            set packed 0
            if {[dict exists $cells $index]} {
                set packed [clu::pack_lane {*}[dict get $cells $index]]
            }
            set word [expr {$word | ($packed << (16 * $lane))}]
        }
        lappend data $word
    }
    return $data
}

# Plain cells on the flat table: gain 0 gives seed above 400 and grow above 200.
proc flat_cells {list} {
    global rows
    set cells [dict create]
    foreach {eta phi energy gain} $list {
        if {$eta < 0 || $eta >= $rows} {
            continue
        }
        dict set cells [cell $eta $phi] [list $energy $gain]
    }
    return $cells
}

# Random blob of grow cells around each seed, with a random walk of the given length.
proc add_blob {wantedVar seed length} {
    global rows
    upvar $wantedVar wanted
    dict set wanted $seed seed
    set eta [expr {$seed / 32}]
    set phi [expr {$seed % 32}]
    for {set step 0} {$step < $length} {incr step} {
        set eta [expr {max(0, min($rows - 1, $eta + [random_between -1 1]))}]
        set phi [expr {($phi + [random_between -1 1]) % 32}]
        set index [cell $eta $phi]
        if {![dict exists $wanted $index]} {
            dict set wanted $index grow
        }
    }
}

# Straight snake of grow cells along one row from a seed; longer than the window when length > 21.
proc add_snake {wantedVar eta phi length} {
    upvar $wantedVar wanted
    dict set wanted [cell $eta $phi] snake_seed
    for {set step 1} {$step <= $length} {incr step} {
        dict set wanted [cell $eta [expr {$phi + $step}]] grow
    }
}

# Random wanted-class map: seed count, blob sizes, stray grow cells, optional snake.
proc random_wanted {seeds {snake 0} {top_in_beat0 0}} {
    global rows
    set wanted [dict create]
    if {$snake} {
        set snake_row [random $rows]
        add_snake wanted $snake_row [random 32] [random_between 23 28]
        # keep the rest away from the snake's row and its neighbours
        set rows_free {}
        for {set eta 0} {$eta < $rows} {incr eta} {
            if {abs($eta - $snake_row) > 1} {
                lappend rows_free $eta
            }
        }
    } else {
        set rows_free {}
        for {set eta 0} {$eta < $rows} {incr eta} {
            lappend rows_free $eta
        }
    }
    for {set count 0} {$count < $seeds} {incr count} {
        set seed [cell [pick $rows_free] [random 32]]
        if {$count == 0 && $top_in_beat0} {
            set seed [random 4]
        }
        if {[dict exists $wanted $seed]} {
            continue
        }
        add_blob wanted $seed [random 7]
        if {$count == 0 && $top_in_beat0} {
            dict set wanted $seed top_seed
        }
    }
    for {set count 0} {$count < 12} {incr count} {
        set index [cell [pick $rows_free] [random 32]]
        if {![dict exists $wanted $index]} {
            dict set wanted $index grow
        }
    }
    return $wanted
}

# Walk of a blob as add_blob takes it: the seed first, then the new cells of the walk.
proc blob_cells {seed length} {
    global rows
    set cells [list $seed]
    set eta [expr {$seed / 32}]
    set phi [expr {$seed % 32}]
    for {set step 0} {$step < $length} {incr step} {
        set eta [expr {max(0, min($rows - 1, $eta + [random_between -1 1]))}]
        set phi [expr {($phi + [random_between -1 1]) % 32}]
        set index [cell $eta $phi]
        if {$index ni $cells} {
            lappend cells $index
        }
    }
    return $cells
}

# Clusters that own a cell touch no cell of another cluster, so their seeds never merge.
proc cluster_fits {cells owner} {
    foreach index $cells {
        if {[dict exists $owner $index]} {
            return 0
        }
        foreach near [lindex [clu::neighbours 0] $index] {
            if {[dict exists $owner $near]} {
                return 0
            }
        }
    }
    return 1
}

# As random_wanted, but every seed and its blob stay clear of the other clusters, so each of the 16 highest seeds
# keeps a record. Empty when the seeds do not fit.
proc random_wanted_apart {seeds {snake 0} {top_in_beat0 0}} {
    global rows
    set wanted [dict create]
    set owner [dict create]
    set rows_free {}
    set snake_row -2
    if {$snake} {
        set snake_row [random $rows]
        add_snake wanted $snake_row [random 32] [random_between 23 28]
        dict for {index class} $wanted {
            dict set owner $index 0
        }
    }
    for {set eta 0} {$eta < $rows} {incr eta} {
        if {abs($eta - $snake_row) > 1} {
            lappend rows_free $eta
        }
    }
    for {set count 0} {$count < $seeds} {incr count} {
        set placed 0
        for {set try 0} {$try < 400 && !$placed} {incr try} {
            set seed [cell [pick $rows_free] [random 32]]
            if {$count == 0 && $top_in_beat0} {
                set seed [random 4]
            }
            set cells [blob_cells $seed [expr {$try < 200 ? [random 7] : 0}]]
            if {[cluster_fits $cells $owner]} {
                dict set wanted $seed [expr {$count == 0 && $top_in_beat0 ? "top_seed" : "seed"}]
                foreach index [lrange $cells 1 end] {
                    dict set wanted $index grow
                }
                foreach index $cells {
                    dict set owner $index [expr {$count + 1}]
                }
                set placed 1
            }
        }
        if {!$placed} {
            return {}
        }
    }

    # stray grow cells, each next to one cluster at most
    for {set count 0} {$count < 12} {incr count} {
        set index [cell [pick $rows_free] [random 32]]
        if {[dict exists $wanted $index]} {
            continue
        }
        set touched {}
        foreach near [lindex [clu::neighbours 0] $index] {
            if {[dict exists $owner $near] && [dict get $owner $near] ni $touched} {
                lappend touched [dict get $owner $near]
            }
        }
        if {[llength $touched] <= 1} {
            dict set wanted $index grow
        }
    }
    return $wanted
}

# Turns wanted classes into cells; snake and top seeds get the highest energy of the region.
proc build_random {wanted words} {
    set plain [dict create]
    set special {}
    dict for {index class} $wanted {
        if {$class in {snake_seed top_seed}} {
            dict set plain $index seed
            lappend special $index
        } else {
            dict set plain $index $class
        }
    }
    set cells [random_region $plain $words]

    # other seeds below 8000 so that the special seed ranks first
    dict for {index class} $plain {
        if {$class eq "seed" && $index ni $special} {
            lassign [dict get $cells $index] energy gain
            if {$energy > 7999} {
                dict set cells $index [list 7999 $gain]
            }
        }
    }
    foreach index $special {
        set word [lindex $words [expr {$index / 4}]]
        set placed 0
        foreach gain {0 1 2 3} {
            if {4 * [clu::table_sigma $word [expr {$index % 4}] $gain] < 8191} {
                dict set cells $index [list 8191 $gain]
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "no gain makes cell $index a seed"
        }
    }
    return $cells
}

# STIMULUS

proc idle_lines {count {noisy 0}} {
    set lines {}
    for {set cycle 0} {$cycle < $count} {incr cycle} {
        if {$noisy} {
            set data [expr {(wide([random 0x10000]) << 48) | (wide([random 0x1000000]) << 24) | [random 0x1000000]}]
            lappend lines [list 0 [random 2] [random 8] $data]
        } else {
            lappend lines {0 0 0 0}
        }
    }
    return $lines
}

proc region_lines {region data {noisy 0}} {
    set lines {}
    set first 1
    foreach word $data {
        set field $region
        if {!$first && $noisy} {
            set field [random 8]
        }
        lappend lines [list 1 $first $field $word]
        set first 0
    }
    return $lines
}

# Appends a region so that its first beat lands at cycle $at, with idle cycles before it.
proc place {linesVar at region data {noisy 0}} {
    upvar $linesVar lines
    set gap [expr {$at - [llength $lines]}]
    if {$gap < 0} {
        error "region at $at overlaps the previous lines"
    }
    lappend lines {*}[idle_lines $gap $noisy]
    lappend lines {*}[region_lines $region $data $noisy]
}

# CASE FILES

proc beat_word {line} {
    lassign $line valid first region data
    return [expr {($valid << 68) | ($first << 67) | (($region & 7) << 64) | $data}]
}

proc write_case {name lines tables settings ctrl mode seed} {
    global out
    set result [clu::run_stream $lines $tables $settings $ctrl $mode]
    set folder [file join $out $name]
    file mkdir $folder

    set beat_words {}
    foreach line $lines {
        lappend beat_words [beat_word $line]
    }
    clu::write_hex [file join $folder beats.hex] 18 $beat_words

    # table entries grouped by value so that the staging words change rarely
    set values {}
    set entries {}
    foreach key [lsort -dictionary [dict keys $tables]] {
        set value [dict get $tables $key]
        set index [lsearch -exact $values $value]
        if {$index < 0} {
            set index [llength $values]
            lappend values $value
        }
        lassign $key table word
        lappend entries [expr {($index << 16) | ($table << 8) | $word}]
    }
    set entries [lsort -integer $entries]
    clu::write_hex [file join $folder noise_values.hex] 64 $values
    clu::write_hex [file join $folder noise.hex] 8 $entries

    set setting_words {}
    foreach setting $settings {
        lassign $setting line address data
        lappend setting_words [expr {($line << 48) | ($address << 32) | $data}]
    }
    clu::write_hex [file join $folder settings.hex] 20 $setting_words

    set records [dict get $result records]
    clu::write_hex [file join $folder records.hex] 41 [clu::record_words $records]
    clu::write_hex [file join $folder records_eco.hex] 41 [clu::record_words [dict get $result records_eco]]
    clu::write_hex [file join $folder counters.hex] 8 [clu::counter_words $result]

    set end [expr {[llength $lines] + $clu::beats + 140}]
    if {[llength $records]} {
        set end [expr {max($end, [lindex $records end 0] + 32)}]
    }
    clu::write_hex [file join $folder config.hex] 8 [list $clu::eta_rows $mode $ctrl [llength $lines] \
        [llength $records] [llength $entries] [llength $values] [llength $settings] $end $seed]

    foreach {limit count what} [list 8192 [llength $lines] beats 1024 [llength $records] records \
        512 [llength $entries] "noise entries" 64 [llength $values] "noise values" 64 [llength $settings] settings] {
        if {$count > $limit} {
            error "$name: $count $what, more than $limit"
        }
    }
    puts [format "%-16s %5d cycles %4d records %3d regions  counters %s  status %d" $name [llength $lines] \
        [llength $records] [llength [dict get $result regions]] [dict values [dict get $result counters]] \
        [dict get $result status]]
    return $result
}

# Settings must come with 400 quiet cycles, so that the bench's APB write lands before the next region.
proc check_settings {lines settings} {
    foreach setting $settings {
        set line [lindex $setting 0]
        foreach item [lrange $lines $line [expr {$line + 400}]] {
            if {[lindex $item 0] && [lindex $item 1]} {
                error "first beat within 400 cycles of the setting at line $line"
            }
        }
    }
}

proc error_counters_zero {name result} {
    set counters [dict get $result counters]
    foreach counter {dropped aborted stray} {
        if {[dict get $counters $counter] != 0} {
            error "$name: $counter is [dict get $counters $counter] in ordinary traffic"
        }
    }
}

# WORKLOAD

proc case_workload {} {
    set seed 1001
    expr {srand($seed)}

    # four table words with random sigma per lane and gain
    set values {}
    for {set count 0} {$count < 4} {incr count} {
        set sigmas {}
        for {set position 0} {$position < 16} {incr position} {
            lappend sigmas [pick [list [random_between 5 60] [random_between 60 400] [random_between 400 1500] [random_between 1500 3000]]]
        }
        # gain 0 of every lane small enough for any seed
        for {set lane 0} {$lane < 4} {incr lane} {
            lset sigmas [expr {4 * $lane}] [random_between 5 60]
        }
        lappend values [noise_word $sigmas]
    }
    set tables [dict create]
    for {set table 0} {$table < 8} {incr table} {
        for {set word 0} {$word < $clu::beats} {incr word} {
            dict set tables "$table $word" [pick $values]
        }
    }

    set lines {}
    set regions 48
    for {set number 0} {$number < $regions} {incr number} {
        set region [expr {($number * 5 + $number / 8) % 8}]
        set snake [expr {$number % 5 == 2 || $number % 7 == 4}]
        set seeds [pick {0 2 4 6 8 10 12 14 16 18 20 24}]
        set wanted [random_wanted $seeds $snake [expr {$number % 3 == 1}]]
        set cells [build_random $wanted [table_words $tables $region]]
        place lines [expr {96 * $number}] $region [region_data $cells]
    }

    # Regions of 16 records back to back give the longest latency of the schedule, B + 103 + 16. They follow the
    # same mix of snakes and seed positions, with clusters kept apart so that no two of the 16 seeds merge.
    for {set number $regions} {$number < $regions + 6} {incr number} {
        set region [expr {($number * 5 + $number / 8) % 8}]
        set snake [expr {$number % 5 == 2 || $number % 7 == 4}]
        set words [table_words $tables $region]
        while 1 {
            set wanted [random_wanted_apart [pick {16 18 20 24}] $snake [expr {$number % 3 == 1}]]
            if {$wanted eq ""} {
                continue
            }
            set cells [build_random $wanted $words]
            set check [clu::process_region [region_data $cells] $words $region 0]
            if {[llength [dict get $check records]] == 16 && [dict get $check converged] != $snake} {
                break
            }
        }
        place lines [expr {96 * $number}] $region [region_data $cells]
    }
    set result [write_case workload $lines $tables {} 1 0 $seed]
    error_counters_zero workload $result

    # the longest latency is in the case, twice in a row
    set longest [expr {$clu::beats + 103 + 16}]
    set worst 0
    set runs 0
    set previous 0
    foreach region [dict get $result regions] {
        set count [llength [dict get $region records]]
        if {$count == 16 && $previous == 16} {
            incr runs
        }
        set previous $count
        if {$count > 0} {
            set worst [expr {max($worst, $clu::beats + 103 + $count)}]
        }
    }
    if {$worst != $longest || $runs < 2} {
        error "workload: longest latency $worst cycles, not $longest, or too few regions of 16 records in a row"
    }

    # neighbouring regions differ in convergence and seed positions somewhere in the run
    set differ 0
    set previous {}
    foreach region [dict get $result regions] {
        if {$previous ne "" && [dict get $previous converged] != [dict get $region converged]
            && [dict get $previous ranked] ne [dict get $region ranked]} {
            incr differ
        }
        set previous $region
    }
    if {$differ < 5 || [dict get $result counters noconv] < 4} {
        error "workload: too few convergence changes ($differ) or non-converged regions"
    }
}

# TYPICAL REGIONS

proc gaussian {sigma} {
    set u [expr {1.0 - rand()}]
    return [expr {$sigma * sqrt(-2.0 * log($u)) * cos(6.283185307179586 * rand())}]
}

# Counting cells (seed or grow) joined to a seed, each with its distance in steps from the nearest seed.
proc seed_distances {classes} {
    set distance [dict create]
    set front {}
    set index 0
    foreach class $classes {
        if {$class == 2} {
            dict set distance $index 0
            lappend front $index
        }
        incr index
    }
    while {[llength $front]} {
        set next {}
        foreach index $front {
            foreach near [lindex [clu::neighbours 0] $index] {
                if {[lindex $classes $near] != 0 && ![dict exists $distance $near]} {
                    dict set distance $near [expr {[dict get $distance $index] + 1}]
                    lappend next $near
                }
            }
        }
        set front $next
    }
    return $distance
}

# Noise in every cell, Gaussian with the sigma of the cell's random gain, and one to four showers, each a seed
# with up to eight grow cells among its neighbours. Returns the cells and the shower cells.
proc typical_draw {words} {
    set cells [dict create]
    for {set index 0} {$index < $clu::cells} {incr index} {
        set gain [random 4]
        set sigma [clu::table_sigma [lindex $words [expr {$index / 4}]] [expr {$index % 4}] $gain]
        set energy [expr {max(-8192, min(8191, int(round([gaussian $sigma]))))}]
        dict set cells $index [list $energy $gain]
    }
    set shower_cells {}
    set showers [random_between 1 4]
    for {set count 0} {$count < $showers} {incr count} {
        set seed [random $clu::cells]
        set word [lindex $words [expr {$seed / 4}]]
        set gain [random 4]
        set sigma [clu::table_sigma $word [expr {$seed % 4}] $gain]
        dict set cells $seed [list [random_between [expr {4 * $sigma + 1}] [expr {min(8191, 4 * $sigma + 2000)}]] $gain]
        lappend shower_cells $seed
        set around [shuffle [lindex [clu::neighbours 0] $seed]]
        foreach index [lrange $around 0 [expr {[random 9] - 1}]] {
            set word [lindex $words [expr {$index / 4}]]
            set gain [random 4]
            set sigma [clu::table_sigma $word [expr {$index % 4}] $gain]
            dict set cells $index [list [random_between [expr {2 * $sigma + 1}] [expr {4 * $sigma}]] $gain]
            lappend shower_cells $index
        }
    }
    return [list $cells $shower_cells $showers]
}

proc case_typical {} {
    set seed 7007
    expr {srand($seed)}

    # four table words with sigma 20 to 400, so that a seed of any gain fits in 14 bits
    set values {}
    for {set count 0} {$count < 4} {incr count} {
        set sigmas {}
        for {set position 0} {$position < 16} {incr position} {
            lappend sigmas [random_between 20 400]
        }
        lappend values [noise_word $sigmas]
    }
    set tables [dict create]
    for {set table 0} {$table < 8} {incr table} {
        for {set word 0} {$word < $clu::beats} {incr word} {
            dict set tables "$table $word" [pick $values]
        }
    }

    # Draws that break the definition are drawn again: a cell more than two steps from a seed along grow
    # cells, a region that does not converge by iteration 5, or an overlap that leaves fewer seeds than showers.
    set lines {}
    set regions 48
    set redrawn 0
    set noise_cells 0
    set noise_grow 0
    set noise_seeds {}
    for {set number 0} {$number < $regions} {incr number} {
        set region [expr {($number * 5 + $number / 8) % 8}]
        set words [table_words $tables $region]
        while 1 {
            lassign [typical_draw $words] cells shower_cells showers
            set result [clu::process_region [region_data $cells] $words $region 0]
            set classes [dict get $result classes]
            set far 0
            dict for {index steps} [seed_distances $classes] {
                if {$steps > 2} {
                    set far 1
                }
            }
            set quiet [dict get $result quiet_step]
            set grow_here 0
            set seeds_here 0
            set index 0
            foreach class $classes {
                if {$index ni $shower_cells} {
                    incr grow_here [expr {$class == 1}]
                    incr seeds_here [expr {$class == 2}]
                }
                incr index
            }
            set shower_seeds [expr {[llength [lsearch -all -exact $classes 2]] - $seeds_here}]
            if {!$far && $quiet >= 1 && $quiet <= 5 && $shower_seeds == $showers} {
                break
            }
            incr redrawn
        }
        incr noise_cells [expr {$clu::cells - [llength [lsort -unique $shower_cells]]}]
        incr noise_grow $grow_here
        lappend noise_seeds $seeds_here
        place lines [expr {96 * $number}] $region [region_data $cells]
    }
    set result [write_case typical $lines $tables {} 1 0 $seed]
    error_counters_zero typical $result

    # occupancy and iteration field of every region
    set share [expr {100.0 * $noise_grow / $noise_cells}]
    if {$share < 3.5 || $share > 5.7} {
        error "typical: [format %.2f $share]% of the noise cells are grow cells, expected about 4.6%"
    }
    set iterations {}
    foreach region [dict get $result regions] extra $noise_seeds {
        set seeds [expr {[llength [lsearch -all -exact [dict get $region classes] 2]] - $extra}]
        set quiet [dict get $region quiet_step]
        if {$seeds < 1 || $seeds > 4 || ![dict get $region converged] || $quiet < 1 || $quiet > 5} {
            error "typical: region from cycle [dict get $region first_cycle] has $seeds showers and iteration $quiet"
        }
        dict incr iterations $quiet
    }
    puts [format "%-16s %d regions drawn again, %.2f%% of the noise cells grow, iterations %s" typical $redrawn \
        $share [lsort -stride 2 -integer $iterations]]
}

# CLUSTER REGIONS ON THE FLAT TABLE

# Sixteen seeds on one row at even phi, joined by grow cells into one ring.
proc region_merge16 {} {
    set list {}
    set row [expr {min(3, $::last_row)}]
    for {set phi 0} {$phi < 32} {incr phi 2} {
        lappend list $row $phi [expr {1000 + ($phi * 37) % 500}] 0 $row [expr {$phi + 1}] 300 0
    }
    return [flat_cells $list]
}

# Four pairs of seeds, each pair joined, so every second label disappears; one pair joins through the wrap.
proc region_merge_pairs {} {
    return [flat_cells {
        1 2 2000 0  1 3 300 0  1 4 1200 0
        1 30 1900 0  1 31 250 0  1 0 350 0  1 1 1100 0
        5 10 1800 0  5 11 -300 0  5 12 1000 0
        6 20 1700 0  6 21 900 0
    }]
}

proc region_wrap {} {
    global last_row
    return [flat_cells [list \
        5 31 2000 0  5 0 300 0  5 1 300 0  [expr {min(6, $last_row)}] 0 -400 0 \
        2 0 1500 0  2 31 300 0  2 30 -250 0 \
        0 16 900 0 ]]
}

# First and last rows: no neighbour beyond them, and none across eta.
proc region_edges {} {
    global last_row
    return [flat_cells [list \
        0 5 1500 0  0 6 300 0  0 7 300 0 \
        $last_row 5 1400 0  $last_row 4 300 0 \
        0 12 1300 0  $last_row 12 300 0  $last_row 13 300 0 \
        $last_row 25 1200 0  0 25 -300 0 ]]
}

# Boundary rows: each grow cell is reached only under one setting of the mode bits.
proc region_boundary {} {
    global boundary
    set low [expr {$boundary - 1}]
    set high $boundary
    return [flat_cells [list \
        $low 10 3000 0  $high 12 300 0 \
        $high 20 2900 0  $low 22 300 0 \
        $low 5 2800 0  $high 6 300 0 \
        $high 26 2700 0  $low 27 300 0 \
        $low 0 2600 0  $high 30 300 0 \
        $high 15 2500 0  $low 17 300 0  $low 18 300 0 \
        [expr {$high + 1}] 3 2400 0  $high 1 -300 0 ]]
}

# Twenty isolated seeds; one unranked seed touches a ranked one, another has its own grow cells.
proc region_many_seeds {} {
    global rows
    set list {}
    set energy 3000
    foreach eta {0 2 4 6} {
        if {$eta >= $rows} {
            continue
        }
        foreach phi {0 4 8 12 16 20} {
            lappend list $eta $phi $energy 0
            incr energy -97
        }
    }
    lappend list 0 1 450 0  2 24 460 0  2 25 300 0  2 26 300 0
    return [flat_cells $list]
}

# Equal energies everywhere: ranks follow the cell index.
proc region_ties {} {
    set list {}
    foreach eta {1 3 5} {
        foreach phi {2 6 10 14 18 22 26} {
            lappend list $eta $phi 1500 0
        }
    }
    return [flat_cells $list]
}

# Serpentine of grow cells, far longer than the window.
proc region_snake {} {
    global rows
    set list {}
    for {set eta 0} {$eta < $rows} {incr eta 2} {
        for {set phi 1} {$phi <= 30} {incr phi} {
            lappend list $eta $phi 300 0
        }
        set turn [expr {($eta / 2) % 2 == 0 ? 30 : 1}]
        lappend list [expr {$eta + 1}] $turn 300 0
    }
    lappend list 0 1 2000 0
    return [flat_cells $list]
}

# A seed and a straight run of grow cells along one row, the rest class other. The cell after the run is
# reached in iteration length + 1, so a run of 18 leaves iteration 20 as the first that changes nothing
# (converged, iteration 20) and a run of 19 changes a cell in iteration 20 (not converged).
proc region_settle {eta phi length} {
    set list [list $eta $phi 2000 0]
    for {set step 1} {$step <= $length} {incr step} {
        lappend list $eta [expr {($phi + $step) % 32}] 300 0
    }
    return [flat_cells $list]
}

# Energy extremes: the whole region one cluster at 8191.
proc region_full_positive {} {
    set cells [dict create]
    for {set index 0} {$index < $::clu::cells} {incr index} {
        dict set cells $index {8191 0}
    }
    return $cells
}

# One seed of 8191 at (0,0) in a sea of -8192 grow cells (sigma 0), positive half at dphi < 0.
proc region_extreme_phi {} {
    set cells [dict create]
    for {set index 0} {$index < $::clu::cells} {incr index} {
        set phi [expr {$index % 32}]
        if {$phi >= 16} {
            dict set cells $index {8191 2}
        } else {
            dict set cells $index {-8192 2}
        }
    }
    dict set cells 0 {8191 0}
    return $cells
}

# Sigma 0 (gain 2) and 65535 (gain 3).
proc region_sigma {} {
    return [flat_cells {
        2 4 1 2  2 5 -1 2  2 6 0 2  2 7 -1 2
        4 10 8191 3  4 11 -8192 3  4 12 600 0
        6 20 2 2  6 21 8191 3  6 22 -1 2
    }]
}

proc region_no_seeds {} {
    return [flat_cells {
        1 1 300 0  1 2 -300 0  3 8 400 0  4 9 -8192 0  6 30 8191 3  6 31 -8192 3
    }]
}

# Exactly this many isolated seeds with short grow arms.
proc region_seed_count {count {arm 1}} {
    global rows
    set list {}
    set placed 0
    set energy 4000
    for {set eta 0} {$eta < $rows && $placed < $count} {incr eta 2} {
        for {set phi 0} {$phi < 32 && $placed < $count} {incr phi [expr {2 * $arm + 3}]} {
            lappend list $eta $phi $energy 0
            for {set step 1} {$step <= $arm} {incr step} {
                lappend list $eta [expr {$phi + $step}] 300 0
            }
            incr energy -111
            incr placed
        }
    }
    if {$placed != $count} {
        error "room for $placed seeds, $count wanted"
    }
    return [flat_cells $list]
}

# CLUSTERS

proc case_clusters {} {
    global boundary last_row
    set seed 2002
    expr {srand($seed)}
    set tables [flat_tables {0 3 6}]
    set settings {}
    set lines {}

    set group0 [list \
        0 [region_merge16] 3 [region_merge_pairs] 6 [region_wrap] 0 [region_edges] 3 [region_boundary] \
        6 [region_many_seeds] 0 [region_ties] 3 [region_snake] 6 [region_full_positive] 0 [region_extreme_phi] \
        3 [region_sigma] 6 [region_no_seeds] 0 [region_seed_count 0] 3 [region_seed_count 5] \
        6 [region_seed_count 12] 0 [region_seed_count 13] 3 [region_seed_count 16] \
        6 [region_seed_count 5] 0 [region_seed_count 12 3] 3 [region_snake] \
        0 [region_settle 0 0 18] 3 [region_settle 0 0 19] 6 [region_settle $last_row 20 18] \
        0 [region_settle $last_row 20 19] 3 [region_settle 0 0 18]]
    set at 0
    foreach {region cells} $group0 {
        place lines $at $region [region_data $cells]
        incr at 96
    }

    # the other boundary settings, each after a quiet stretch for the APB write
    foreach mode {1 2 3} {
        set line [expr {[llength $lines] + 10}]
        lappend settings [list $line 0x00C $mode]
        set at [expr {$line + 420}]
        foreach {region cells} [list 0 [region_boundary] 3 [region_wrap] 6 [region_edges] 0 [region_merge16]] {
            place lines $at $region [region_data $cells]
            incr at 96
        }
    }
    check_settings $lines $settings
    set result [write_case clusters $lines $tables $settings 1 0 $seed]
    error_counters_zero clusters $result
    return $result
}

# STREAM ERRORS

proc case_stream_errors {} {
    set seed 3003
    expr {srand($seed)}
    set tables [flat_tables {1 2}]
    set settings {}
    set lines {}
    set small [region_data [region_seed_count 5]]
    set other [region_data [region_merge_pairs]]

    # ordinary region, then a first beat at beat 30 of an open region (abort, then dropped)
    place lines 0 1 $small 1
    place lines 96 2 $other 1
    set lines [lrange $lines 0 125]
    place lines 126 1 $small 1

    # accepted 96 after the aborted one; a gap at beat 40 with the sender stopping
    place lines 192 2 $other 1
    place lines 288 1 $small 1
    set lines [lrange $lines 0 327]

    # accepted 96 after the gap region; a first beat 95 after it is dropped with all its beats
    place lines 384 2 $other 1
    place lines 479 1 $small 1

    # one beat past the end of a region, then five stray beats
    place lines 576 1 $small 1
    lappend lines [list 1 0 1 0x123456789ABCDEF]
    lappend lines {*}[idle_lines 4 1]
    foreach count {1 2 3 4 5} {
        lappend lines [list 1 0 [random 8] [expr {wide([random 0x7FFFFFFF]) << 16}]]
    }
    place lines 672 2 $other 1

    # dropped region with a gap: the beats after the gap are stray
    place lines 768 1 $small 1
    set dropped [lrange [region_lines 2 $other] 0 19]
    lappend lines {*}[idle_lines [expr {863 - [llength $lines]}] 1] {*}$dropped {0 0 0 0}
    foreach count {1 2 3 4} {
        lappend lines [list 1 0 2 [expr {wide($count) << 20}]]
    }

    # disabled: dropped with its beats, enabled again for the next one
    lappend settings [list 900 0x004 0]
    place lines 1310 1 $small 1
    lappend settings [list 1400 0x004 1]
    place lines 1810 2 $other 1

    # a region right after another's last beat is dropped, the one right after that is accepted
    place lines 1906 1 $small 1
    place lines 1970 2 $other 1
    place lines 2034 1 $small 1
    place lines 2130 2 $other 1

    check_settings $lines $settings
    return [write_case stream_errors $lines $tables $settings 1 0 $seed]
}

# ARRAY CASES

proc class_lane_data {classes beat} {
    set data 0
    for {set lane 0} {$lane < 4} {incr lane} {
        set data [expr {$data | ([lindex $classes [expr {4 * $beat + $lane}]] << (2 * $lane))}]
    }
    return $data
}

proc stimulus_word {stimulus} {
    dict with stimulus {}
    set control [expr {$rst_n | ($test_en << 1) | ($class_we << 2) | ($rank_we << 3) | ($window_en << 4)
        | ($snapshot << 5) | (($mode & 3) << 6)}]
    return [expr {($rank_cell << 64) | ($rank_label << 48) | ($rank_valid << 44) | ($class_beat << 32)
        | ($class_data << 24) | $control}]
}

proc cells_word {state} {
    set word 0
    set position 0
    foreach label [dict get $state labels] class [dict get $state classes] flag [dict get $state flags] {
        if {$label eq "x" || $class eq "x" || $flag eq "x"} {
            set byte 0xFF
        } else {
            set byte [expr {($flag << 7) | ($class << 5) | $label}]
        }
        set word [expr {$word | ($byte << (8 * $position))}]
        incr position
    }
    return $word
}

proc snap_word {state} {
    set word 0
    set position 0
    foreach label [dict get $state snap] {
        if {$label ne "x"} {
            set word [expr {$word | ($label << (5 * $position))}]
        }
        incr position
    }
    return $word
}

# Drives the regions through the array model cycle by cycle and writes stimulus and expected state.
# Each region: the region model's result, lane shuffle and the idle cycles after the rank load.
proc write_array_case {name regions seed} {
    global out
    set quiet [dict create rst_n 1 test_en 0 class_we 0 class_beat 0 class_data 0 rank_we 0 rank_valid 0 \
        rank_cell 0 rank_label 0 window_en 0 snapshot 0 mode 0]
    set state [clu::array_reset_state]
    set stimuli {}
    set cells {}
    set snaps {}
    set misc {}

    set cycle_list {}
    foreach step {0 1 2 3} {
        lappend cycle_list [dict merge $quiet [dict create rst_n 0]]
    }
    foreach region $regions {
        set result [dict get $region result]
        set mode [dict get $result mode]
        set base [dict merge $quiet [dict create mode $mode]]

        foreach step [lrepeat [random 4] x] {
            lappend cycle_list $base
        }
        set classes [dict get $result classes]
        for {set beat 0} {$beat < $clu::beats} {incr beat} {
            lappend cycle_list [dict merge $base [dict create class_we 1 class_beat $beat \
                class_data [class_lane_data $classes $beat]]]
            if {[random 16] == 0} {
                lappend cycle_list $base
            }
        }

        # ranks 4k..4k+3 in the k-th load cycle, lanes shuffled when asked
        set ranked [dict get $result ranked]
        for {set load 0} {$load < 4} {incr load} {
            set valid 0
            set cell_word 0
            set label_word 0
            set lanes {0 1 2 3}
            if {[dict get $region shuffle]} {
                set lanes [shuffle $lanes]
            }
            foreach lane $lanes slot {0 1 2 3} {
                set rank [expr {4 * $load + $slot}]
                if {$rank < [llength $ranked]} {
                    set valid [expr {$valid | (1 << $lane)}]
                    set cell_word [expr {$cell_word | ([lindex $ranked $rank] << (8 * $lane))}]
                    set label_word [expr {$label_word | ($rank << (4 * $lane))}]
                } elseif {[random 2]} {
                    # invalid lanes carry junk that must be ignored
                    set cell_word [expr {$cell_word | ([random $clu::cells] << (8 * $lane))}]
                    set label_word [expr {$label_word | ([random 16] << (4 * $lane))}]
                }
            }
            lappend cycle_list [dict merge $base [dict create rank_we 1 rank_valid $valid rank_cell $cell_word \
                rank_label $label_word]]
        }
        foreach step [lrepeat [dict get $region pause] x] {
            lappend cycle_list $base
        }
        for {set step 0} {$step < 20} {incr step} {
            lappend cycle_list [dict merge $base [dict create window_en 1]]
        }
        if {[dict get $region pause] != 1} {
            lappend cycle_list $base
        }
        lappend cycle_list [dict merge $base [dict create snapshot 1]]
    }
    foreach step {0 1 2} {
        lappend cycle_list $quiet
    }

    # run the array model and cross-check it against the region model
    set line 0
    set snapshot_lines {}
    foreach stimulus $cycle_list {
        set state [clu::array_step $state $stimulus]
        lappend stimuli [stimulus_word $stimulus]
        lappend cells [cells_word $state]
        lappend snaps [snap_word $state]
        set snap_known [expr {[lsearch -exact [dict get $state snap] x] < 0}]
        set clear [dict get $state all_clear]
        set clear_known [expr {$clear ne "x"}]
        if {!$clear_known} {
            set clear 0
        }
        lappend misc [expr {$clear | ($snap_known << 4) | ($clear_known << 5)}]
        if {[dict get $stimulus snapshot]} {
            lappend snapshot_lines $line $state
        }
        incr line
    }
    set index 0
    foreach {line state} $snapshot_lines {
        set result [dict get [lindex $regions $index] result]
        if {[dict get $state snap] ne [dict get $result labels]} {
            error "$name: array model and region model differ in region $index"
        }
        if {[dict get $state all_clear] != [dict get $result converged]} {
            error "$name: all_clear at the snapshot differs from the converged bit in region $index"
        }
        incr index
    }

    set folder [file join $out $name]
    file mkdir $folder
    clu::write_hex [file join $folder stim.hex] 24 $stimuli
    clu::write_hex [file join $folder exp_cells.hex] [expr {2 * $clu::cells}] $cells
    clu::write_hex [file join $folder exp_snap.hex] [expr {(5 * $clu::cells + 3) / 4}] $snaps
    clu::write_hex [file join $folder exp_misc.hex] 2 $misc
    clu::write_hex [file join $folder config.hex] 8 [list $clu::eta_rows [llength $stimuli] [llength $regions] $seed]
    set converged {}
    foreach region $regions {
        lappend converged [dict get $region result converged]
    }
    puts [format "%-16s %5d cycles %3d regions  converged %s" $name [llength $stimuli] [llength $regions] [join $converged ""]]
}

# test_en stays 0: it opens every clock gate, which is scan behaviour and not a functional mode.
proc array_region {cells table mode {shuffle 0} {pause 0}} {
    set result [clu::process_region [region_data $cells] $table 0 $mode]
    return [dict create result $result shuffle $shuffle pause $pause]
}

proc case_array_random {} {
    set seed 4004
    expr {srand($seed)}
    set values {}
    for {set count 0} {$count < 3} {incr count} {
        set sigmas {}
        for {set position 0} {$position < 16} {incr position} {
            lappend sigmas [random_between 5 900]
        }
        lappend values [noise_word $sigmas]
    }
    set words {}
    for {set word 0} {$word < $clu::beats} {incr word} {
        lappend words [pick $values]
    }
    set regions {}
    for {set number 0} {$number < 8} {incr number} {
        set wanted [random_wanted [pick {3 7 11 15 17 22}] [expr {$number % 3 == 1}] [expr {$number % 2}]]
        lappend regions [array_region [build_random $wanted $words] $words [expr {$number % 4}] 1 [expr {$number % 3}]]
    }
    write_array_case array_random $regions $seed
}

proc case_array_seeds {} {
    global flat_word
    set seed 5005
    expr {srand($seed)}
    set table [lrepeat $clu::beats $flat_word]
    set regions {}
    foreach count {0 5 12 13 16} {
        lappend regions [array_region [region_seed_count $count] $table 0]
    }
    # a converged region right before slow ones, and more than 16 seeds
    lappend regions [array_region [region_seed_count 5] $table 0]
    lappend regions [array_region [region_seed_count 12 3] $table 0]
    lappend regions [array_region [region_many_seeds] $table 0]
    lappend regions [array_region [region_ties] $table 0]
    write_array_case array_seeds $regions $seed
}

proc case_array_clusters {} {
    global flat_word
    set seed 6006
    expr {srand($seed)}
    set table [lrepeat $clu::beats $flat_word]
    set regions {}
    foreach mode {0 1 2 3} {
        lappend regions [array_region [region_boundary] $table $mode]
    }
    foreach mode {3 0 1 2} builder {region_wrap region_edges region_snake region_merge16} {
        lappend regions [array_region [$builder] $table $mode 1]
    }
    lappend regions [array_region [region_merge_pairs] $table 1 1]
    lappend regions [array_region [region_extreme_phi] $table 2]
    lappend regions [array_region [region_sigma] $table 0]
    lappend regions [array_region [region_settle 0 0 18] $table 0]
    lappend regions [array_region [region_settle 0 0 19] $table 0]
    lappend regions [array_region [region_settle 0 0 18] $table 0 0 1]
    write_array_case array_clusters $regions $seed
}

# MAIN

file mkdir $out
foreach name {workload typical clusters stream_errors array_random array_seeds array_clusters} {
    if {$only eq "" || $name in [split $only ,]} {
        case_$name
    }
}
