#!/bin/bash
# ============================================================================
#  raster_run.sh   Rasterizer unit tests at 16 and 8 lanes
# ============================================================================
# Usage: tests/unit/raster_run.sh [seeds] [descriptors]
# RASTER_RTL selects another RTL folder (default rtl) and RASTER_BUILD the
# build folder (default build/unit_raster).
set -u
cd "$(dirname "$0")/../.."
seeds=${1:-3}
count=${2:-2000}
build=${RASTER_BUILD:-build/unit_raster}
source_dir=${RASTER_RTL:-rtl}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl="rtl/ink_pkg.sv rtl/clock_gate.sv $source_dir/raster_lane.sv $source_dir/raster_array.sv"
rtl="$rtl $source_dir/span_walker.sv $source_dir/capsule_setup.sv"

if ! command -v verilator >/dev/null || [ ! -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
  echo "FAIL: verilator or the kit cell models not found"
  echo "raster: 0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$build/kit.vlt"

runs_passed=0
runs_failed=0

# build name top parameters... ; returns non-zero on a build failure
build() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$name" -o "$top" "$@" \
    "$build/kit.vlt" $rtl "tests/unit/$top.sv" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$build/$name.build.log" 2>&1
}

# run label executable arguments...
run() {
  local label=$1 executable=$2
  shift 2
  local log="$build/$label.log"
  timeout 1800 "$executable" "$@" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E ': [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $status -eq 0 ] && echo "$summary" | grep -q ' 0 failed$'; then
    runs_passed=$((runs_passed + 1))
  else
    runs_failed=$((runs_failed + 1))
    grep FAIL "$log" | head -5
  fi
  echo "$label: ${summary:-no summary (status $status)}"
}

if build lane raster_lane_tb; then
  for seed in $(seq 1 "$seeds"); do
    run "lane_seed$seed" "$build/lane/raster_lane_tb" +seed=$seed +cycles=200000
  done
else
  echo "raster_run: raster_lane_tb build failed, see $build/lane.build.log"
  runs_failed=$((runs_failed + 1))
fi

for lanes in 16 8; do
  if build "lanes$lanes" raster_tb -GLANES=$lanes; then
    for seed in $(seq 1 "$seeds"); do
      run "lanes${lanes}_seed$seed" "$build/lanes$lanes/raster_tb" +seed=$seed +count=$count
    done
  else
    echo "raster_run: raster_tb build failed at LANES=$lanes, see $build/lanes$lanes.build.log"
    runs_failed=$((runs_failed + 1))
  fi
done

echo "raster: $runs_passed passed, $runs_failed failed"
[ $runs_failed -eq 0 ]
