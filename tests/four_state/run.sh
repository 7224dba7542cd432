#!/usr/bin/env bash
# ============================================================================
#  run.sh   Four-state reset simulation of the compositor (Icarus)
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

out=build/four_state
passed=0
failed=0

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    echo "four_state: 0 passed, 1 failed"
    exit 1
  fi
done

# /usr/bin carries an older Icarus
version=$( (iverilog -V 2>&1 || true) | head -n 1)
major=$(echo "$version" | sed -n -E 's/^Icarus Verilog version ([0-9]+)\..*/\1/p')
if [ -z "$major" ] || [ "$major" -lt 13 ]; then
  echo "FAIL: Icarus Verilog 13 needed, found: $version"
  echo "four_state: 0 passed, 1 failed"
  exit 1
fi

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit=(
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)

rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------------------
#  Build and run
# ---------------------------------------------------------------------------

# The testbench goes first, so the RTL and the macro models, which have no
# `timescale, inherit its femtoseconds. Icarus cannot elaborate the
# concurrent assertions in seg_queue.sv, so only the immediate ones are kept.
build() {
  local name=$1
  shift
  local rtl=("$@")
  if ! iverilog -g2012 -gsupported-assertions -s tb_four_state -o "$out/$name.vvp" \
       tests/four_state/tb_four_state.sv "${rtl[@]}" models/*.v "${kit[@]}" \
       > "$out/$name.build.log" 2>&1; then
    grep -v -E "sorry: (constant selects|ifnone)" "$out/$name.build.log" | head -n 20
    return 1
  fi
}

simulate() {
  local name=$1 run=$2
  shift 2
  timeout 300 vvp -n "$out/$name.vvp" "$@" > "$out/$run.log" 2>&1
}

# RTL file list, package first
rtl=(rtl/ink_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/ink_pkg.sv ] || rtl+=("$file")
done

# ---------------------------------------------------------------------------
#  Design as written, in both pixel modes
# ---------------------------------------------------------------------------
expect_pass() {
  local run=$1
  shift
  local log="$out/$run.log"
  if ! simulate design "$run" "$@"; then
    tail -n 5 "$log"
    echo "FAIL: $run simulation did not finish"
    failed=$((failed + 1))
    return
  fi
  grep -E "^(FAIL|- )" "$log" || true
  local counts
  counts=$(grep -E "^four_state_tb: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
  if [ -z "$counts" ]; then
    echo "FAIL: $run ended without a result"
    failed=$((failed + 1))
    return
  fi
  local run_passed run_failed
  run_passed=$(echo "$counts" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
  run_failed=$(echo "$counts" | sed -E 's/.* ([0-9]+) failed$/\1/')
  echo "$run: $run_passed passed, $run_failed failed"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))

  # immediate assertions in the RTL report as ERROR and do not stop the run
  if grep -q "^ERROR:" "$log"; then
    grep -m 3 -A 1 "^ERROR:" "$log"
    echo "FAIL: $run RTL assertion"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

if build design "${rtl[@]}"; then
  expect_pass func120
  expect_pass func60 +func60
else
  echo "FAIL: build"
  failed=$((failed + 1))
fi

# ---------------------------------------------------------------------------
#  The checks must reject an unknown output
# ---------------------------------------------------------------------------
expect_reject() {
  local run=$1 name=$2 pattern=$3
  shift 3
  local log="$out/$run.log"
  if ! simulate "$name" "$run" "$@"; then
    tail -n 5 "$log"
    echo "FAIL: $run simulation did not finish"
    failed=$((failed + 1))
  elif ! grep -q -E "^four_state_tb: [0-9]+ passed, [0-9]+ failed$" "$log"; then
    echo "FAIL: $run ended without a result"
    failed=$((failed + 1))
  elif grep -q -E "^four_state_tb: [0-9]+ passed, 0 failed$" "$log"; then
    echo "FAIL: $run accepted"
    failed=$((failed + 1))
  elif grep -q -E "^FAIL: $pattern" "$log"; then
    grep -m 1 -E "^FAIL: $pattern" "$log"
    echo "pass: $run rejected"
    passed=$((passed + 1))
  else
    grep "^FAIL" "$log" | head -n 5
    echo "FAIL: $run rejected for another reason"
    failed=$((failed + 1))
  fi
}

# pix_rst_n low for 1 ns only, before the pixel clock runs
if [ -f "$out/design.vvp" ]; then
  expect_reject short_pixel_reset design "comp_pix known while comp_de" +short_reset=pix
else
  echo "FAIL: short pixel reset run, no build"
  failed=$((failed + 1))
fi

# The bus response flop left out of the reset, so hreadyout is unknown during
# hresetn or, where hresetn forces it high, in the first cycle after release.
mkdir -p "$out/no_ready_reset"
sed -e "/ready_q       <= 1'b1;/d" rtl/ahb_regs.sv > "$out/no_ready_reset/ahb_regs.sv"
if cmp -s rtl/ahb_regs.sv "$out/no_ready_reset/ahb_regs.sv"; then
  echo "FAIL: no_ready_reset edit found nothing to change"
  failed=$((failed + 1))
else
  broken=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/ahb_regs.sv ]; then
      broken+=("$out/no_ready_reset/ahb_regs.sv")
    else
      broken+=("$file")
    fi
  done
  if build no_ready_reset "${broken[@]}"; then
    expect_reject no_ready_reset no_ready_reset \
      "ahb_hreadyout (high during hresetn|known from reset to the end)"
  else
    echo "FAIL: no_ready_reset build"
    failed=$((failed + 1))
  fi
fi

echo "four_state: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
