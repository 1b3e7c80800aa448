#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import os
import sys

import klayout.db as kdb


def kit_file(platform, pdk_views, kind, library, name):
    path = os.path.join(platform, kind, name)
    if os.path.exists(path):
        return path
    return os.path.join(pdk_views, library, kind, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    pdk_views = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")

    # The layout is made on the platform's LEF views, so the same views place the cells here
    lef_files = [
        kit_file(platform, pdk_views, "lef", "sg13g2_stdcell", "sg13g2_tech.lef"),
        kit_file(platform, pdk_views, "lef", "sg13g2_stdcell", "sg13g2_stdcell.lef"),
    ]
    gds_files = [kit_file(platform, pdk_views, "gds", "sg13g2_stdcell", "sg13g2_stdcell.gds")]
    for macro in args.macro:
        lef_files.append(kit_file(platform, pdk_views, "lef", "sg13g2_sram", macro + ".lef"))
        gds_files.append(kit_file(platform, pdk_views, "gds", "sg13g2_sram", macro + ".gds"))
    for path in lef_files + gds_files:
        if not os.path.exists(path):
            sys.exit(f"stream: missing view {path}")

    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001

    # DEF first: each kit cell comes in as an empty cell under its own name, which the kit's GDS
    # fills. The two SRAMs' GDS files hold cells of the same names with different contents, so a
    # cell that is already drawn is renamed rather than merged; the empty cells are still filled.
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.RenameCell
    for path in gds_files:
        layout.read(path, merge)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Only the design's tree goes out
    output = kdb.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)

    # A cell that is still empty has no layout in the kit's GDS. The SRAMs hold a few empty
    # bit-kit cells of their own, which are left as they are.
    empty = []
    for cell in output.each_cell():
        if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
            empty.append(cell.name)
    if empty:
        sys.exit("stream: cells without layout: " + " ".join(sorted(empty)[:20]))

    output.write(args.out)
    print(f"stream: {args.out} with {output.cells()} cells from {len(gds_files)} GDS files")


if __name__ == "__main__":
    main()
