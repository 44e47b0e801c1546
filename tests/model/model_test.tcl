source [file join [file dirname [info script]] .. .. model clu_model.tcl]

set passed 0
set failed 0

proc check {name got expected} {
    global passed failed
    if {$got eq $expected} {
        incr passed
    } else {
        incr failed
        puts "FAIL $name: got {$got}, expected {$expected}"
    }
}

proc cell {eta phi} {
    return [expr {32 * $eta + $phi}]
}

# Region data from a dict of cell -> {energy gain}; every other cell is energy 0, gain 0.
proc region_beats {cells} {
    set data {}
    for {set beat 0} {$beat < $clu::beats} {incr beat} {
        set word 0
        for {set lane 0} {$lane < 4} {incr lane} {
            set index [expr {4 * $beat + $lane}]
            if {[dict exists $cells $index]} {
                lassign [dict get $cells $index] energy gain
                set word [expr {$word | ([clu::pack_lane $energy $gain] << (16 * $lane))}]
            }
        }
        lappend data $word
    }
    return $data
}

# Table word with the same sigma in every lane: gains 0..3.
proc flat_word {sigma0 sigma1 sigma2 sigma3} {
    set word 0
    for {set lane 0} {$lane < 4} {incr lane} {
        set word [expr {$word | ($sigma0 << (64 * $lane)) | ($sigma1 << (64 * $lane + 16))
            | ($sigma2 << (64 * $lane + 32)) | ($sigma3 << (64 * $lane + 48))}]
    }
    return $word
}

clu::set_rows 8

# CLASSIFICATION
check "seed just above 4 sigma" [clu::classify 401 100] 2
check "4 sigma exactly is grow" [clu::classify 400 100] 1
check "grow just above 2 sigma" [clu::classify 201 100] 1
check "2 sigma exactly is other" [clu::classify 200 100] 0
check "negative grow" [clu::classify -201 100] 1
check "negative never seed" [clu::classify -8192 0] 1
check "sigma 0 positive" [clu::classify 1 0] 2
check "sigma 0 zero energy" [clu::classify 0 0] 0
check "sigma 65535" [clu::classify 8191 65535] 0
check "sigma 65535 negative" [clu::classify -8192 65535] 0
check "largest seed sigma" [clu::classify 8191 2047] 2
check "no overflow above" [clu::classify 8191 2048] 1
check "energy field sign" [clu::lane_energy [expr {[clu::pack_lane -8192 3] << 48}] 3] -8192
check "gain field" [clu::lane_gain [expr {[clu::pack_lane -8192 3] << 48}] 3] 3
check "sigma select" [clu::table_sigma [flat_word 1 2 3 4] 2 3] 4

# NEIGHBOURS
set plain [clu::neighbours 0]
check "corner cell" [lsort -integer [lindex $plain [cell 0 0]]] [lsort -integer [list 31 1 [cell 1 31] 32 33]]
check "last row wrap" [lsort -integer [lindex $plain [cell 7 31]]] \
    [lsort -integer [list [cell 7 30] [cell 7 0] [cell 6 30] [cell 6 31] [cell 6 0]]]
check "inner cell" [llength [lindex $plain [cell 2 9]]] 8
check "mode 1 row 3" [lsort -integer [lindex [clu::neighbours 1] [cell 3 10]]] \
    [lsort -integer [list [cell 3 9] [cell 3 11] [cell 2 9] [cell 2 10] [cell 2 11] [cell 4 8] [cell 4 10] [cell 4 12]]]
check "mode 1 row 4 unchanged" [lsort -integer [lindex [clu::neighbours 1] [cell 4 10]]] \
    [lsort -integer [lindex $plain [cell 4 10]]]
check "mode 2 row 4" [lsort -integer [lindex [clu::neighbours 2] [cell 4 10]]] \
    [lsort -integer [list [cell 4 9] [cell 4 11] [cell 5 9] [cell 5 10] [cell 5 11] [cell 3 8] [cell 3 10] [cell 3 12]]]
check "mode 3 wrap" [lsort -integer [lindex [clu::neighbours 3] [cell 3 0]]] \
    [lsort -integer [list [cell 3 31] [cell 3 1] [cell 2 31] [cell 2 0] [cell 2 1] [cell 4 30] [cell 4 0] [cell 4 2]]]

