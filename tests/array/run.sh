#!/bin/bash
# Usage: tests/array/run.sh [-sim] [-ports] [-rows N CASE_FOLDER...]
#   no folders: the committed array cases at 6 rows, then cases generated for 7 and 8 rows
#   -sim: run in the simulator given by ARRAY_SIM (from $(SIM) in the make fragment) instead of Verilator
#   -ports: check snap_label and all_clear only, without reading the cells' registers
#   ARRAY_DUT_DIRS: folders searched for the array's modules, rtl by default
#   ARRAY_CELL_NAMES: "LABEL CLASS FLAG" register names inside clu_label_cell, when they differ from the testbench's
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${ARRAY_BUILD:-$root/build/array}
verilator=${VERILATOR:-verilator}
tclsh=${TCLSH:-tclsh}
simulator=""
rows_given=""
folders=()
defines=()

if [ -n "${ARRAY_CELL_NAMES:-}" ]; then
    read -r label_name class_name flag_name <<< "$ARRAY_CELL_NAMES"
    defines+=(+define+CELL_LABEL="$label_name" +define+CELL_CLASS="$class_name" +define+CELL_FLAG="$flag_name")
fi

while [ $# -gt 0 ]; do
    case "$1" in
        -sim) simulator=${ARRAY_SIM:?ARRAY_SIM is not set}; shift ;;
        -rows) rows_given=$2; shift 2 ;;
        -ports) defines+=(+define+ARRAY_PORTS_ONLY); shift ;;
        *) folders+=("$1"); shift ;;
    esac
done

# Module search path: the design (ARRAY_DUT_DIRS, default rtl), the bench's models, the local clock-gate model
search=()
for directory in ${ARRAY_DUT_DIRS:-rtl} tb/models tests/array; do
    search+=(-y "$directory")
done
mkdir -p "$build"
passed=0
failed=0

run_cases() {
    local rows=$1
    shift
    local binary="$build/verilator$rows/sim"
    if [ -z "$simulator" ]; then
        rm -rf "$build/verilator$rows"
        if ! timeout 900 "$verilator" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                --top-module clu_label_array_tb -GETA_ROWS="$rows" "${search[@]}" \
                --Mdir "$build/verilator$rows" -o sim "${defines[@]}" tests/array/clu_label_array_tb.sv \
                > "$build/build$rows.log" 2>&1; then
            echo "FAIL build at $rows rows (see $build/build$rows.log)"
            tail -20 "$build/build$rows.log"
            failed=$((failed + $#))
            return
        fi
    fi
    for folder in "$@"; do
        local name
        name=$(basename "$folder")
        local log="$build/$name.$rows.log"
        if [ -z "$simulator" ]; then
            timeout 120 "$binary" +case="$folder" > "$log" 2>&1
        else
            timeout 300 $simulator "${search[@]}" "${defines[@]}" tests/array/clu_label_array_tb.sv --top clu_label_array_tb \
                -GETA_ROWS="$rows" +case="$folder" > "$log" 2>&1
        fi
        local status=$?
        if [ $status -eq 0 ] && grep -q "^array .* PASSED" "$log" && ! grep -q "MISMATCH" "$log"; then
            echo "PASS $name at $rows rows: $(grep '^array .* checks' "$log" | sed 's/^array [^:]*: //')"
            passed=$((passed + 1))
        else
            [ $status -eq 124 ] && echo "watchdog: $name at $rows rows ran past its time limit"
            echo "FAIL $name at $rows rows (exit $status, log $log)"
            grep -E "MISMATCH|FAILED|Error|error|fatal" "$log" | head -12
            failed=$((failed + 1))
        fi
    done
}

if [ ${#folders[@]} -gt 0 ]; then
    run_cases "${rows_given:-6}" "${folders[@]}"
else
    run_cases 6 tests/cases/array_random tests/cases/array_seeds tests/cases/array_clusters
    for rows in 7 8; do
        generated="$build/cases$rows"
        rm -rf "$generated"
        if ! "$tclsh" model/gen_cases.tcl -eta "$rows" -out "$generated" \
                -only array_random,array_seeds,array_clusters > "$build/gen$rows.log" 2>&1; then
            echo "FAIL case generation at $rows rows"
            cat "$build/gen$rows.log"
            failed=$((failed + 3))
            continue
        fi
        run_cases "$rows" "$generated/array_random" "$generated/array_seeds" "$generated/array_clusters"
    done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
