#!/bin/bash
# ============================================================================
#  run.sh   The finish stage's hold guard and the port buffers on a test design
# ============================================================================
# Run by `make flow-steps`, which exports the platform's libraries. The test
# design (tiny.v) has an input path that misses setup at SS in the main mode
# and has a few ps of hold at FF in shift. Checks:
#   1. the placement's buffer_ports leaves scan_en and test_mode without a
#      buffer under the main mode's case analysis, and buffer_input_ports
#      (flow/port_buffers.tcl) gives each one;
#   2. threshold swaps without the guard (an empty keep list) repair setup
#      and break hold in shift, and finish_guard.py --check fails on them;
#   3. finish_guard.py keeps the cells of the short hold path, repairs setup
#      with the others, and --check passes on its result.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/flow_steps
out=${FLOW_STEPS_OUT:-$root/build/flow_steps}
rm -rf "$out"
mkdir -p "$out/reports" "$out/logs"
for name in SLOW_LIBS FAST_LIBS ECO_TYPICAL_LIBS PLATFORM_DIR; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: $name is not set (run through make flow-steps)"
        exit 1
    fi
done
export FLOW_DIR=$out SDC_DIR=$here FLOW_SCRIPTS=$root/flow THREADS=1 \
       MAIN_MODE=func120 MACRO_LIBS= TREE_DOMAINS= VT_SWAP_ROUNDS=4 VT_SWAP_MAX_PCT=100 \
       CLOCK_WIRE_LAYER=M5
OPENROAD="openroad -no_init -no_splash -exit -threads 1"
guard="python3 $root/flow/finish_guard.py --modes func120\ shift --corners slow\ typical\ fast --margin 2 --jobs 3"
failures=0
fail() { echo "FAIL: $*"; failures=$((failures + 1)); }

TEST_DB=tiny $OPENROAD "$here/make_db.tcl" > "$out/logs/make_db.log" 2>&1 \
    || { echo "FAIL: test database not made"; tail -20 "$out/logs/make_db.log"; exit 1; }

# 1. port buffers
if TEST_DB=tiny $OPENROAD "$here/port_test.tcl" > "$out/logs/port_test.log" 2>&1; then
    grep '^pass:' "$out/logs/port_test.log"
else
    grep -E '^(pass|FAIL):' "$out/logs/port_test.log"; tail -5 "$out/logs/port_test.log"
    fail "port buffers"
fi

# 2. swaps without the guard, then the check
: > "$out/reports/empty_keep.txt"
if FINISH_INPUT=tiny FINISH_OUTPUT=unguarded FINISH_KEEP=$out/reports/empty_keep.txt \
       $OPENROAD "$root/flow/finish_swaps.tcl" > "$out/logs/unguarded.log" 2>&1; then
    grep '^vt swap:' "$out/logs/unguarded.log"
    if eval "$guard" --check --input unguarded \
           --check-openroad \""$OPENROAD"\" > "$out/logs/check_unguarded.log" 2>&1; then
        fail "the check passed swaps that break hold in shift"
    elif grep -q "hold below 0 in shift fast" "$out/logs/check_unguarded.log"; then
        echo "pass: the check fails on unguarded swaps: $(grep 'shift fast' "$out/logs/check_unguarded.log" | head -1)"
    else
        fail "the check on unguarded swaps failed for another reason"; tail -5 "$out/logs/check_unguarded.log"
    fi
else
    fail "unguarded swaps did not run"; tail -5 "$out/logs/unguarded.log"
fi

# 3. the guard
if eval "$guard" --input tiny --output guarded --rounds 4 --openroad \""$OPENROAD"\" \
       --check-openroad \""$OPENROAD"\" > "$out/logs/guard.log" 2>&1; then
    grep -E '^finish guard(:| round)' "$out/logs/guard.log"
    swapped=$(awk '{print $1}' "$out/reports/guarded_swaps.txt" | sort | tr '\n' ' ')
    kept=$(sort "$out/reports/guarded_keep.txt" | tr '\n' ' ')
    setup=$(sed -n 's/^vt swap: .* worst setup \(-*[0-9.]*\) ps.*/\1/p' "$out"/logs/finish_swaps_*.log | tail -n 1)
    case " $swapped " in *" b1 "*|*" b2 "*) fail "b1 or b2 swapped under the guard: $swapped";; esac
    case " $kept " in *" b1 "*) case " $kept " in *" b2 "*) echo "pass: kept $kept";;
        *) fail "b2 not kept: $kept";; esac;; *) fail "b1 not kept: $kept";; esac
    if [ -n "$setup" ] && awk -v s="$setup" 'BEGIN { exit !(s >= 0) }'; then
        echo "pass: setup at SS after the guarded swaps $setup ps ($swapped)"
    else
        fail "setup after the guarded swaps: '$setup'"
    fi
    if eval "$guard" --check --input guarded --check-openroad \""$OPENROAD"\" \
           > "$out/logs/check_guarded.log" 2>&1; then
        echo "pass: the check passes the guarded swaps"
    else
        fail "the check fails the guarded swaps"; tail -5 "$out/logs/check_guarded.log"
    fi
else
    fail "the guard did not finish"; tail -20 "$out/logs/guard.log"
fi

if [ $failures -gt 0 ]; then
    echo "flow steps: $failures FAILED"
    exit 1
fi
echo "flow steps: all passed"
