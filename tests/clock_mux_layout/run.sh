#!/usr/bin/env bash
# ============================================================================
#  run.sh   Clock mux switching on the routed layout with SDF delays
# ============================================================================
# Usage: tests/clock_mux_layout/run.sh [FLOW_DIR]
# MUX_LAYOUT_OUT sets the output folder and SEED the stimulus.
set -euo pipefail

flow_dir=${1:+$(realpath -m "$1")}
cd "$(dirname "$0")/../.."
flow_dir=${flow_dir:-build/flow}

here=tests/clock_mux_layout
out=${MUX_LAYOUT_OUT:-build/clock_mux_layout}
seed=${SEED:-1}
threads=4
passed=0
failed=0

abort() {
  echo "FAIL: $1"
  echo "clock_mux_layout: $passed passed, $((failed + 1)) failed"
  exit 1
}

elapsed() {
  echo "$1 in $(( $(date +%s) - $2 )) s"
}

# ----------------------------------------------------------------------------
#  Tools and inputs
# ----------------------------------------------------------------------------
for tool in openroad iverilog vvp python3 make timeout; do
  command -v "$tool" > /dev/null || abort "$tool not found"
done

# Icarus 13 as tested (SDF wire delays need -ginterconnect); /usr/bin carries
# an older one
version=$( (iverilog -V 2>&1 || true) | head -n 1)
major=$(echo "$version" | sed -n -E 's/^Icarus Verilog version ([0-9]+)\..*/\1/p')
if [ -z "$major" ] || [ "$major" -lt 13 ]; then
  abort "Icarus Verilog 13 needed, found: $version"
