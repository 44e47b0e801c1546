#!/bin/bash
# Usage: tests/proofs/run.sh [-rtl DIR]
#   proves by k-induction that the rank load and the label windows never fall in the same cycle, on the RTL in
#   DIR (rtl by default), then runs the same proof on a copy whose windows start one cycle earlier, where it
#   must fail: a proof that cannot fail proves nothing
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
mkdir -p "$build/good" "$build/bad"

for file in clu_sequencer.v clu_seed_sorter.v; do
    if [ ! -f "$rtl_dir/$file" ]; then
        echo "FAIL: no $file in $rtl_dir"
        exit 1
    fi
    cp "$rtl_dir/$file" "$build/good/$file"
    cp "$rtl_dir/$file" "$build/bad/$file"
done

# The bad copy: the first window one cycle earlier, in the last cycle of the rank load.
sed -i 's/^\( *localparam \[6:0\] WINDOW_FIRST = BEATS + \)12;/\111;/' "$build/bad/clu_sequencer.v"
if cmp -s "$build/good/clu_sequencer.v" "$build/bad/clu_sequencer.v"; then
    echo "FAIL: the first window's cycle was not found in clu_sequencer.v, so the bad copy equals the design"
    exit 1
fi

# One proof folder for each copy. For the design, k-induction at a depth that covers the rank load's four cycles
# and the counter's steps into it. For the bad copy, a search from reset deep enough to reach the first window,
# so that its failure is a real trace and not an unreached induction step.
prove() {
    local copy=$1
    local mode=$2
    local depth=$3
    cat > "$build/$copy/rank_window.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_verilog clu_sequencer.v clu_seed_sorter.v
read_verilog -formal rank_window.sv
prep -top rank_window_check

[files]
$build/$copy/clu_sequencer.v
$build/$copy/clu_seed_sorter.v
$root/tests/proofs/rank_window.sv
SBY
    (cd "$build/$copy" && timeout 600 "$sby" -f rank_window.sby > sby.log 2>&1)
    local status=$?
    # sby returns 0 for a proof, 2 for a counterexample; anything else is an error and no answer.
    if [ $status -eq 0 ] && grep -q "DONE (PASS" "$build/$copy/sby.log"; then
        echo pass
    elif [ $status -eq 2 ] && grep -q "DONE (FAIL" "$build/$copy/sby.log"; then
        echo fail
    else
        echo "error $status"
    fi
}

good=$(prove good prove 8)
bad=$(prove bad bmc 90)
echo "rank load and windows apart, design in $rtl_dir: $good ($build/good/sby.log)"
echo "the same with windows a cycle earlier: $bad ($build/bad/sby.log)"
if [ "$good" = pass ] && [ "$bad" = fail ]; then
    echo "PASS rank load and windows"
    exit 0
fi
echo "FAIL rank load and windows"
exit 1
