#!/bin/sh
# Each own check on a damaged copy of the layout, netlist or GDS, where it must fail
cd "$(dirname "$0")/.." || exit 1
PYTHON=${PYTHON:-python3}
OPENROAD=${OPENROAD:-openroad -exit -no_init -no_splash -threads 3}
BUILD=${ACQ_BUILD:-build/acq}
passed=0
failed=0

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The newest stage that exists is copied and damaged
newest() {
    for file in "$@"; do
        if [ -f "$file" ]; then
            echo "$file"
            return 0
        fi
    done
    echo "$1"
}
def=$(newest $BUILD/6_final.def $BUILD/4_cts.def $BUILD/3_place.def)
netlist=$(newest $BUILD/6_final.v $BUILD/synth/acq.v)
gds=$BUILD/6_final.gds
if [ ! -f "$gds" ]; then
    # Before the GDS stage, a small layout with one kit cell stands in
    gds=$work/small.gds
    $PYTHON - "$gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
top = layout.create_cell("acq")
cell = layout.create_cell("sg13g2_inv_1")
cell.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 1920, 3780))
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
layout.write(sys.argv[1])
EOF
fi
lefs=$(echo 'source flow/views.tcl; puts [concat $tech_lef $cell_lefs]' | tclsh | sed 's/ / --lef /g; s/^/--lef /')
echo "inputs: $def, $netlist, $gds"

macro_gds=$(echo 'source flow/views.tcl; foreach macro [list $bank_macro $code_macro] {
    puts "--macro $macro --macro-gds $macro=[kit_view gds sg13g2_sram $macro.gds]" }' | tclsh)
audit() {
    $PYTHON kit/audit_cells.py --approved kit/approved_cells.txt $macro_gds "$@"
}

damage() {
    $PYTHON checks/bad_inputs.py "$@" $lefs > "$work/damage.log" 2>&1
    status=$?
    sed 's/^/        /' "$work/damage.log"
    return $status
}

# run NAME COMMAND... keeps the output and exit status of one run for judge
run() {
    name=$1
    shift
    started=$(date +%s)
    "$@" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
    echo $(($(date +%s) - started)) > "$work/$name.seconds"
}

# judge NAME CHECK KIND: the run must exit non-zero and print CHECK FAIL with a figure that is
# measured (the check read the input and found the fault) or unread (it could not read it)
judge() {
    name=$1
    check=$2
    kind=$3
    status=$(cat "$work/$name.status")
    line=$(grep "^CHECK $check " "$work/$name.log" | head -n 1)
    verdict=$(echo "$line" | cut -d' ' -f3)
    figure=$(echo "$line" | cut -d' ' -f4)
    ok=no
    if [ "$status" -ne 0 ] && [ "$verdict" = FAIL ]; then
        if [ "$kind" = unread ]; then
            [ "$figure" = unread ] && ok=yes
        elif [ -n "$figure" ] && [ "$figure" != unread ]; then
            ok=yes
        fi
    fi
    if [ $ok = yes ]; then
        passed=$((passed + 1))
        echo "ok      $name: ${line} (exit $status, $(cat "$work/$name.seconds") s)"
    else
        failed=$((failed + 1))
        echo "FAILED  $name: ${line:-no CHECK $check line} (exit $status, expected FAIL, $kind)"
        grep -E 'ERROR|Error' "$work/$name.log" | head -n 3 | sed 's/^/        /'
    fi
}