fi

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit=(
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/empty.v"
)
for file in "$flow_dir/6_final.odb" "$flow_dir/6_final.v" "$flow_dir/6_final.spef" \
            "${kit[@]}" models/*.v constraints/environment.tcl; do
  [ -f "$file" ] || abort "$file not found"
done

# The corner libraries are the flow's own, from make's environment or read
# from the flow settings.
flow_variable() {
  if [ -n "${!1:-}" ]; then
    echo "${!1}"
  else
    make -s --no-print-directory --eval "mux-layout-print: ; @echo \$($1)" mux-layout-print
  fi
}
libs_SS=$(flow_variable SLOW_LIBS) || abort "SLOW_LIBS from the flow settings"
libs_FF=$(flow_variable FAST_LIBS) || abort "FAST_LIBS from the flow settings"
macro_libs=$(flow_variable MACRO_LIBS) || abort "MACRO_LIBS from the flow settings"
[ -n "$libs_SS" ] && [ -n "$libs_FF" ] && [ -n "$macro_libs" ] || abort "empty library list"

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# ----------------------------------------------------------------------------
#  SDF and clock paths at each corner
# ----------------------------------------------------------------------------
# One session a corner, each with its own cell libraries. The platform's
# extraction rules hold one corner, so both read the flow's SPEF.
for corner in SS FF; do
  step=$(date +%s)
  mkdir -p "$out/$corner"
  libs=libs_$corner
  if ! DB=$flow_dir/6_final.odb SPEF=$flow_dir/6_final.spef SDC_DIR=constraints \
       CELL_LIBS="${!libs}" MACRO_LIBS="$macro_libs" \
       SDF=$out/$corner/ink_compositor.sdf PATHS=$out/$corner/clock_paths.txt \
       STAGES=$out/$corner/stages.txt \
       timeout 900 openroad -no_init -no_splash -exit -threads $threads $here/write_sdf.tcl \
       > "$out/$corner/openroad.log" 2>&1; then
    grep -E "ERROR|Error" "$out/$corner/openroad.log" | tail -n 5
    abort "SDF at $corner, see $out/$corner/openroad.log"
  fi
  for file in ink_compositor.sdf clock_paths.txt stages.txt; do
    [ -s "$out/$corner/$file" ] || abort "$out/$corner/$file not written"
  done
  elapsed "SDF at $corner" "$step"
done

if ! cmp -s <(grep -v '^arrival' "$out/SS/clock_paths.txt") \
            <(grep -v '^arrival' "$out/FF/clock_paths.txt"); then
  abort "the clock paths differ between SS and FF"
fi
echo "Gated leaves and their clock gates"
awk '
  $1 == "node" && $2 ~ /_gated_leaf$/ { leaf[++count] = $2; pin[$2] = $3 }
  $1 == "gate" { gate[$2] = $3 }
  $1 == "missing" { $1 = ""; absent = absent "\n " $0 }
  END {
    for (i = 1; i <= count; i++) {
      print "  " leaf[i], pin[leaf[i]], "behind", gate[leaf[i]]
    }
    if (absent != "") print substr(absent, 2)
  }
' "$out/SS/clock_paths.txt"

# ----------------------------------------------------------------------------
#  Netlist, SDF and testbench for Icarus
# ----------------------------------------------------------------------------
# SS takes the largest of each SDF triple and FF the smallest.
step=$(date +%s)
python3 $here/prepare.py netlist "$flow_dir/6_final.v" "$out/netlist.v" || abort "netlist"
python3 $here/prepare.py probes "$out/SS/clock_paths.txt" "$out/probes.vh" || abort "probes"
python3 $here/prepare.py sdf "$out/SS/ink_compositor.sdf" "$out/SS/annotate.sdf" \
  --paths "$out/SS/clock_paths.txt" --value max || abort "SDF at SS"
python3 $here/prepare.py sdf "$out/FF/ink_compositor.sdf" "$out/FF/annotate.sdf" \
  --paths "$out/FF/clock_paths.txt" --value min || abort "SDF at FF"

# Each stage's rise and fall delay along the measured paths, as annotated
for corner in SS FF; do
  python3 $here/stage_table.py "$out/$corner/stages.txt" "$out/$corner/annotate.sdf" \
    --out "$out/$corner/stage_table.txt" > "$out/$corner/stage_table.log" 2>&1 \
    || { cat "$out/$corner/stage_table.log"; abort "stage table at $corner"; }
done

# The testbench goes first, so that the netlist and the macro models, which
# have no `timescale, take its nanosecond.
if ! iverilog -g2012 -gspecify -ginterconnect -I "$out" -s tb_mux_layout -o "$out/tb.vvp" \
     $here/tb_mux_layout.sv "$out/netlist.v" models/*.v "${kit[@]}" \
     > "$out/build.log" 2>&1; then
  grep -v "Timing checks are not supported" "$out/build.log" | head -n 20
  abort "build, see $out/build.log"
fi
elapsed "netlist prepared and built" "$step"

# ----------------------------------------------------------------------------
#  Simulation and pulse check at each corner
# ----------------------------------------------------------------------------
for corner in SS FF; do
  step=$(date +%s)
  log=$out/$corner/sim.log
  record=$out/$corner/edges.txt
  if ! timeout 1200 vvp -n "$out/tb.vvp" -sdf-warn "+seed=$seed" \
       "+sdf=$out/$corner/annotate.sdf" "+log=$record" > "$log" 2>&1; then
    tail -n 5 "$log"
    echo "FAIL: $corner simulation did not finish"
    failed=$((failed + 1))
    continue
  fi
  elapsed "$corner simulation" "$step"

  # Icarus goes on after an SDF it cannot open or read, so its messages
  # fail the run.
  if grep -q -E "SDF (ERROR|WARNING)|Unable to open SDF|^Error:" "$log"; then
    grep -m 5 -E "SDF (ERROR|WARNING)|Unable to open SDF|^Error:" "$log"
    echo "FAIL: $corner SDF annotation"
    failed=$((failed + 1))
    continue
  fi
  if ! grep -q "^tb_mux_layout: seed" "$log"; then
    tail -n 5 "$log"
    echo "FAIL: $corner simulation ended without its summary"
    failed=$((failed + 1))
    continue
  fi
  grep "^tb_mux_layout: seed" "$log"

  echo "Stages at $corner, rise (R) and fall (F) launched delays (stage_table.txt)"
  cat "$out/$corner/stage_table.txt"
  if python3 $here/check_pulses.py "$record" --paths "$out/$corner/clock_paths.txt" \
       --corner "$corner" --min-switches pix_sel_lo=60 --min-switches test_mode=8 \
       > "$out/$corner/report.txt" 2>&1; then
    cat "$out/$corner/report.txt"
    echo "pass: $corner"
    passed=$((passed + 1))
  else
    cat "$out/$corner/report.txt"
    echo "FAIL: $corner"
    failed=$((failed + 1))
  fi
done

# ----------------------------------------------------------------------------
#  The checker must reject a glitch and a record off the layout's timing
# ----------------------------------------------------------------------------
expect_reject() {
  local label=$1 pattern=$2
  shift 2
  local log=$out/$label.check.log
  if python3 $here/check_pulses.py "$@" > "$log" 2>&1; then
    echo "FAIL: $label accepted"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "$log"; then
    grep -m 1 -E "$pattern" "$log"
    echo "pass: $label rejected"
    passed=$((passed + 1))
  else
    grep "^FAIL" "$log" | head -n 5
    echo "FAIL: $label rejected for another reason"
    failed=$((failed + 1))
  fi
}

# a 100 ps low pulse in the middle of a node's first high phase
glitch() {
  awk -v node="$1" '
    $1 == "edge" && $2 == node && $4 == "1" && !done { rise = $3 }
    $1 == "edge" && $2 == node && $4 == "0" && rise && !done {
      middle = int((rise + $3) / 2)
      print "edge", node, middle, 0
      print "edge", node, middle + 100000, 1
      done = 1
    }
    { print }
  ' "$out/SS/edges.txt"
}

if [ -s "$out/SS/edges.txt" ] && [ -s "$out/FF/edges.txt" ]; then
  glitch pixel_leaf > "$out/glitch.edges.txt"
  expect_reject glitch "pixel_leaf: [0-9]+ low pulses .* the shortest 100.00 ps" \
    "$out/glitch.edges.txt" --paths "$out/SS/clock_paths.txt"
  glitch pixel_gated_leaf > "$out/gated_glitch.edges.txt"
  expect_reject gated_glitch "pixel_gated_leaf: [0-9]+ low pulses .* the shortest 100.00 ps" \
    "$out/gated_glitch.edges.txt" --paths "$out/SS/clock_paths.txt"
  expect_reject wrong_corner "insertion .* the layout gives" \
    "$out/FF/edges.txt" --paths "$out/SS/clock_paths.txt"
else
  echo "FAIL: no edge records for the checker's own tests"
  failed=$((failed + 1))
fi

elapsed "clock_mux_layout" "$start"
echo "clock_mux_layout: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
