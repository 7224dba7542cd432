#!/usr/bin/env bash
# ============================================================================
#  run.sh   Build the compositor testbench and run its tests
# ============================================================================
# Usage: tb/run.sh [test ...]   (every test when none is named)
# PERIOD_NS sets the core clock period, as sign-off appends it to every run.
# BENCH_DIR, RTL_DIR and BENCH_JOBS move the output, take the RTL from
# another folder (a broken copy, say) and pin the build's thread count.
set -uo pipefail

cd "$(dirname "$0")/.."

out=${BENCH_DIR:-build/bench}
rtl_dir=${RTL_DIR:-rtl}
jobs=${BENCH_JOBS:-$(nproc)}
period=${PERIOD_NS:-0.8888}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload func60 queue rmw exhaust retire regs palette resets reset_all passthrough edges)
fi

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit=(
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
rtl=("$rtl_dir/ink_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/ink_pkg.sv" ] || rtl+=("$file")
done

mkdir -p "$out"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
     --top-module ink_compositor_tb -Mdir "$out/obj" \
     "${rtl[@]}" models/*.v "${kit[@]}" tb/ink_compositor_tb.sv > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -40
  echo "FAIL: bench build, see $out/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
#  Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
printf "%-12s %-6s %8s  %s\n" test result cpu_s note
for test in "${tests[@]}"; do
  log="$out/$test.log"
  start=$(date +%s.%N)
  /usr/bin/time -f "%U %S" -o "$out/$test.time" timeout 600 \
    "$out/obj/Vink_compositor_tb" "+test=$test" "+period_ns=$period" > "$log" 2>&1
  cpu=$(awk '{printf "%.2f", $1 + $2}' "$out/$test.time" 2>/dev/null || echo "?")
  verdict=$(grep -v -E "^- |^FIGURE " "$log" | grep -v "^\s*$" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "%-12s %-6s %8s  %s\n" "$test" PASS "$cpu" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "%-12s %-6s %8s  %s\n" "$test" FAIL "$cpu" "$(grep -m1 'BENCH FAIL' "$log" | cut -c1-160)"
  fi
done
echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
