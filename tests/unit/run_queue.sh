#!/usr/bin/env bash
# ============================================================================
#  run_queue.sh   Lint and unit tests of ingress, queue and beam tracker
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$repo/build/unit_queue}
rtl_dir=${RTL_DIR:-rtl}
seeds=${SEEDS:-1 2 3}
cycles=${CYCLES:-200000}
mode=${1:-}
status=0

mkdir -p "$out"
cd "$repo" || exit 1

# The random runs were checked with Verilator 5.046, and 5.032 draws other
# random streams.
version=$(verilator --version 2> /dev/null | awk '{print $2}')
if [ -z "$version" ] || [ "$(printf '%s\n' 5.046 "$version" | sort -V | head -n 1)" != 5.046 ]; then
  echo "FAIL: Verilator 5.046 or later needed, found '${version}'"
  exit 1
fi
echo "Verilator $version"

waiver=tests/unit/unit_lint.vlt
pkg=rtl/ink_pkg.sv

# ----------------------------------------------------------------------------
#  Lint
# ----------------------------------------------------------------------------
for unit in seg_ingress seg_queue beam_tracker; do
  if report=$(verilator --lint-only -Wall --top-module $unit $waiver $pkg "$rtl_dir/$unit.sv" 2>&1); then
    echo "PASS: lint $unit"
  else
    echo "$report"
    echo "FAIL: lint $unit"
    status=1
  fi
done

# ----------------------------------------------------------------------------
#  Build and run
# ----------------------------------------------------------------------------
# build NAME TOP FILES...: compiles a bench into $out/NAME
build() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing --assert -O1 -j 8 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/$name" "$waiver" "$@" > "$out/$name.build.log" 2>&1
}

# run NAME TOP ARGS...: runs a built bench, which must print "<top> PASSED"
run() {
  local name=$1
  local top=$2
  shift 2
  timeout 600 "$out/$name/V$top" "$@" > "$out/$name.run.log" 2>&1 && grep -q "^$top PASSED" "$out/$name.run.log"
}

# bench NAME RTL_DIR WHICH: builds and runs the benches named in WHICH on the
# RTL in RTL_DIR. A failed build sets build_failed.
build_failed=0

bench() {
  local name=$1
  local rtl=$2
  local which=$3
  local result=0

  if [[ $which == *queue* ]]; then
    if build "${name}_queue" seg_queue_tb $pkg "$rtl/seg_queue.sv" tests/unit/seg_queue_tb.sv; then
      for seed in $seeds; do
        run "${name}_queue" seg_queue_tb +seed="$seed" +cycles="$cycles" || result=1
        grep "^coverage\|^seg_queue_tb\|FAIL" "$out/${name}_queue.run.log"
      done
    else
      echo "build of seg_queue_tb failed, see $out/${name}_queue.build.log"
      build_failed=1
      result=1
    fi
  fi

  if [[ $which == *ingress* ]]; then
    if build "${name}_ingress" seg_ingress_tb $pkg "$rtl/seg_ingress.sv" "$rtl/seg_queue.sv" \
         tests/unit/seg_ingress_tb.sv; then
      run "${name}_ingress" seg_ingress_tb || result=1
      grep "^seg_ingress_tb\|FAIL" "$out/${name}_ingress.run.log"
    else
      echo "build of seg_ingress_tb failed, see $out/${name}_ingress.build.log"
      build_failed=1
      result=1
    fi
  fi

  if [[ $which == *beam* ]]; then
    if build "${name}_beam" beam_tracker_tb $pkg "$rtl/beam_tracker.sv" tests/unit/beam_tracker_tb.sv; then
      run "${name}_beam" beam_tracker_tb || result=1
      grep "^beam_tracker_tb\|FAIL" "$out/${name}_beam.run.log"
    else
      echo "build of beam_tracker_tb failed, see $out/${name}_beam.build.log"
      build_failed=1
      result=1
    fi
  fi

  return $result
}