# judge_pass NAME CHECK: the good input that a damaged copy is made from must pass
judge_pass() {
    name=$1
    check=$2
    status=$(cat "$work/$name.status")
    line=$(grep "^CHECK $check " "$work/$name.log" | head -n 1)
    if [ "$status" -eq 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" = PASS ]; then
        passed=$((passed + 1))
        echo "ok      $name: ${line} (exit $status, $(cat "$work/$name.seconds") s)"
    else
        failed=$((failed + 1))
        echo "FAILED  $name: ${line:-no CHECK $check line} (exit $status, expected PASS)"
        grep -E 'ERROR|Error|release pin' "$work/$name.log" | head -n 3 | sed 's/^/        /'
    fi
}

# cell audit
damage netlist-cell "$netlist" "$work/offlist.v"
run netlist-offlist audit --check cell_audit_netlist --verilog "$work/offlist.v"
judge netlist-offlist cell_audit_netlist measured
run netlist-missing audit --check cell_audit_netlist --verilog "$work/missing.v"
judge netlist-missing cell_audit_netlist unread
damage gds-cell "$gds" "$work/offlist.gds"
run gds-offlist audit --check cell_audit_gds --gds "$work/offlist.gds"
judge gds-offlist cell_audit_gds measured

# hold buffers
damage hold-area "$def" "$work/hold_area.def"
run hold-area $PYTHON checks/hold_cells.py --def "$work/hold_area.def" $lefs
judge hold-area hold_area measured
damage hold-sram "$def" "$work/hold_sram.def"
run hold-sram $PYTHON checks/hold_cells.py --def "$work/hold_sram.def" $lefs
judge hold-sram hold_sram_area measured
damage truncated "$def" "$work/truncated.def"
run hold-truncated $PYTHON checks/hold_cells.py --def "$work/truncated.def" $lefs
judge hold-truncated hold_area unread

# utilization and outline
damage half-rows "$def" "$work/half_rows.def"
run utilization-half-rows $PYTHON checks/utilization.py --def "$work/half_rows.def" $lefs
judge utilization-half-rows utilization measured
run utilization-truncated $PYTHON checks/utilization.py --def "$work/truncated.def" $lefs
judge utilization-truncated utilization unread
run outline-half-rows $PYTHON checks/outline.py --def "$work/half_rows.def" $lefs --floorplan-log "$work/none.log"
judge outline-half-rows outline_aspect measured
judge outline-half-rows pin_sides unread
damage pin-edge "$def" "$work/pin_edge.def"
run floorplan-pin-edge env DEF="$work/pin_edge.def" NETLIST=$BUILD/synth/acq.v RTL_LIST=rtl/files.f \
    $OPENROAD flow/check_floorplan.tcl
run outline-pin-edge $PYTHON checks/outline.py --def "$work/pin_edge.def" $lefs \
    --floorplan-log "$work/floorplan-pin-edge.log"
judge outline-pin-edge pin_sides measured
damage die-wide "$def" "$work/die_wide.def"
run floorplan-die-wide env DEF="$work/die_wide.def" NETLIST=$BUILD/synth/acq.v RTL_LIST=rtl/files.f \
    $OPENROAD flow/check_floorplan.tcl
if [ "$(cat "$work/floorplan-die-wide.status")" -ne 0 ] && grep -q "^FAIL frozen_outline" "$work/floorplan-die-wide.log"; then
    passed=$((passed + 1))
    echo "ok      floorplan-die-wide: $(grep '^FAIL frozen_outline' "$work/floorplan-die-wide.log")"
else
    failed=$((failed + 1))
    echo "FAILED  floorplan-die-wide: no FAIL frozen_outline (exit $(cat "$work/floorplan-die-wide.status"))"
fi

# layers
damage gds-topmetal2 "$gds" "$work/topmetal2.gds"
run layers-topmetal2 $PYTHON checks/layers.py --gds "$work/topmetal2.gds"
judge layers-topmetal2 layers_topmetal2 measured
run layers-missing $PYTHON checks/layers.py --gds "$work/missing.gds"
judge layers-missing layers_topmetal2 unread
damage supply-layer "$def" "$work/supply_layer.def"
run layers-supply $PYTHON checks/layers.py --def "$work/supply_layer.def" $lefs
judge layers-supply layers_supply measured

# clocks: delay cells before one register of each clock and before one bank
damage late-clocks "$def" "$work/late_clocks.def"
run clocks-late env DEF="$work/late_clocks.def" SDC=constraints/acq_func.sdc $OPENROAD checks/clock_report.tcl
for check in clock_skew_clk clock_skew_smp_clk clock_skew_ring_clk bank_early_slow bank_early_fast; do
    judge clocks-late $check measured
done
run clocks-missing env DEF="$work/missing.def" SDC=constraints/acq_func.sdc $OPENROAD checks/clock_report.tcl
judge clocks-missing bank_early_slow unread

# hand-off views, each damaged in a copy
handoff=${HANDOFF_DIR:-$BUILD/handoff}
view_libs=$(echo 'source flow/views.tcl; puts [dict get $liberty slow]' | tclsh | sed 's/ / --liberty /g; s/^/--liberty /')
views() {
    $PYTHON checks/views.py --handoff "$handoff" --def "$def" $lefs $view_libs \
        --macro RM_IHPSG13_1P_512x64_c2_bm_bist --macro RM_IHPSG13_1P_256x16_c2_bm_bist "$@"
}
view_damage() {
    $PYTHON - "$@" <<'EOF'
import re
import sys

kind, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()


def block(start, stop):
    begin = text.index(start)
    return begin, text.index(stop, begin)


def shifted(part, tables, amount):
    # every number of the named tables moves by the amount
    def bump(match):
        return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + amount:.5f}", match.group())
    return re.sub(r"(?:%s)\(\w+\) \{\s*values\([^)]*\)" % "|".join(tables), bump, part)


if kind == "slide-pin":
    begin, end = block("  PIN clk\n", "  END clk\n")
    part = re.sub(r"RECT  (\S+) (\S+) (\S+)", lambda m: f"RECT  {float(m[1]) + 10:.2f} {m[2]} {float(m[3]) + 10:.2f}",
                  text[begin:end])
elif kind == "pin-track":
    begin, end = block("  PIN pk_valid\n", "  END pk_valid\n")
    part = re.sub(r"RECT  (\S+) (\S+) (\S+)", lambda m: f"RECT  {float(m[1]) + 0.48:.3f} {m[2]} {float(m[3]) + 0.48:.3f}",
                  text[begin:end])
elif kind == "pin-edge":
    begin, end = block("  PIN pk_ready\n", "  END pk_ready\n")
    part = re.sub(r"RECT  (\S+) \S+ (\S+) \S+ ;", r"RECT  \1 0 \2 0.72 ;", text[begin:end])
elif kind == "obs-gap":
    begin, end = block("    LAYER Metal3 ;\n     RECT", "\n    LAYER")
    part = re.sub(r"RECT  0 0 (\S+)", lambda m: f"RECT  0 0 {float(m[1]) / 2:.2f}", text[begin:end])
elif kind == "topmetal2":
    begin, end = block("  OBS\n", "  OBS\n")
    end = begin + len("  OBS\n")
    part = "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n"
elif kind == "supply":
    begin, end = block("  PIN VDD\n", "  END VDD\n")
    part = re.sub(r"\n +RECT [^\n]*", "", text[begin:end], count=1)
elif kind == "antenna":
    begin, end = block("  PIN pk_ready\n", "  END pk_ready\n")
    part = re.sub(r"\n +ANTENNAGATEAREA [^\n]*", "", text[begin:end])
elif kind == "truncated":
    begin, end = len(text) // 2, len(text)
    part = ""
elif kind == "late-output":
    begin, end = block('pin("pk_data[0]")', "pin(")
    end = text.index("pin(", begin + 1)
    part = shifted(text[begin:end], ["cell_rise", "cell_fall"], 3.0)
elif kind == "late-setup":
    begin, end = block('pin("pk_ready")', "pin(")
    end = text.index("pin(", begin + 1)
    part = shifted(text[begin:end], ["rise_constraint", "fall_constraint"], 3.0)
else:
    sys.exit(f"unknown damage {kind}")
with open(target, "w") as handle:
    handle.write(text[:begin] + part + text[end:])
EOF
}

