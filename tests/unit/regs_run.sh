#!/usr/bin/env bash
# ============================================================================
#  regs_run.sh   Bus register unit test and its mutant checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
out=${OUT:-$root/build/unit_pixel/regs}
passed=0
failed=0

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  echo "regs: 0 passed, 1 failed"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# bench top, summary tag, run name, ahb_regs copy, then any other sources
build_and_run() {
  local top=$1 tag=$2 name=$3 source=$4
  shift 4
  local dir=$out/$name
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 8 -Wno-fatal \
       -I"$root/tests/unit" --top-module "$top" -Mdir "$dir/obj" \
       "$root/rtl/ink_pkg.sv" "$source" "$@" "$root/tests/unit/$top.sv" \
       > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    return 2
  fi
  timeout 300 "$dir/obj/V$top" > "$dir/sim.log" 2>&1
  local status=$?
  grep -q "$tag: [0-9]* passed, 0 failed" "$dir/sim.log" || status=1
  return $status
}

run_bench() {
  build_and_run regs_ahb_tb regs_ahb "$1" "$2"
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
#  Design as written, against crossing models and the real crossings
# ---------------------------------------------------------------------------
run_bench design "$root/rtl/ahb_regs.sv"
report design regs_ahb $?
build_and_run regs_cdc_tb regs_cdc crossings "$root/rtl/ahb_regs.sv" \
  "$root/rtl/sync_bit.sv" "$root/rtl/cdc_handshake.sv"
report crossings regs_cdc $?

# ---------------------------------------------------------------------------
#  Mutants that the bench must reject
# ---------------------------------------------------------------------------
# each mutant is built and run in the background, then judged
mutant() {
  local name=$1 pattern=$2 replacement=$3 bench=${4:-models}
  local source=$out/$name.sv
  sed "s/$pattern/$replacement/" "$root/rtl/ahb_regs.sv" > "$source"
  mutants+=("$name")
  (
    if cmp -s "$source" "$root/rtl/ahb_regs.sv"; then
      echo unchanged > "$out/$name.status"
      exit
    fi
    if [ "$bench" = crossings ]; then
      build_and_run regs_cdc_tb regs_cdc "$name" "$source" \
        "$root/rtl/sync_bit.sv" "$root/rtl/cdc_handshake.sv"
    else
      run_bench "$name" "$source"
    fi
    echo $? > "$out/$name.status"
  ) &
}

mutants=()
mutant ready_low_in_reset "ready_q       <= 1'b1;" "ready_q       <= 1'b0;"
mutant no_forwarding "palette_read = hwdata\[29:0\];" "palette_read = palette_q[haddr[5:2]];"
mutant no_retire_wait "end else if (!cmd_outstanding) begin" "end else if (1'b1) begin"
mutant one_cycle_error "if (data_waiting \&\& error_q) begin" "if (1'b0) begin"
mutant no_margin_wait "ready_next = ~(core_ok \& cfg_outstanding);" "ready_next = 1'b1;"
mutant pool_in_core_reset "assign pool_set  = core_ok \& " "assign pool_set  = "
mutant wrong_dirty_half "data_word_q\[0\] ? cmd_result\[63:32\]" "data_word_q[1] ? cmd_result[63:32]"
mutant crossings_no_retire_wait "end else if (!cmd_outstanding) begin" "end else if (1'b1) begin" crossings
mutant crossings_early_result "(dirty_q == DIRTY_SENT) \& ~cmd_pending_q \& cmd_done" "(dirty_q != DIRTY_IDLE) \& cmd_done" crossings
wait

for name in "${mutants[@]}"; do
  status=$(cat "$out/$name.status" 2> /dev/null || echo missing)
  if [ "$status" = 1 ]; then
    echo "pass: mutant $name rejected ($(grep -c '^FAIL' "$out/$name/sim.log") failed checks)"
    passed=$((passed + 1))
  else
    echo "FAIL: mutant $name not rejected (status $status)"
    failed=$((failed + 1))
  fi
done

echo "regs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
