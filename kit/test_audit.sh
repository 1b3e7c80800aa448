#!/bin/sh
# Cell audit and list script on good and bad inputs
cd "$(dirname "$0")/.." || exit 1
PYTHON=${PYTHON:-python3}
CASES=tests/cases/audit
passed=0
failed=0

# expect NAME STATUS COMMAND...
expect() {
    name=$1
    want=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    status=$?
    result=fail
    [ $status -eq 0 ] && result=pass
    if [ "$result" = "$want" ]; then
        passed=$((passed + 1))
        echo "ok      $name (exit $status, expected $want)"
    else
        failed=$((failed + 1))
        echo "FAILED  $name (exit $status, expected $want)"
    fi
    grep -E 'ERROR|audit:|on the list|holds|lists match' "$work/$name.log" | sed 's/^/        /' | head -n 4
}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

$PYTHON $CASES/make_cases.py || { echo "0 passed, 1 failed"; exit 1; }

audit() {
    $PYTHON kit/audit_cells.py --approved kit/approved_cells.txt \
        --macro RM_IHPSG13_1P_512x64_c2_bm_bist --macro RM_IHPSG13_1P_256x16_c2_bm_bist "$@"
}

# netlists
expect netlist-clean pass audit --verilog $CASES/clean.v
expect netlist-nand4 fail audit --verilog $CASES/nand4.v
expect netlist-mux4 fail audit --verilog $CASES/mux4.v
expect netlist-empty fail audit --verilog $CASES/empty.v
expect netlist-missing fail audit --verilog $CASES/missing.v

# layouts
expect gds-clean pass audit --gds $CASES/clean.gds
expect gds-dlhq fail audit --gds $CASES/dlhq.gds
expect gds-dlhq-inside-macro fail audit --gds $CASES/hidden.gds
expect gds-fake-via fail audit --gds $CASES/fake_via.gds
expect gds-unreadable fail audit --gds $CASES/garbage.gds
expect both-clean pass audit --verilog $CASES/clean.v --gds $CASES/clean.gds
expect both-one-bad fail audit --verilog $CASES/clean.v --gds $CASES/dlhq.gds

# list script
expect list-no-kit fail $PYTHON kit/make_cell_list.py --pdk-root "$work/no_kit" --out-dir "$work/lists"

# The copy of the kit has its latch groups renamed, so the latch rule finds nothing.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell
broken=$work/broken/ihp-sg13g2/libs.ref/sg13g2_stdcell
mkdir -p "$broken/lib"
ln -s "$kit/spice" "$broken/spice"
for lib in "$kit"/lib/*.lib; do
    sed 's/^\( *\)latch (/\1unknown_group (/' "$lib" > "$broken/lib/$(basename "$lib")"
done
expect list-rule-empty fail $PYTHON kit/make_cell_list.py --pdk-root "$work/broken" --out-dir "$work/lists"
expect list-current pass sh -c "$PYTHON kit/make_cell_list.py --out-dir $work/current > /dev/null &&
    diff kit/approved_cells.txt $work/current/approved_cells.txt &&
    diff kit/removed_cells.txt $work/current/removed_cells.txt &&
    diff kit/dont_use.txt $work/current/dont_use.txt && echo lists match the kit"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
