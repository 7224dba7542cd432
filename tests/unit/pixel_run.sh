#!/usr/bin/env bash
# ============================================================================
#  pixel_run.sh   Line counter and pixel merge unit tests with mutants
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
out=${OUT:-$root/build/unit_pixel/run}
passed=0
failed=0

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  echo "pixel: 0 passed, 1 failed"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# The kit's ICG model relies on timing-check delayed nets that Verilator
# leaves undriven, so the benches use this behavioural equivalent.
cat > "$out/ICGx1_ASAP7_75t_R.sv" << 'EOF'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# bench name, top module, summary tag, then the sources
run_bench() {
  local name=$1 top=$2 tag=$3
  shift 3
  local dir=$out/$name
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 8 -Wno-fatal \
       --top-module "$top" -Mdir "$dir/obj" "$root/rtl/ink_pkg.sv" "$@" \
       > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    return 2
  fi
  timeout 300 "$dir/obj/V$top" > "$dir/sim.log" 2>&1
  local status=$?
  grep -q "$tag: [0-9]* passed, 0 failed" "$dir/sim.log" || status=1
  return $status
}

lines_bench() {
  run_bench "$1" pixel_lines_tb pixel_lines "$2" "$root/tests/unit/pixel_lines_tb.sv"
}

merge_bench() {
  run_bench "$1" pixel_merge_tb pixel_merge "$2" "$3" "$root/rtl/clock_gate.sv" \
    "$out/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/pixel_merge_tb.sv"
}

report() {
  local name=$1 tag=$2 status=$3
  if [ "$status" -eq 0 ]; then
    grep "$tag:" "$out/$name/sim.log"
    echo "pass: $name"
    passed=$((passed + 1))
  else
    grep -E "FAIL|$tag:" "$out/$name/sim.log" 2> /dev/null | head -n 20
    echo "FAIL: $name"
    failed=$((failed + 1))
  fi
}

# ---------------------------------------------------------------------------
#  Design as written
# ---------------------------------------------------------------------------
lines_bench lines "$root/rtl/line_counter.sv"
report lines pixel_lines $?
merge_bench merge "$root/rtl/line_counter.sv" "$root/rtl/pixel_merge.sv"
report merge pixel_merge $?

# ---------------------------------------------------------------------------
#  Mutants that the benches must reject
# ---------------------------------------------------------------------------
mutants=()

# unit (line_counter or pixel_merge), name, sed pattern, replacement
mutant() {
  local unit=$1 name=$2 pattern=$3 replacement=$4
  local source=$out/$name.sv
  sed "s/$pattern/$replacement/" "$root/rtl/$unit.sv" > "$source"
  mutants+=("$name")
  (
    if cmp -s "$source" "$root/rtl/$unit.sv"; then
      echo unchanged > "$out/$name.status"
      exit
    fi
    if [ "$unit" = line_counter ]; then
      lines_bench "$name" "$source"
    else
      merge_bench "$name" "$root/rtl/line_counter.sv" "$source"
    fi
    echo $? > "$out/$name.status"
  ) &
}

mutant line_counter binary_count "gray_q  <= count_next ^ (count_next >> 1);" "gray_q  <= count_next;"
mutant line_counter count_cleared_by_vsync "line_edge ? count_q + LINE_W'(1) : count_q;" "vsync_edge ? '0 : line_edge ? count_q + LINE_W'(1) : count_q;"
mutant line_counter first_frame_count "lines_q   <= started_q ? count_q - start_q : '0;" "lines_q   <= count_q - start_q;"
mutant line_counter busy_ignored "assign frame_load  = send_q \& ~frame_busy;" "assign frame_load  = send_q;"
mutant pixel_merge latency_five "assign comp_pix   = pix6_q" "assign comp_pix   = blended"
mutant pixel_merge de_trimmed "assign comp_de    = de6_q" "assign comp_de    = de6_q \& de5_q"
mutant pixel_merge no_tag_check "               \& tag_hit" "               "
mutant pixel_merge blend_not_per_frame "               \& frame_blend_q" "               \& blend_enable"
mutant pixel_merge tags_kept_in_core_reset "end else if (!core_ok) begin" "end else if (1'b0) begin"
mutant pixel_merge palette_at_once "assign palette_load = vsync_edge \& (palette_waiting_q | pal_valid);" "assign palette_load = pal_valid;"
mutant pixel_merge rounding "+ 14'd7;" "+ 14'd8;"
mutant pixel_merge no_panel_clamp "               \& (pair_q < PAIR_W'(PANEL_PAIRS));" "               ;"
wait

for name in "${mutants[@]}"; do
  status=$(cat "$out/$name.status" 2> /dev/null || echo missing)
  if [ "$status" = 1 ]; then
    echo "pass: mutant $name rejected ($(grep -c '^FAIL' "$out/$name/sim.log") failed checks shown)"
    passed=$((passed + 1))
  else
    echo "FAIL: mutant $name not rejected (status $status)"
    failed=$((failed + 1))
  fi
done

echo "pixel: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
