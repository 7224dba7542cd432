#!/bin/sh
# ============================================================================
#  open_views.sh   Open every hand-off view in the tool that reads it
# ============================================================================

# Run as: open_views.sh VIEWS_DIR, with the flow's settings in the
# environment (make views-open does both).

set -u
views=${1:?usage: open_views.sh VIEWS_DIR}
here=$(cd "$(dirname "$0")" && pwd)
top=${DESIGN_TOP:-ink_compositor}
die=${VIEWS_DIE:-164.00 328.05}
limit=${VIEWS_TIMEOUT:-900}
threads=${VIEWS_THREADS:-4}
work=${VIEWS_WORK:-$(dirname "$views")/views_open}
modes=${MODES:-func120 func60 shift}
corners="slow typical fast"
export TMPDIR=/tmp

mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.rpt "$work"/*.json
opened=0
failed=0

# ----------------------------------------------------------------------------
#  Helpers
# ----------------------------------------------------------------------------
report() {
    printf '%-4s  %-32s %s\n' "$1" "$2" "$3"
    if [ "$1" = PASS ]; then opened=$((opened + 1)); else failed=$((failed + 1)); fi
}

# Runs a tool under the time limit with its output in work/NAME.log.
run() {
    name=$1
    shift
    timeout "$limit" "$@" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        echo "timed out after $limit s" >> "$work/$name.log"
    fi
    return $status
}

# First error of a log, or its last line
problem() {
    line=$(grep -m1 -E '^(Error|ERROR|\[ERROR|open_gds:|lef_stubs:)|timed out after' "$work/$1.log")
    [ -n "$line" ] || line=$(tail -n 1 "$work/$1.log")
    echo "$line" | cut -c1-160
}

result() {
    grep '^RESULT ' "$work/$1.log" | tail -n 1 | cut -d' ' -f2-
}

# Warnings other than the kit's own Liberty parse warnings
warnings() {
    grep -E '^(Warning|\[WARNING)' "$work/$1.log" | grep -v -E '\.lib(\.gz)? line [0-9]+' \
        | head -n 1 | cut -c1-160
}

why() {
    text=$(warnings "$1")
    [ -n "$text" ] || text=$(problem "$1")
    echo "$text"
}

missing=""
for name in TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS KLAYOUT_TECH \
            VIEW_LIBS_slow VIEW_LIBS_typical VIEW_LIBS_fast; do
    eval "value=\${$name:-}"
    [ -n "$value" ] || missing="$missing $name"
done
if [ -n "$missing" ]; then
    report FAIL settings "not set:$missing (run make views-open)"
    echo "views: 0 opened, 1 failed"
    exit 1
fi

present() {
    if [ -s "$views/$1" ]; then
        return 0
    fi
    report FAIL "$1" "missing or empty in $views"
    return 1
}

# ----------------------------------------------------------------------------
#  Abstract in OpenROAD
# ----------------------------------------------------------------------------
lef_pins=""
supply_straps=""
if present "$top.lef"; then
    if run lef env VIEWS="$views" DESIGN_TOP="$top" \
           openroad -no_init -no_splash -exit -threads "$threads" "$here/open_lef.tcl" \
       && [ -n "$(result lef)" ] && [ -z "$(warnings lef)" ]; then
        set -- $(result lef)
        lef_pins=$3
        supply_straps=$(($5 + $6))
        report PASS "$top.lef" "BLOCK $1 x $2 um, $3 signal pins ($4), VDD $5 and VSS $6 straps on M9, obstructions on $7 layers"
    else
        report FAIL "$top.lef" "$(why lef)"
    fi
fi

# ----------------------------------------------------------------------------
#  Layout in KLayout
# ----------------------------------------------------------------------------
if present "$top.gds"; then
    if run gds klayout -zz -r "$here/open_gds.py" -rd gds="$views/$top.gds" -rd top="$top" \
           -rd tech="$KLAYOUT_TECH" -rd die="$die" \
       && [ -n "$(result gds)" ]; then
        set -- $(result gds)
        if [ -z "$lef_pins" ]; then
            report FAIL "$top.gds" "no pin count from the abstract to compare"
        elif [ "$4" != "$lef_pins" ] || [ "$5" != "$supply_straps" ]; then
            report FAIL "$top.gds" "$4 signal and $5 supply pin shapes, the abstract has $lef_pins and $supply_straps"
        else
            report PASS "$top.gds" "top $top $1 x $2 um, $3 layers, $4 signal and $5 supply pin shapes, $6 empty macro masters"
        fi
    else
        report FAIL "$top.gds" "$(problem gds)"
    fi
fi

# ----------------------------------------------------------------------------
#  Netlists in Yosys
# ----------------------------------------------------------------------------
# Cells, physical-only cells and port bits of a statistics file
netlist_counts() {
    python3 - "$1" "$top" <<'EOF'
import json, re, sys
module = json.load(open(sys.argv[1]))["modules"]["\\" + sys.argv[2]]
kinds = module["num_cells_by_type"]
physical = sum(count for kind, count in kinds.items() if re.match(r"(FILLER|DECAP|TAPCELL)", kind))
print(module["num_cells"], physical, module["num_port_bits"])
EOF
}

# Lints a netlist after the cell declarations that the third argument reads.
lint() {
    name=$1
    netlist=$2
    {
        printf '%s\n' "$3"
        echo "read_verilog $views/$netlist"
        echo "hierarchy -check -top $top"
        echo "check -assert"
        echo "tee -q -o $work/$name.json stat -json"
    } > "$work/$name.ys"
    run "$name" yosys -q "$work/$name.ys" && [ -s "$work/$name.json" ]
}

logical_cells=""
if present "$top.v"; then
    if lint netlist "$top.v" "$(for lib in $VIEW_LIBS_slow $MACRO_LIBS; do echo "read_liberty -lib $lib"; done)"; then
        set -- $(netlist_counts "$work/netlist.json")
        if [ $# -ne 3 ]; then
            report FAIL "$top.v" "no statistics of $top in $work/netlist.json"
        elif [ "$2" != 0 ]; then
            report FAIL "$top.v" "$2 fill, decap or tap cells"
        elif [ "$3" != "$lef_pins" ]; then
            report FAIL "$top.v" "$3 port bits, the abstract has ${lef_pins:-no} signal pins"
        else
            logical_cells=$1
            report PASS "$top.v" "$1 cells, $3 port bits, no fill, decap or tap cells, lint clean"
        fi
    else
        report FAIL "$top.v" "$(problem netlist)"
    fi
fi

if present "${top}_physical.v"; then
    if python3 "$here/lef_stubs.py" "$work/cells.v" $CELL_LEFS $MACRO_LEFS > "$work/stubs.log" 2>&1 \
       && lint physical "${top}_physical.v" "read_verilog -lib $work/cells.v"; then
        set -- $(netlist_counts "$work/physical.json")
        if [ $# -ne 3 ]; then
            report FAIL "${top}_physical.v" "no statistics of $top in $work/physical.json"
        elif [ "$2" = 0 ]; then
            report FAIL "${top}_physical.v" "no fill, decap or tap cells"
        elif [ -z "$logical_cells" ] || [ $(($1 - $2)) != "$logical_cells" ]; then
            report FAIL "${top}_physical.v" "$(($1 - $2)) cells besides fill, decap and tap, the logical netlist has ${logical_cells:-none}"
        elif [ "$3" != $((lef_pins + 2)) ]; then
            report FAIL "${top}_physical.v" "$3 port bits, expected $lef_pins and VDD and VSS"
        else
            report PASS "${top}_physical.v" "$1 cells ($2 fill, decap and tap), $3 port bits with VDD and VSS, lint clean"
        fi
    else
        [ -s "$work/physical.log" ] || cp "$work/stubs.log" "$work/physical.log"
        report FAIL "${top}_physical.v" "$(problem physical)"
    fi
fi

# ----------------------------------------------------------------------------
#  Timing models in OpenSTA
# ----------------------------------------------------------------------------
for corner in $corners; do
    view=${top}_$corner.lib
    present "$view" || continue
    if run "liberty_$corner" env VIEWS="$views" DESIGN_TOP="$top" CORNER="$corner" \
           sta -no_init -no_splash -exit "$here/open_liberty.tcl" \
       && [ -n "$(result liberty_$corner)" ] && [ -z "$(warnings liberty_$corner)" ]; then
        set -- $(result "liberty_$corner")
        if [ "$1" != "$lef_pins" ]; then
            report FAIL "$view" "$1 port bits, the abstract has ${lef_pins:-no} signal pins"
        else
            report PASS "$view" "$1 port bits, $2 arc sets, clocks $3, supply pins $4 as inputs"
        fi
    else
        report FAIL "$view" "$(why liberty_$corner)"
    fi
done

# ----------------------------------------------------------------------------
#  Constraints in OpenSTA
# ----------------------------------------------------------------------------
# The writer closes every SDC with its design rules section, so a file cut at
# a line boundary lacks it.
for mode in $modes; do
    view=${top}_$mode.sdc
    present "$view" || continue
    sections=$(grep -c -x -E '# (Timing Constraints|Environment|Design Rules)' "$views/$view")
    if [ "$sections" != 3 ]; then
        report FAIL "$view" "$sections of the writer's 3 sections (cut short?)"
    elif run "sdc_$mode" env VIEWS="$views" DESIGN_TOP="$top" MODE="$mode" \
             LIBS="$VIEW_LIBS_slow $MACRO_LIBS" \
             sta -no_init -no_splash -exit -threads "$threads" "$here/open_sdc.tcl" \
         && [ -n "$(result sdc_$mode)" ] && [ -z "$(warnings sdc_$mode)" ]; then
        set -- $(result "sdc_$mode")
        report PASS "$view" "with $top.v: clocks $1, $2 registers, every endpoint constrained"
    else
        report FAIL "$view" "$(why sdc_$mode)"
    fi
done

# ----------------------------------------------------------------------------
#  Netlist, SPEF and SDC in OpenSTA
# ----------------------------------------------------------------------------
# One session a corner, with a scene for each mode.
absent=""
for file in "$top.v" "$top.spef" $(for mode in $modes; do echo "${top}_$mode.sdc"; done); do
    [ -s "$views/$file" ] || absent="$absent $file"
done
if [ -n "$absent" ]; then
    report FAIL "sta" "no session without$absent"
else
    for corner in $corners; do
        eval "libs=\"\$VIEW_LIBS_$corner \$MACRO_LIBS\""
        if run "timing_$corner" env VIEWS="$views" DESIGN_TOP="$top" CORNER="$corner" \
               LIBS="$libs" MODES="$modes" WORK="$work" \
               sta -no_init -no_splash -exit -threads "$threads" "$here/open_timing.tcl" \
           && [ -z "$(warnings timing_$corner)" ] \
           && [ "$(grep -c '^RESULT ' "$work/timing_$corner.log")" = "$(echo $modes | wc -w)" ]; then
            grep '^RESULT ' "$work/timing_$corner.log" | while read -r _ mode unannotated dangling setup hold; do
                printf '%-4s  %-32s %s\n' PASS "sta $corner ${top}_$mode.sdc" \
                    "with $top.v and $top.spef: no loaded net unannotated ($dangling drivers without load), setup WNS $setup ps, hold WNS $hold ps"
            done
            opened=$((opened + $(echo $modes | wc -w)))
        else
            report FAIL "sta $corner" "$(why timing_$corner)"
        fi
    done
fi

# ----------------------------------------------------------------------------
#  Pass-through edges
# ----------------------------------------------------------------------------
# The EDGE lines of each corner's session, one row an edge and check, for
# the hand-off notes (doc/integration.rst section 6).
table="$work/passthrough.rpt"
if python3 "$here/edges.py" "$work" $corners > "$table"; then
    cat "$table"
else
    report FAIL "pass-through edges" "$(tail -n 1 "$table")"
fi

echo "views: $opened opened, $failed failed (logs in $work)"
[ $failed -eq 0 ]