# Second statement of the rule, as a predicate on two cells, checked for every row count and mode.
proc takes_from {cell other mode} {
    set eta [expr {$cell / 32}]
    set phi [expr {$cell % 32}]
    set other_eta [expr {$other / 32}]
    set distance [expr {(($other % 32 - $phi + 48) % 32) - 16}]
    if {$other_eta == $eta} {
        return [expr {abs($distance) == 1}]
    }
    if {abs($other_eta - $eta) != 1} {
        return 0
    }
    set low [expr {$clu::boundary_row - 1}]
    set high $clu::boundary_row
    if {($eta == $low && $other_eta == $high && ($mode & 1)) || ($eta == $high && $other_eta == $low && ($mode & 2))} {
        return [expr {$distance in {-2 0 2}}]
    }
    return [expr {$distance in {-1 0 1}}]
}
foreach rows {6 7 8} {
    clu::set_rows $rows
    foreach mode {0 1 2 3} {
        set table [clu::neighbours $mode]
        set differing 0
        for {set cell 0} {$cell < $clu::cells} {incr cell} {
            set expected {}
            for {set other 0} {$other < $clu::cells} {incr other} {
                if {[takes_from $cell $other $mode]} {
                    lappend expected $other
                }
            }
            if {[lsort -integer [lindex $table $cell]] ne $expected} {
                incr differing
            }
        }
        check "neighbour rule rows $rows mode $mode" $differing 0
    }
}
clu::set_rows 8

# SORTER
set energies [lrepeat 256 0]
set classes [lrepeat 256 0]
foreach {index energy} {7 500 3 500 9 900 200 500} {
    lset energies $index $energy
    lset classes $index 2
}
check "ties to lower index" [clu::rank_seeds $energies $classes] {9 3 7 200}
set energies [lrepeat 256 600]
set classes [lrepeat 256 2]
lset energies 100 601
check "sixteen of many" [clu::rank_seeds $energies $classes] {100 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}

# OFFSETS AND PACKING
set fields [clu::unpack_record [clu::pack_record [dict create iteration 0 converged 1 phi_sum -1 eta_sum -1 \
    energy_sum -1 count 256 seed_phi 31 seed_eta 7 label 3 region 5]]]
check "round trip phi" [dict get $fields phi_sum] -1
check "round trip count" [dict get $fields count] 256
set expected [expr {((1 << 81) - 1) - 31 + (1 << 89) + (31 << 90) + (7 << 95) + (3 << 98) + (5 << 102)}]
check "packed layout" [clu::pack_record [dict create iteration 0 converged 1 phi_sum -1 eta_sum -1 \
    energy_sum -1 count 256 seed_phi 31 seed_eta 7 label 3 region 5]] $expected

# SMALL CLUSTER BY HAND
# Seed 1000 at (2,5), grow 300 and 250 at (2,6) and (2,7), other -50 at (2,8) and 10 at (1,5),
# a lone grow 300 at (2,9) that the other cell at (2,8) does not connect. Sigma 100.
# Labelled: rows 1..3, phi 4..8 (15 cells). Energy 1510, phi sum 300 + 500 - 150 = 650, eta sum -10.
set table [lrepeat 64 [flat_word 100 100 100 100]]
set beats [region_beats [dict create [cell 2 5] {1000 0} [cell 2 6] {300 1} [cell 2 7] {250 2} \
    [cell 2 8] {-50 3} [cell 1 5] {10 0} [cell 2 9] {300 0}]]
set result [clu::process_region $beats $table 6 0]
check "hand cluster records" [llength [dict get $result records]] 1
set fields [lindex [dict get $result records] 0]
foreach {name value} {count 15 energy_sum 1510 phi_sum 650 eta_sum -10 seed_phi 5 seed_eta 2 label 0 region 6 converged 1} {
    check "hand cluster $name" [dict get $fields $name] $value
}
check "lone grow keeps 31" [lindex [dict get $result labels] [cell 2 9]] 31
set changed {}
foreach step [dict get $result steps] {
    lappend changed [tcl::mathop::+ {*}[lindex $step 1]]
}
# 9 cells around the seed, then the phi 7 column (3), then phi 8 (3), then nothing
check "hand cluster flags per iteration" [lrange $changed 0 4] {8 3 3 0 0}
check "late change iteration" [dict get [lindex [dict get $result records_eco] 0] iteration] 4
check "base iteration" [dict get [lindex [dict get $result records] 0] iteration] 0

# Phi offset across the wrap: seed at phi 30, grow at phi 1 is at +3.
set beats [region_beats [dict create [cell 0 30] {1000 0} [cell 0 31] {300 0} [cell 0 0] {300 0} [cell 0 1] {300 0}]]
set fields [lindex [dict get [clu::process_region $beats $table 0 0] records] 0]
# Labelled: rows 0..1, phi 29..2 (12 cells). Phi sum 300 * (1 + 2 + 3) = 1800.
check "wrap count" [dict get $fields count] 12
check "wrap phi sum" [dict get $fields phi_sum] 1800
check "wrap eta sum" [dict get $fields eta_sum] 0

# A merge: rank 1 seed meets rank 0 through grow cells; label 1 disappears.
set beats [region_beats [dict create [cell 5 10] {900 0} [cell 5 11] {300 0} [cell 5 12] {800 0} [cell 0 20] {700 0}]]
set result [clu::process_region $beats $table 1 0]
set labels {}
foreach fields [dict get $result records] {
    lappend labels [dict get $fields label]
}
check "merge removes label 1" $labels {0 2}
check "merge energy" [dict get [lindex [dict get $result records] 0] energy_sum] 2000

