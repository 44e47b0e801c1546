#!/bin/bash
# Usage: tests/proofs/run.sh [-rtl DIR]
#   proves schedule facts of the sequencer and the sorter (tests/proofs/schedule.sv) on the RTL in DIR (rtl by
#   default), each then on a copy of the RTL that breaks it, where a search from reset must find a trace: a
#   proof that cannot fail proves nothing
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
sby=${SBY:-sby}
rtl_dir=rtl
if [ "${1:-}" = -rtl ]; then
    rtl_dir=${2:?-rtl needs a folder}
fi
build=${PROOFS_BUILD:-$root/build/proofs/$(echo "$rtl_dir" | tr / _)}
rm -rf "$build"
mkdir -p "$build"

for file in clu_sequencer.v clu_seed_sorter.v; do
    if [ ! -f "$rtl_dir/$file" ]; then
        echo "FAIL: no $file in $rtl_dir"
        exit 1
    fi
done

# run NAME PROPERTY MODE DEPTH [SED]: one proof folder with the RTL, edited by SED in clu_sequencer.v if given.
# A proof is an unbounded one (property directed reachability); a bad copy is searched from reset deep enough
# to reach the region's snapshot, so that its failure is a real trace.
run() {
    local name=$1 property=$2 mode=$3 depth=$4 edit=${5:-}
    local dir=$build/$name
    local engine="abc pdr"
    mkdir -p "$dir"
    cp "$rtl_dir/clu_sequencer.v" "$rtl_dir/clu_seed_sorter.v" "$dir/"
    if [ -n "$edit" ]; then
        sed -i "$edit" "$dir/clu_sequencer.v"
        if cmp -s "$rtl_dir/clu_sequencer.v" "$dir/clu_sequencer.v"; then
            echo "error: the edit found nothing in clu_sequencer.v"
            return
        fi
        engine="smtbmc yices"
    fi
    cat > "$dir/schedule.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
$engine

[script]
read_verilog clu_sequencer.v clu_seed_sorter.v
read_verilog -formal -D$property schedule.sv
prep -top schedule_check

[files]
$dir/clu_sequencer.v
$dir/clu_seed_sorter.v
$root/tests/proofs/schedule.sv
SBY
    (cd "$dir" && timeout 600 "$sby" -f schedule.sby > sby.log 2>&1)
    local status=$?
    # sby returns 0 for a proof, 2 for a counterexample; anything else is an error and no answer.
    if [ $status -eq 0 ] && grep -q "DONE (PASS" "$dir/sby.log"; then
        echo pass
    elif [ $status -eq 2 ] && grep -q "DONE (FAIL" "$dir/sby.log"; then
        echo fail
    else
        echo "error $status"
    fi
}

failed=0
check() {
    local property=$1 what=$2 bad_what=$3 edit=$4
    local good bad
    good=$(run "$property" "$property" prove 20)
    bad=$(run "${property}_bad" "$property" bmc 110 "$edit")
    echo "$what, design in $rtl_dir: $good ($build/$property/sby.log)"
    echo "  the same $bad_what: $bad ($build/${property}_bad/sby.log)"
    if [ "$good" = pass ] && [ "$bad" = fail ]; then
        echo "PASS $what"
    else
        echo "FAIL $what"
        failed=$((failed + 1))
    fi
}

check RANK_WINDOW "rank load and windows apart" "with the first window a cycle earlier" \
    's/^\( *localparam \[6:0\] WINDOW_FIRST = BEATS + \)12;/\111;/'
check RANK_SNAPSHOT "a rank load before every snapshot" "with the rank start after the snapshot" \
    's/^\( *localparam \[6:0\] RANK_CYCLE = BEATS + \)7;/\140;/'

[ $failed -eq 0 ]