for kind in slide-pin pin-edge obs-gap topmetal2 supply antenna truncated; do
    view_damage $kind "$handoff/acq.lef" "$work/$kind.lef"
done
run views-slid-pin views --items lef --lef-view "$work/slide-pin.lef"
judge views-slid-pin views_lef_pins measured
run views-pin-edge views --items lef --lef-view "$work/pin-edge.lef"
judge views-pin-edge views_lef_edges measured
run views-obs-gap views --items lef --lef-view "$work/obs-gap.lef"
judge views-obs-gap views_lef_obstructions measured
run views-topmetal2 views --items lef --lef-view "$work/topmetal2.lef"
judge views-topmetal2 views_lef_topmetal2 measured
run views-supply views --items lef --lef-view "$work/supply.lef"
judge views-supply views_lef_supply measured
run views-antenna views --items lef --lef-view "$work/antenna.lef"
judge views-antenna views_lef_antenna measured
run views-lef-truncated views --items lef --lef-view "$work/truncated.lef"
judge views-lef-truncated views_lef_pins unread

# Pins held at release 1.0.1's places. The committed abstract is the good input, and pk_valid one
# Metal2 track (0.48 um) east of its place must fail.
view_damage pin-track views/acq.lef "$work/pin-track.lef"
run views-release-pins views --items pins --lef-view views/acq.lef
judge_pass views-release-pins views_lef_release_pins
run views-pin-track views --items pins --lef-view "$work/pin-track.lef"
judge views-pin-track views_lef_release_pins measured
run views-pin-list-missing views --items pins --lef-view views/acq.lef --pin-list "$work/missing.txt"
judge views-pin-list-missing views_lef_release_pins unread

view_damage late-output "$handoff/acq_slow.lib" "$work/late_output.lib"
view_damage late-setup "$handoff/acq_slow.lib" "$work/late_setup.lib"
run views-late-output views --items lib --lib-slow "$work/late_output.lib"
judge views-late-output views_budget_pk_data measured
judge views-late-output views_lib_slow_timer measured
run views-late-setup views --items lib --lib-slow "$work/late_setup.lib"
judge views-late-setup views_budget_pk_ready measured
run views-fast-as-slow views --items lib --lib-fast "$handoff/acq_slow.lib"
judge views-fast-as-slow views_lib_fast_corner measured
judge views-fast-as-slow views_lib_fast_timer measured
run views-lib-missing views --items lib --lib-fast "$work/missing.lib"
judge views-lib-missing views_lib_fast_corner unread

# The project's own SDC sources the sign-off's helper, which a hand-off SDC must not need
run views-sdc-helper views --items sdc --sdc func=constraints/acq_func.sdc
judge views-sdc-helper views_sdc_func measured
run views-netlist-offlist views --items cells --netlist "$work/offlist.v"
judge views-netlist-offlist views_netlist_cells measured

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
