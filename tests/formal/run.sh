#!/usr/bin/env bash
# ============================================================================
#  run.sh   Formal check of line fetches against slot retires
# ============================================================================
#
# Usage: tests/formal/run.sh [--fetch-bound N] [--span-bound N] [--depth N]
#
# Without bounds the script proves a fetch read within 16 cycles of a
# retire's map write and a span entry no earlier than 24 cycles after it.
# The worst cases are 13 and 24 cycles, so it then checks that a fetch bound
# of 12 and a span bound of 25 each fail with a trace from reset. With a
# bound given it runs only that proof. BUILD_DIR holds the models and runs,
# TIME_LIMIT caps each run in seconds.

set -euo pipefail

cd "$(dirname "$0")/../.."

fetch_bound=16
span_bound=24
depth=52
given=0
out=${BUILD_DIR:-build/formal}
limit=${TIME_LIMIT:-600}

while [ $# -gt 0 ]; do
  case $1 in
    --fetch-bound) fetch_bound=$2; given=1; shift 2 ;;
    --span-bound)  span_bound=$2; given=1; shift 2 ;;
    --depth)       depth=$2; shift 2 ;;
    *)
      echo "unknown option: $1"
      echo "formal: 0 passed, 1 failed"
      exit 1
      ;;
  esac
done

for tool in yosys sby yosys-smtbmc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    echo "formal: 0 passed, 1 failed"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

rtl=(rtl/ink_pkg.sv rtl/span_walker.sv rtl/raster_array.sv rtl/raster_lane.sv
     rtl/tile_manager.sv rtl/coverage_rmw.sv rtl/line_fetcher.sv rtl/clock_gate.sv
     rtl/sram_tile_map.sv rtl/sram_dirty.sv rtl/sram_bank.sv
     models/fakeram7_2048x39.v models/fakeram7_128x64.v models/fakeram_256x128.v
     tests/formal/kit_cells.sv tests/formal/fetch_retire_check.sv)

# Each cut point drives a signal with a free value in every cycle, so the
# model keeps every behaviour of the RTL and a proof carries over to it.
# Cut here: the sweep counters, so a sweep can end at any time; span
# positions, coverage and segment extents; tile numbers in the lookup cache
# and the command's tile index; write-back tags and stage addresses of the
# read-modify-write unit; the fetcher's line, tile and word counters. The
# state machines, the valid flags of the span path and the fetcher's buffer
# flags stay exact.
cuts="w:u_tiles.sweep_addr w:u_rmw.sweep_addr
      w:cov_col w:cov_row w:cov_color w:cov_data
      w:u_walker.last_row w:u_walker.last_span
      w:u_tiles.cache_tile w:u_tiles.read_field w:u_tiles.cmd_in_range
      w:u_rmw.wb_tag w:u_rmw.wb_valid w:u_rmw.wb_dirty
      w:u_rmw.s1_addr w:u_rmw.s2_addr w:u_rmw.s3_addr
      w:u_fetch.next_line w:u_fetch.next_valid w:u_fetch.tile_next
      w:u_fetch.map_count w:u_fetch.color_written"

passed=0
failed=0

# name, fetch bound, span bound, expected failing property or "none"
check() {
  local name=$1 fetch=$2 span=$3 expect=$4
  local dir=$out/$name

  mkdir -p "$dir"
  echo "=== $name: fetch read within $fetch cycles, span entry after $span cycles"

  # ------------------------------------------------------------------------
  #  Elaboration
  # ------------------------------------------------------------------------
  # The units' own assertions use $onehot0, which read_slang cannot lower, so
  # they are dropped and the properties come in through read_verilog. The
  # SRAM macros and the raster lanes are cut out, so every word read and
  # every coverage value is free.
  if ! yosys -q -l "$dir/elaborate.log" -p "
      read_verilog -sv -formal tests/formal/fetch_retire_props.sv
      chparam -set FETCH_BOUND $fetch -set SPAN_BOUND $span fetch_retire_props
      read_slang --threads 1 --ignore-assertions --top fetch_retire_check \
        --blackboxed-module raster_lane --blackboxed-module fakeram7_2048x39 \
        --blackboxed-module fakeram7_128x64 --blackboxed-module fakeram_256x128 \
        ${rtl[*]}
      hierarchy -top fetch_retire_check
      proc
      select -assert-count 18 t:raster_lane t:fakeram*
      cutpoint t:raster_lane t:fakeram*
      flatten
      opt_clean
      write_rtlil $dir/elaborated.il" > /dev/null; then
    tail -20 "$dir/elaborate.log"
    echo "FAIL: $name elaboration"
    failed=$((failed + 1))
    return
  fi

  if ! python3 tests/formal/ungate.py "$dir/elaborated.il" "$dir/ungated.il" clk; then
    echo "FAIL: $name clock gates"
    failed=$((failed + 1))
    return
  fi

  # ------------------------------------------------------------------------
  #  Abstraction
  # ------------------------------------------------------------------------
  if ! yosys -q -l "$dir/abstract.log" -p "
      read_rtlil $dir/ungated.il
      select -assert-none t:ICGx1_ASAP7_75t_R
      select -assert-none t:\$dff t:\$dffe %u w:clk %co:+[CLK] %d
      select -assert-none t:\$dff t:\$dffe %u r:CLK_POLARITY=0 %i
      select -assert-count 22 $(echo $cuts)
      cutpoint $(echo $cuts)
      opt_clean
      write_rtlil $dir/model.il" > /dev/null; then
    tail -20 "$dir/abstract.log"
    echo "FAIL: $name abstraction"
    failed=$((failed + 1))
    return
  fi

  # ------------------------------------------------------------------------
  #  Proof
  # ------------------------------------------------------------------------
  # Base case and induction run side by side, one thread each.
  cat > "$dir/fetch_retire.sby" << EOF
[options]
mode prove
depth $depth
timeout $limit

[engines]
smtbmc yices

[script]
read_rtlil model.il
prep -top fetch_retire_check

[files]
model.il
EOF

  local start status=0 seconds result
  start=$(date +%s)
  (cd "$dir" && timeout $((limit + 60)) sby -j 2 -f fetch_retire.sby) > "$dir/sby.log" 2>&1 \
    || status=$?
  seconds=$(( $(date +%s) - start ))
  result=$(grep -oE "DONE \([A-Z]+" "$dir/sby.log" | tail -1 | cut -c7- || true)
  grep -E "summary: +(engine_0 .* returned|failed assertion|successful)" "$dir/sby.log" \
    | sed 's/^SBY [ 0-9:]*\[[^]]*\] summary: */  /' || true

  if [ "$expect" = none ] && [ "$status" -eq 0 ] && [ "$result" = PASS ]; then
    echo "PASS: $name proven ($seconds s)"
    passed=$((passed + 1))
  elif [ "$expect" != none ] && [ "$result" = FAIL ] \
       && grep -qE "summary: +failed assertion fetch_retire_check\.u_props\.$expect .* step [0-9]+" "$dir/sby.log"; then
    echo "PASS: $name fails on $expect as it must ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name ${result:-no result}, expected ${expect/none/a proof} ($seconds s), see $dir/sby.log"
    failed=$((failed + 1))
  fi
}

if [ "$given" -eq 1 ]; then
  check bounds "$fetch_bound" "$span_bound" none
else
  check proof 16 24 none
  check fetch_below 12 24 fetch_bound
  check span_above 16 25 span_bound
fi

echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
