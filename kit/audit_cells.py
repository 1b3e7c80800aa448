#!/usr/bin/env python3
"""Check netlists and GDS files against the approved cell list."""

import argparse
import os
import re
import sys

KIT = "ihp-sg13g2"


class AuditError(Exception):
    pass


def read_list(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.update(line.split())
    if not names:
        raise AuditError(f"{path}: empty cell list")
    return names


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{},;.:#=@?])
  | (?P<operator>[~!&|^+\-*/%<>]+)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor",
                "supply0", "supply1", "parameter", "localparam", "integer", "genvar"}
DIRECTIVES = ("`timescale", "`default_nettype", "`celldefine", "`endcelldefine", "`resetall")
BEHAVIOUR = {"always", "initial", "generate", "function", "task", "specify", "defparam",
             "always_ff", "always_comb", "always_latch"}


def verilog_tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise AuditError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "directive":
            if not value.split()[0] in DIRECTIVES:
                raise AuditError(f"{path}:{line}: unsupported directive {value.split()[0]}")
        elif kind not in ("space", "comment"):
            yield kind, value.rstrip() if kind == "escaped" else value, line
        line += value.count("\n")
        position = match.end()


def parse_verilog(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    current = None
    statement = []
    for kind, value, line in verilog_tokens(text, path):
        if kind == "word" and value == "endmodule" and not statement:
            if current is None:
                raise AuditError(f"{path}:{line}: endmodule outside a module")
            current = None
            continue
        statement.append((kind, value, line))
        if value != ";":
            continue
        words = statement
        statement = []
        first_kind, first, first_line = words[0]
        if first == "module":
            if current is not None:
                raise AuditError(f"{path}:{first_line}: nested module")
            current = words[1][1]
            modules[current] = {"instances": [], "logic": []}
            continue
        if current is None:
            raise AuditError(f"{path}:{first_line}: statement outside a module")
        if first in DECLARATIONS:
            continue
        if first == "assign":
            if any(kind == "operator" or value == "?" for kind, value, _ in words):
                modules[current]["logic"].append(first_line)
            continue
        if first in BEHAVIOUR:
            raise AuditError(f"{path}:{first_line}: behavioural code ({first}) in a netlist")

        # instance: type [#(...)] name [range] ( ... ) ;
        if first_kind not in ("word", "escaped"):
            raise AuditError(f"{path}:{first_line}: cannot parse statement")
        index = 1
        if index < len(words) and words[index][1] == "#":
            index = skip_group(words, index + 1, path)
        if index >= len(words) or words[index][0] not in ("word", "escaped"):
            raise AuditError(f"{path}:{first_line}: cannot parse instance of {first}")
        name = words[index][1]
        index += 1
        if index < len(words) and words[index][1] == "[":
            while index < len(words) and words[index][1] != "]":
                index += 1
            index += 1
        if index >= len(words) or words[index][1] != "(":
            raise AuditError(f"{path}:{first_line}: cannot parse instance {name}")
        index = skip_group(words, index, path)
        if words[index][1] != ";":
            raise AuditError(f"{path}:{first_line}: cannot parse instance {name}")
        modules[current]["instances"].append((first, name, first_line))
    if statement or current is not None:
        raise AuditError(f"{path}: file ends inside a module or statement")
    return modules


def skip_group(words, index, path):
    if words[index][1] != "(":
        raise AuditError(f"{path}:{words[index][2]}: expected '('")
    depth = 0
    while index < len(words):
        if words[index][1] == "(":
            depth += 1
        elif words[index][1] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise AuditError(f"{path}: unbalanced parentheses")


def audit_verilog(path, approved, macros, top):
    modules = parse_verilog(path)
    if not modules:
        raise AuditError(f"{path}: no module")
    instantiated = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    if top:
        if top not in modules:
            raise AuditError(f"{path}: no module {top}")
        roots = [top]
    else:
        roots = sorted(set(modules) - instantiated)
        if not roots:
            raise AuditError(f"{path}: no top module")

    # walk hierarchy
    counts = {"instances": 0, "off": 0}
    findings = []

    def walk(module_name, prefix, trail):
        if module_name in trail:
            raise AuditError(f"{path}: recursive module {module_name}")
        module = modules[module_name]
        for line in module["logic"]:
            counts["off"] += 1
            findings.append(f"{path}:{line}: logic in an assign statement in {module_name}")
        for cell, name, line in module["instances"]:
            if cell in modules:
                walk(cell, prefix + name + "/", trail | {module_name})
                continue
            counts["instances"] += 1
            if cell not in approved and cell not in macros:
                counts["off"] += 1
                findings.append(f"{path}:{line}: {prefix}{name} is {cell}, which is not on the list")

    for root in roots:
        walk(root, "", frozenset())
    return counts["instances"], counts["off"], findings


# GDS

def load_klayout():
    try:
        import klayout.db
    except ImportError:
        raise AuditError("the klayout Python module is not available (use $PYTHON_EXE)")
    return klayout.db


def via_layers(map_path):
    # Routing layers come from the kit's LEF/DEF map: every entry written for VIA
    # objects. Entries with only VIA are cuts.
    layers = set()
    cuts = set()
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
                continue
            purposes = fields[1].split(",")
            if "VIA" in purposes:
                layer = (int(fields[2]), int(fields[3]))
                layers.add(layer)
                if "NET" not in purposes:
                    cuts.add(layer)
    if not cuts:
        raise AuditError(f"{map_path}: no via layers found")
    return layers, cuts


def descendants(layout, cell):
    return {layout.cell(index).name for index in cell.called_cells()}


def reference_children(db, path, names):
    if not os.path.isfile(path):
        raise AuditError(f"missing reference GDS {path}")
    layout = db.Layout()
    layout.read(path)
    children = {}
    for name in names:
        cell = layout.cell(name)
        if cell is not None:
            children[name] = descendants(layout, cell)
    return children


def audit_gds(path, approved, macros, top, options):
    db = load_klayout()
    if not os.path.isfile(path):
        raise AuditError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise AuditError(f"{path}: unreadable GDS ({str(error).splitlines()[0]})")

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    if top:
        if layout.cell(top) is None:
            raise AuditError(f"{path}: no cell {top}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        raise AuditError(f"{path}: {len(tops)} top cells, give --top")
    findings = []
    off = 0
    for name in tops:
        if name != top:
            off += 1
            findings.append(f"{path}: extra top cell {name}")

    # reference data
    layers, cuts = via_layers(options.layer_map)
    kit_children = reference_children(db, options.kit_gds, approved)
    missing = sorted(set(approved) - set(kit_children))
    if missing:
        raise AuditError(f"{options.kit_gds}: approved cells without layout: {missing}")
    macro_children = {}

    def own_macro_children(name):
        if name not in macro_children:
            macro_path = options.macro_gds.get(name, os.path.join(options.sram_gds_dir, name + ".gds"))
            found = reference_children(db, macro_path, [name])
            if name not in found:
                raise AuditError(f"{macro_path}: no cell {name}")
            macro_children[name] = found[name]
        return macro_children[name]

    def is_via(cell):
        if cell.child_cells() != 0:
            return False
        used = set()
        for layer_index in layout.layer_indexes():
            if not cell.shapes(layer_index).is_empty():
                info = layout.get_info(layer_index)
                used.add((info.layer, info.datatype))
        return bool(used) and used <= layers and bool(used & cuts)

    # classify each cell once
    kinds = {}

    def classify(cell):
        if cell.cell_index() in kinds:
            return kinds[cell.cell_index()]
        name = cell.name
        if name in approved:
            extra = descendants(layout, cell) - kit_children[name]
            kind = ("kit", extra)
        elif name in macros:
            # The two SRAM layouts share cell names with different contents. A merge that keeps both
            # copies names the second NAME$1, so the comparison takes the name without that suffix.
            inside = {re.sub(r"\$\d+$", "", child) for child in descendants(layout, cell)}
            extra = inside - own_macro_children(name)
            kind = ("macro", extra)
        elif is_via(cell):
            kind = ("via", set())
        else:
            kind = ("off", set())
        kinds[cell.cell_index()] = kind
        return kind

    # walk references
    instances = 0
    via_references = 0
    visited = set()

    def walk(cell, trail):
        nonlocal instances, via_references, off
        if cell.cell_index() in visited:
            return
        visited.add(cell.cell_index())
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            count = instance.size()
            kind, extra = classify(child)
            if kind == "via":
                via_references += count
                continue
            instances += count
            if kind != "off" and not extra:
                continue
            off += count
            where = f"{path}: {trail}/{child.name} at {instance.dcplx_trans.disp}"
            if count > 1:
                where += f" (x{count})"
            if kind == "off":
                findings.append(f"{where} is not on the list")
                walk(child, f"{trail}/{child.name}")
            else:
                findings.append(f"{where} holds {', '.join(sorted(extra))}, which the {kind} cell does not")

    walk(layout.cell(top), top)
    return instances, off, findings, via_references


def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = os.path.join(pdk_root, KIT)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--approved", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--macro-gds", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--verilog", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--kit-gds",
                        default=os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    parser.add_argument("--sram-gds-dir", default=os.path.join(kit, "libs.ref/sg13g2_sram/gds"))
    parser.add_argument("--layer-map", default=os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--check", metavar="NAME", help="end with the line CHECK NAME PASS|FAIL OFF-LIST 0")
    options = parser.parse_args()
    options.macro_gds = dict(item.split("=", 1) for item in options.macro_gds)

    def result(passed, figure):
        if options.check:
            print(f"CHECK {options.check} {'PASS' if passed else 'FAIL'} {figure} 0")
        return 0 if passed else 1

    if not options.verilog and not options.gds:
        print("audit: no input given", file=sys.stderr)
        return result(False, "unread")
    try:
        approved = read_list(options.approved)
    except (AuditError, OSError) as error:
        print(f"audit: ERROR: {error}", file=sys.stderr)
        return result(False, "unread")
    macros = set(options.macro)

    # each input
    passed = True
    unread = False
    off_total = 0
    inputs = [("verilog", path) for path in options.verilog] + [("gds", path) for path in options.gds]
    for kind, path in inputs:
        try:
            if kind == "verilog":
                instances, off, findings = audit_verilog(path, approved, macros, options.top)
                extra = ""
            else:
                instances, off, findings, vias = audit_gds(path, approved, macros, options.top, options)
                extra = f", {vias} via references"
        except (AuditError, OSError) as error:
            print(f"audit: ERROR: {error}")
            print(f"audit: 0 instances, unchecked ({path})")
            passed = False
            unread = True
            continue
        for line in findings:
            print(line)
        print(f"audit: {instances} instances, {off} off-list ({path}{extra})")
        off_total += off
        if instances == 0:
            print(f"audit: ERROR: no instances in {path}")
            passed = False
            unread = True
        if off:
            passed = False
    return result(passed, "unread" if unread else off_total)


if __name__ == "__main__":
    sys.exit(main())