if bench unit "$rtl_dir" queue,ingress,beam; then
  echo "PASS: unit benches"
else
  echo "FAIL: unit benches"
  status=1
fi

# ----------------------------------------------------------------------------
#  Mutants
# ----------------------------------------------------------------------------
# With the argument "mutants", every bench also runs on altered copies of the
# RTL and each copy must fail. A mutant is a file, a text in it and the text
# that replaces it.
mutants=(
  seg_queue.sv "entry_q[k].top > ins_top;" "entry_q[k].top >= ins_top;"
  seg_queue.sv "after_arrival[k]      = |later_arrival[k:0]" "after_arrival[k]      = later_arrival[k]"
  seg_queue.sv "take_above[k] = !insert | !at_pop" "take_above[k] = !insert"
  seg_queue.sv "left_now[k] = valid_q[k] &" "left_now[k] = 1'b0 & valid_q[k] &"
  seg_queue.sv "top_late         = LIMIT_W'(head.top) < limit_q" "top_late         = LIMIT_W'(head.top) <= limit_q"
  seg_queue.sv "fresh.frame  = !frame_parity" "fresh.frame  = frame_parity"
  seg_queue.sv "decided_q & (decided_parity_q == frame_parity)" "decided_q"
  seg_queue.sv "valid_q[0] & !head_change" "valid_q[0]"
  seg_queue.sv "below_head    = greater_head[k-1]" "below_head    = greater_head[k]"
  seg_queue.sv "ins_ready      = !arrival_valid_q | arrival_insert" "ins_ready      = 1'b1"
  seg_queue.sv "(!valid_q[DEPTH-1] | pop)" "1'b1"
  seg_ingress.sv "10'd33" "10'd31"
  seg_ingress.sv "accept_en & !skid_valid_next" "accept_en"
  seg_ingress.sv "ROW_W'(PANEL_HEIGHT - 1)" "ROW_W'(PANEL_HEIGHT - 2)"
  beam_tracker.sv "valid_next & (!valid_q |" "valid_next & (1'b0 |"
  beam_tracker.sv "assign count_bin[i] = ^line_gray[LINE_W-1:i]" "assign count_bin[i] = line_gray[i]"
  beam_tracker.sv "if (!pixel_ok) begin" "if (1'b0) begin"
)

# replace FILE TEXT NEW: replaces the first TEXT in FILE, fails if absent
replace() {
  python3 - "$1" "$2" "$3" << 'PYTHON'
import sys
path, text, new = sys.argv[1:4]
source = open(path).read()
if text not in source:
    sys.exit(1)
open(path, "w").write(source.replace(text, new, 1))
PYTHON
}

if [ "$mode" = mutants ]; then
  seeds=1
  cycles=${MUTANT_CYCLES:-60000}
  for ((i = 0; i < ${#mutants[@]}; i += 3)); do
    index=$((i / 3 + 1))
    file=${mutants[i]}
    original=${mutants[i + 1]}
    altered=${mutants[i + 2]}
    dir="$out/mutant_$index"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/*.sv "$dir/"
    if ! replace "$dir/$file" "$original" "$altered"; then
      echo "FAIL: mutant $index did not apply to $file: $original"
      status=1
      continue
    fi
    case $file in
      seg_queue.sv)   which=queue ;;
      seg_ingress.sv) which=ingress ;;
      *)              which=beam ;;
    esac
    build_failed=0
    if bench "mutant_$index" "$dir" $which > "$dir/bench.log" 2>&1; then
      echo "FAIL: mutant $index survived: $file: $altered"
      status=1
    elif [ $build_failed = 1 ]; then
      echo "FAIL: mutant $index does not build: $file: $altered"
      status=1
    else
      echo "PASS: mutant $index caught: $file: $altered"
      cat "$out"/mutant_"$index"_*.run.log "$out"/mutant_"$index"_*.build.log 2> /dev/null \
        | grep -m 2 "FAIL\|Assertion failed\|Error" | sed 's/^/      /'
    fi
  done
fi

exit $status
