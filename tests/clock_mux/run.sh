#!/usr/bin/env bash
# ============================================================================
#  run.sh   Clock mux switching simulation and pulse check
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

out=build/clock_mux
seeds=${SEEDS:-"1 2 3 4 5 6"}
passed=0
failed=0

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    echo "clock_mux: 0 passed, 1 failed"
    exit 1
  fi
done

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit=(
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

rm -rf "$out"
mkdir -p "$out"

# The kit models carry their own `timescale; the testbench goes first so the
# RTL, which has none, inherits femtoseconds from it.
build() {
  local name=$1 mux=$2
  if ! iverilog -g2012 -o "$out/$name.vvp" tests/clock_mux/tb_clock_mux.sv \
       "$mux" rtl/clock_test_mux.sv "${kit[@]}" > "$out/$name.build.log" 2>&1; then
    cat "$out/$name.build.log"
    return 1
  fi
}

simulate() {
  local name=$1 seed=$2
  timeout 600 vvp -n "$out/$name.vvp" "+seed=$seed" "+log=$out/$name.$seed.edges" \
    > "$out/$name.$seed.sim.log" 2>&1
}

# ---------------------------------------------------------------------------
#  Design as written
# ---------------------------------------------------------------------------
if build good rtl/clock_glitchfree_mux.sv; then
  for seed in $seeds; do
    if simulate good "$seed" && python3 tests/clock_mux/check_pulses.py \
         --min-switches pixel_mux=200 --min-switches pixel_clk=20 \
         "$out/good.$seed.edges" | tee "$out/good.$seed.check.log"; then
      echo "pass: seed $seed"
      passed=$((passed + 1))
    else
      tail -n 5 "$out/good.$seed.sim.log"
      echo "FAIL: seed $seed"
      failed=$((failed + 1))
    fi
  done
else
  echo "FAIL: build"
  failed=$((failed + 1))
fi

# ---------------------------------------------------------------------------
#  The checker must reject a glitch
# ---------------------------------------------------------------------------
expect_reject() {
  local label=$1 record=$2
  local log="$out/$label.check.log"
  if python3 tests/clock_mux/check_pulses.py "$record" > "$log" 2>&1; then
    echo "FAIL: $label accepted"
    failed=$((failed + 1))
  elif grep -q "pulse from" "$log"; then
    grep -m 1 "pulse from" "$log"
    echo "pass: $label rejected"
    passed=$((passed + 1))
  else
    cat "$log"
    echo "FAIL: $label rejected for another reason"
    failed=$((failed + 1))
  fi
}

expect_reject glitch_case tests/cases/clock_mux_glitch.txt

# a plain select mux in place of the glitch-free one
cat > "$out/plain_mux.sv" << 'EOF'
module clock_glitchfree_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel_b,
  output logic clk_out
);
  assign clk_out = sel_b ? clk_b : clk_a;
endmodule
EOF

if build plain "$out/plain_mux.sv" && simulate plain 1; then
  expect_reject plain_mux "$out/plain.1.edges"
else
  echo "FAIL: plain mux run"
  failed=$((failed + 1))
fi

# the textbook cross-coupling, which looks only at the other enable and
# fails when sel_b changes back in the middle of a switch
sed -e "s/\.B (meta_a_n),/.B (1'b1),/" -e "s/\.B (meta_b_n),/.B (1'b1),/" \
  rtl/clock_glitchfree_mux.sv > "$out/enable_only_mux.sv"

if build enable_only "$out/enable_only_mux.sv" && simulate enable_only 1; then
  expect_reject enable_only_mux "$out/enable_only.1.edges"
else
  echo "FAIL: enable-only mux run"
  failed=$((failed + 1))
fi

echo "clock_mux: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
