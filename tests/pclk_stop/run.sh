#!/bin/bash
# Usage: tests/pclk_stop/run.sh [-rtl DIR] [-period NS] [+PLUSARG...]
#   stops pclk around short core resets and starts it again across the ready level's rise, with a write to
#   TABLE_ADDR set up at the first or second edge, on the RTL in DIR (rtl by default) with the core clock
#   period NS (1.176 by default)
#   plusargs narrow or widen the sweep: +delay_first_ns, +delay_last_ns, +delay_step_ns, +widths (1 to 3),
#   +setup_edges (1 to 3), +stop (0 at the end of the last access, 1 after two idle edges, 2 after the reset,
#   3 at the first edge after the core's ready level to the bridge falls)
#   PCLK_STOP_SIM: the simulator command (from $(SIM) in the make fragment), which compiles and runs at once
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
simulator=${PCLK_STOP_SIM:-}
rtl_dir=rtl
period=1.176
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        -rtl) rtl_dir=${2:?-rtl needs a folder}; shift 2 ;;
        -period) period=${2:?-period needs a value in ns}; shift 2 ;;
        +*) plusargs+=("$1"); shift ;;
        *) echo "FAIL: unknown argument $1"; exit 1 ;;
    esac
done

fail() {
    echo "FAIL pclk stop: $1"
    exit 1
}

[ -n "$simulator" ] || fail "PCLK_STOP_SIM is not set"
command -v "${simulator%% *}" > /dev/null || fail "no simulator ${simulator%% *}"
[ -f "$rtl_dir/clu.v" ] || fail "no clu.v in $rtl_dir"

# The design's files by name from the design description, taken from the chosen folder.
names=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "no file list in design.json"
sources=()
for name in $names; do
    file=$rtl_dir/$(basename "$name")
    [ -f "$file" ] || fail "no $file"
    sources+=("$file")
done
models=(tb/models/fakeram7_64x256.v tb/models/fakeram7_128x64.v tests/array/ICGx2_ASAP7_75t_R.v)

build=$root/build/pclk_stop/runs/$(echo "$rtl_dir" | tr / _)
rm -rf "$build"
mkdir -p "$build"
log=$build/sim.log
echo "pclk stop: design in $rtl_dir, clk $period ns"

# RUN
start=$(date +%s)
timeout 600 $simulator --timescale 1ns/1ps "${sources[@]}" "${models[@]}" tests/pclk_stop/clu_pclk_stop_tb.sv \
    --top clu_pclk_stop_tb +period_ns="$period" "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# The simulator may print notes after the bench's last line, so the verdict is read by its words.
summary=$(grep -m1 "^summary:" "$log")
grep "^reset .* edges, " "$log"
if [ $status -eq 0 ] && [ -n "$summary" ] && grep -qx "PASS" "$log" && ! grep -qx "FAIL" "$log" \
        && ! grep -q "^CHECK FAIL" "$log"; then
    echo "PASS pclk stop on $rtl_dir: ${summary#summary: } (${seconds} s)"
    exit 0
fi
echo "FAIL pclk stop on $rtl_dir (exit $status, ${seconds} s, log $log)"
[ -n "$summary" ] && echo "$summary" || echo "no summary line in the log"
grep "^CHECK FAIL" "$log"
[ -n "$(grep -m1 "^CHECK FAIL" "$log")" ] || tail -5 "$log"
exit 1
