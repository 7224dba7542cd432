#!/usr/bin/env bash
# ============================================================================
#  store_run.sh   Build and run the tile-store unit tests
# ============================================================================
#
# Usage: tests/unit/store_run.sh [test ...]   (tests: rmw tiles fetch)
#
# SRAM_MODELS can replace the SRAM wrappers and macro models. BUILD_DIR
# holds the Verilator builds.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build_dir=${BUILD_DIR:-build/unit_store/run}
sram_models=${SRAM_MODELS:-"rtl/sram_tile_map.sv rtl/sram_dirty.sv rtl/sram_bank.sv
    models/fakeram7_2048x39.v models/fakeram7_128x64.v models/fakeram_256x128.v"}
kit_cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests=${*:-rmw tiles fetch}

for file in $sram_models "$kit_cells"; do
    if [ ! -f "$file" ]; then
        echo "missing simulation source: $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

common=(rtl/ink_pkg.sv rtl/clock_gate.sv $sram_models "$kit_cells")
flags=(--binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style
       -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-initial unique)

passed=0
failed=0

run() {
    local name=$1
    local top=$2
    shift 2
    local dir=$build_dir/$name
    mkdir -p "$dir"
    if ! verilator "${flags[@]}" --Mdir "$dir" --top-module "$top" "$@" >"$dir/build.log" 2>&1; then
        echo "$name: build failed, see $dir/build.log"
        failed=$((failed + 1))
        return
    fi
    if "$dir/V$top" +verilator+seed+7 +verilator+rand+reset+2 >"$dir/run.log" 2>&1; then
        grep -E "^store_" "$dir/run.log"
        passed=$((passed + 1))
    else
        grep -E "^(store_|ERROR|%)" "$dir/run.log" | head -40
        echo "$name: FAILED, see $dir/run.log"
        failed=$((failed + 1))
    fi
}

for test in $tests; do
    case $test in
        rmw)
            for lanes in 16 8; do
                run rmw_$lanes store_rmw_tb -GLANES=$lanes -GSEED=$((lanes / 8)) "${common[@]}" \
                    rtl/coverage_rmw.sv tests/unit/store_rmw_tb.sv
            done
            ;;
        tiles)
            for lanes in 16 8; do
                run tiles_$lanes store_tiles_tb -GLANES=$lanes -GSEED=$((lanes / 8)) "${common[@]}" \
                    rtl/tile_manager.sv tests/unit/store_tiles_tb.sv
            done
            ;;
        fetch)
            for lanes in 16 8; do
                run fetch_$lanes store_fetch_tb -GLANES=$lanes -GSEED=$((lanes / 8)) "${common[@]}" \
                    rtl/tile_manager.sv rtl/coverage_rmw.sv rtl/line_fetcher.sv \
                    tests/unit/store_fetch_tb.sv
            done
            ;;
        *)
            echo "unknown test: $test"
            failed=$((failed + 1))
            ;;
    esac
done

echo "store: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