# A snake of 24 grow cells from a seed at (0,0) along row 0 does not converge in 20 iterations.
set snake [dict create [cell 0 0] {1000 0}]
for {set phi 1} {$phi < 25} {incr phi} {
    dict set snake [cell 0 $phi] {300 0}
}
set result [clu::process_region [region_beats $snake] $table 0 0]
check "snake not converged" [dict get $result converged] 0
check "snake late change iteration" [dict get [lindex [dict get $result records_eco] 0] iteration] 0
check "snake reach" [lindex [dict get $result labels] [cell 0 20]] 0
check "snake end" [lindex [dict get $result labels] [cell 0 22]] 31
# The ring closes through the wrap at phi 31: (0,31) is a neighbour of the seed but other.
check "snake wrap boundary" [lindex [dict get $result labels] [cell 0 31]] 0

# STREAM FRAMING
proc region_lines {region beats_data} {
    set lines {}
    set first 1
    foreach data $beats_data {
        lappend lines [list 1 $first $region $data]
        set first 0
    }
    return $lines
}
set tables [dict create]
for {set word 0} {$word < 64} {incr word} {
    dict set tables "3 $word" [flat_word 100 100 100 100]
    dict set tables "5 $word" [flat_word 100 100 100 100]
}
set one [region_beats [dict create [cell 4 4] {1000 0}]]
set idle {0 0 0 0}

# accepted at 0, first beat at beat 30 aborts it and is dropped with its 64 beats, accepted again at 96
set lines [lrange [region_lines 3 $one] 0 29]
lappend lines {*}[region_lines 5 $one]
lappend lines {*}[lrepeat 2 $idle]
lappend lines {*}[region_lines 3 $one]
set result [clu::run_stream $lines $tables {} 1 0]
check "R6 counters" [dict get $result counters] {accepted 2 dropped 1 aborted 1 stray 0 noconv 0}
check "R6 status" [dict get $result status] 3
check "R6 record cycle" [lindex [dict get $result records] 0 0] [expr {96 + 64 + 104}]
check "R6 record region" [dict get [clu::unpack_record [lindex [dict get $result records] 0 2]] region] 3

# 95 cycles after the last accepted first beat is dropped, 96 is accepted, and a gap aborts
set lines [region_lines 3 $one]
lappend lines {*}[lrepeat 31 $idle]
lappend lines {*}[region_lines 5 $one]
lappend lines [list 1 1 5 0]
set gapped [region_lines 5 $one]
lappend lines {*}[lrange $gapped 1 9] $idle {*}[lrange $gapped 10 14]
set result [clu::run_stream $lines $tables {} 1 0]
# 95: dropped with 64 beats; 159: accepted (159 - 0 >= 96), then 9 beats, a gap, 5 stray beats
check "spacing counters" [dict get $result counters] {accepted 2 dropped 1 aborted 1 stray 5 noconv 0}
check "spacing status" [dict get $result status] 7
check "one record" [llength [dict get $result records]] 1

# a disabled block drops, a late setting enables it
set lines [region_lines 3 $one]
lappend lines {*}[lrepeat 500 $idle]
lappend lines {*}[region_lines 3 $one]
set result [clu::run_stream $lines $tables {{10 0x004 1}} 0 0]
check "enable setting" [dict get $result counters] {accepted 1 dropped 1 aborted 0 stray 0 noconv 0}
check "enable record" [lindex [dict get $result records] 0 0] [expr {564 + 168}]

# ARRAY STEP AGREES WITH THE REGION MODEL
set result [clu::process_region [region_beats $snake] $table 0 0]
set state [clu::array_reset_state]
set quiet [dict create class_we 0 class_beat 0 class_data 0 rank_we 0 rank_valid 0 rank_cell 0 rank_label 0 \
    window_en 0 snapshot 0 mode 0]
for {set beat 0} {$beat < 64} {incr beat} {
    set data 0
    for {set lane 0} {$lane < 4} {incr lane} {
        set data [expr {$data | ([lindex [dict get $result classes] [expr {4 * $beat + $lane}]] << (2 * $lane))}]
    }
    set state [clu::array_step $state [dict merge $quiet [dict create class_we 1 class_beat $beat class_data $data]]]
}
check "all clear after class writes" [dict get [clu::array_step $state $quiet] all_clear] 1
set state [clu::array_step $state [dict merge $quiet [dict create rank_we 1 rank_valid 1 rank_cell 0 rank_label 0]]]
check "load matches" [dict get $state labels] [dict get $result load]
set state [clu::array_step $state $quiet]
check "all clear low after load" [dict get $state all_clear] 0
for {set step 0} {$step < 20} {incr step} {
    set state [clu::array_step $state [dict merge $quiet [dict create window_en 1]]]
}
set state [clu::array_step $state [dict merge $quiet [dict create snapshot 1]]]
check "snapshot matches" [dict get $state snap] [dict get $result labels]

puts "$passed passed, $failed failed"
exit [expr {$failed != 0}]
