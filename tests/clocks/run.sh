#!/bin/bash
# Usage: tests/clocks/run.sh [-rtl DIR]
#   runs the top-level testbench with probes in the tile clock gates, on the RTL in DIR (rtl by default),
#   for the runs that check every tile clock: workload, typical and clusters
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
verilator=${VERILATOR:-verilator}
rtl_dir=rtl
if [ "${1:-}" = -rtl ]; then
    rtl_dir=${2:?-rtl needs a folder}
fi
if [ ! -f "$rtl_dir/clu.v" ]; then
    echo "FAIL: no clu.v in $rtl_dir"
    exit 1
fi
build=${CLOCKS_BUILD:-$root/build/clocks/$(echo "$rtl_dir" | tr / _)}
rm -rf "$build"
mkdir -p "$build"

# BUILD
# The design, the memory models and the clock gate model of the array test come from their folders by module name.
echo "tile clocks: design in $rtl_dir"
if ! timeout 3600 "$verilator" --binary --timing -j "${CLOCKS_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -DCLU_TB_PROBES --top-module clu_tb \
        -y "$rtl_dir" -y tb/models -y tests/array \
        --Mdir "$build/obj" -o bench tb/clu_tb_probes.sv tb/clu_tb.sv tb/clu_tb_gates.sv \
        > "$build/build.log" 2>&1; then
    echo "FAIL build (see $build/build.log)"
    tail -20 "$build/build.log"
    exit 1
fi

# RUNS
passed=0
failed=0
for test in workload typical clusters; do
    log=$build/$test.log
    timeout 300 "$build/obj/bench" +test="$test" +tile_clocks > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
        echo "PASS $test: $(grep "^run $test: .*macro" "$log" | sed 's/^run [^:]*: //')"
        passed=$((passed + 1))
    else
        echo "FAIL $test (exit $status, log $log)"
        grep "BENCH FAIL" "$log" | head -8
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
