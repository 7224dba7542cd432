#!/usr/bin/env bash
# ============================================================================
#  run.sh   Scan shift simulation of every chain in the placed netlist
# ============================================================================
# Usage: tests/scan_shift/run.sh [--swap CHAIN] [--tie-low CHAIN] [DATABASE]
# --swap and --tie-low break a chain in the simulated copy of the netlist.
set -euo pipefail

breaks=()
database=
while [ $# -gt 0 ]; do
  case $1 in
    --swap|--tie-low) breaks+=("$1" "$2"); shift 2 ;;
    *) database=$(realpath -m "$1"); shift ;;
  esac
done

cd "$(dirname "$0")/../.."

out=build/scan_shift
here=tests/scan_shift
database=${database:-build/flow/4_place.odb}

abort() {
  echo "FAIL: $1"
  echo "scan_shift: 0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
#  Tools and inputs
# ----------------------------------------------------------------------------
for tool in openroad verilator python3 timeout; do
  command -v "$tool" > /dev/null || abort "$tool not found"
done

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit=(
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/empty.v"
)
flop_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
for file in "$database" "${kit[@]}" "$flop_lib" models/*.v; do
  [ -f "$file" ] || abort "$file not found"
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# ----------------------------------------------------------------------------
#  Netlist and chains
# ----------------------------------------------------------------------------
openroad -no_init -no_splash -exit -python $here/chains.py "$database" "$out" \
  > "$out/chains.log" 2>&1 || { tail -n 20 "$out/chains.log"; abort "netlist and chain trace"; }
tail -n 1 "$out/chains.log"

netlist=$out/netlist.v
if [ ${#breaks[@]} -gt 0 ]; then
  python3 $here/check.py break "$out/chains.json" "$netlist" "$out/netlist_broken.v" "${breaks[@]}" \
    || abort "chain break"
  netlist=$out/netlist_broken.v
fi

# The kit models exist in RVT only. The threshold voltage does not change a
# cell's function, so every cell is renamed to its RVT twin for simulation.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist_rvt.v"
python3 $here/cell_models.py --liberty "$flop_lib" --netlist "$out/netlist_rvt.v" \
  --output "$out/flops.v" || abort "flop models"

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------
if ! timeout 600 verilator --binary --timing -j "$(nproc)" -Wno-fatal -Wno-lint -Wno-style \
     -Wno-SPECIFYIGN --top-module tb_scan_shift -Mdir "$out/obj" \
     $here/tb_scan_shift.sv "$out/netlist_rvt.v" "$out/flops.v" "${kit[@]}" models/*.v \
     > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  abort "verilator build, see $out/build.log"
fi
echo "built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
#  Shift and check
# ----------------------------------------------------------------------------
cycles=$(python3 $here/check.py stimulus "$out/chains.json" "$out/stimulus.hex") \
  || abort "stimulus"
timeout 300 "$out/obj/Vtb_scan_shift" "+cycles=$cycles" "+stimulus=$out/stimulus.hex" \
  "+response=$out/response.hex" > "$out/sim.log" 2>&1 \
  || { tail -n 20 "$out/sim.log"; abort "simulation"; }

status=0
python3 $here/check.py check "$out/chains.json" "$out/response.hex" | tee "$out/check.log" || status=1
echo "finished in $(( $(date +%s) - start )) s"
exit $status
