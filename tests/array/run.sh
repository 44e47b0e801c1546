#!/bin/bash
# Usage: tests/array/run.sh [-sim] [-ports] [-rtl DIR] [-revision N] [-copies N] [-rows N] [CASE_FOLDER...]
#   no folders: the committed array cases at 6 rows, then cases generated for 7 and 8 rows
#     (revision 2: the committed cases at 6 rows only; -rows N: that row count only)
#   -rtl DIR: take the array's modules from DIR (relative to the repository) instead of rtl, for example build/eco/rtl
#   -revision N: check the tile clock gates as revision N enables them (1 frozen RTL, 2 late change)
#   -sim: run in the simulator given by ARRAY_SIM (from $(SIM) in the make fragment) instead of Verilator
#   -ports: check snap_label and all_clear only, without reading the cells' registers
#   -copies N: give the array boundary_mode in N equal copies (the speed grade takes 4)
#   ARRAY_DUT_DIRS: folders searched for the array's modules, rtl by default
#   ARRAY_CELL_NAMES: "LABEL CLASS FLAG" register names inside clu_label_cell, when they differ from the testbench's
#   ARRAY_JOBS: Verilator build jobs, 4 by default
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${ARRAY_BUILD:-$root/build/array}
verilator=${VERILATOR:-verilator}
tclsh=${TCLSH:-tclsh}
simulator=""
rows_given=""
rtl_dirs=${ARRAY_DUT_DIRS:-rtl}
revision=1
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
        -rtl) rtl_dirs=${2:?-rtl needs a folder}; shift 2 ;;
        -revision) revision=${2:?-revision needs a number}; shift 2 ;;
        -copies) defines+=(+define+ARRAY_MODE_COPIES="${2:?-copies needs a number}"); shift 2 ;;
        *) folders+=("$1"); shift ;;
    esac
done

case "$revision" in
    1) ;;
    2) build=${ARRAY_BUILD:-$root/build/array/revision2} ;;
    *) echo "FAIL: revision $revision is not 1 or 2"; exit 1 ;;
esac
defines+=(+define+ARRAY_REVISION="$revision")

# A missing design folder would leave the build to find the array elsewhere on the path.
array_found=""
for directory in $rtl_dirs; do
    if [ ! -d "$directory" ]; then
        echo "FAIL: design folder $directory not found"
        exit 1
    fi
    [ -f "$directory/clu_label_array.v" ] && array_found=yes
done
if [ -z "$array_found" ]; then
    echo "FAIL: no clu_label_array.v in $rtl_dirs"
    exit 1
fi

# Module search path: the design (-rtl or ARRAY_DUT_DIRS, default rtl), the bench's models, the local clock-gate model
search=()
for directory in $rtl_dirs tb/models tests/array; do
    search+=(-y "$directory")
done
mkdir -p "$build"
echo "array test: revision $revision, design in $rtl_dirs"
passed=0
failed=0

run_cases() {
    local rows=$1
    shift
    local binary="$build/verilator$rows/sim"
    if [ -z "$simulator" ]; then
        rm -rf "$build/verilator$rows"
        if ! timeout 900 "$verilator" --binary --timing -j "${ARRAY_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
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
    if [ -n "$rows_given" ]; then
        row_counts=$rows_given
    elif [ "$revision" = 2 ]; then
        row_counts=6
    else
        row_counts="6 7 8"
    fi
    for rows in $row_counts; do
        if [ "$rows" = 6 ]; then
            run_cases 6 tests/cases/array_random tests/cases/array_seeds tests/cases/array_clusters
            continue
        fi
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
