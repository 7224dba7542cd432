#!/usr/bin/env bash
# ============================================================================
#  run.sh   Verilator unit tests of the crossing and the register slice
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

out=build/unit
passed=0
failed=0

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  echo "unit: 0 passed, 1 failed"
  exit 1
fi

mkdir -p "$out"

# name, then the RTL under test
run_test() {
  local name=$1
  shift
  local log="$out/$name.log"
  if ! verilator --binary --timing -j 8 --top-module "$name" -Mdir "$out/$name" \
       "tests/unit/$name.sv" "$@" > "$out/$name.build.log" 2>&1; then
    cat "$out/$name.build.log"
    echo "FAIL: $name build"
    failed=$((failed + 1))
    return
  fi
  timeout 120 "$out/$name/V$name" > "$log" 2>&1 || true
  grep -v "^- " "$log" || true
  local counts
  counts=$(grep -E "^[a-z_]+: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
  if [ -z "$counts" ]; then
    echo "FAIL: $name ended without a result"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$counts" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
  failed=$((failed + $(echo "$counts" | sed -E 's/.* ([0-9]+) failed$/\1/')))
}

run_test tb_cdc_handshake rtl/cdc_handshake.sv rtl/sync_bit.sv
run_test tb_axi_pipe_stage rtl/axi_pipe_stage.sv

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
