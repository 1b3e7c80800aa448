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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
