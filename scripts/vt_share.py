#!/usr/bin/env python3
import argparse
import bisect
import collections
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP", "FILL")
MACRO_PREFIXES = ("fakeram",)
MACRO_NAMES = ("tag_slice",)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
    "genvar", "integer",
}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<symbol>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        yield kind, match.group(), match.start()


def is_macro(cell_type):
    return cell_type in MACRO_NAMES or cell_type.startswith(MACRO_PREFIXES)


def is_physical(cell_type):
    return cell_type.upper().startswith(PHYSICAL_PREFIXES)


# STATEMENTS
# Each statement is checked to be a declaration or a complete instance, so a
# line the script does not understand stops it instead of being skipped.
def instances(statement, where):
    kind, cell_type, _ = statement[0]
    if kind not in ("name", "escaped"):
        raise NetlistError(f"{where}: expected a cell type, found '{cell_type}'")
    position = 1

    def group(position, opening, closing):
        if position >= len(statement) or statement[position][1] != opening:
            return None
        depth = 0
        for index in range(position, len(statement)):
            text = statement[index][1]
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if depth == 0:
                    return index + 1
        raise NetlistError(f"{where}: unbalanced '{opening}' in instance of {cell_type}")

    if position < len(statement) and statement[position][1] == "#":
        position = group(position + 1, "(", ")")
        if position is None:
            raise NetlistError(f"{where}: '#' without parameters in instance of {cell_type}")

    count = 0
    while True:
        if position >= len(statement) or statement[position][0] not in ("name", "escaped"):
            raise NetlistError(f"{where}: instance of {cell_type} has no name")
        position += 1
        after_range = group(position, "[", "]")
        if after_range is not None:
            position = after_range
        after_pins = group(position, "(", ")")
        if after_pins is None:
            raise NetlistError(f"{where}: instance of {cell_type} has no pin list")
        position = after_pins
        count += 1
        if position == len(statement):
            return cell_type, count
        if statement[position][1] != ",":
            raise NetlistError(f"{where}: unexpected '{statement[position][1]}' after instance of {cell_type}")
        position += 1


def read_modules(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]

    def where(offset):
        return f"{path}:{bisect.bisect_right(line_starts, offset)}"

    modules = {}
    module = None
    statement = []
    for token in tokens(text):
        kind, value, offset = token
        if kind == "name" and value == "endmodule":
            if module is None or statement:
                raise NetlistError(f"{where(offset)}: unexpected endmodule")
            module = None
            continue
        if value != ";":
            statement.append(token)
            continue
        if not statement:
            continue

        first_kind, first, first_offset = statement[0]
        if first == "module":
            if module is not None:
                raise NetlistError(f"{where(first_offset)}: module inside module {module}")
            if len(statement) < 2 or statement[1][0] not in ("name", "escaped"):
                raise NetlistError(f"{where(first_offset)}: module without a name")
            module = statement[1][1]
            modules[module] = collections.Counter()
        elif module is None:
            raise NetlistError(f"{where(first_offset)}: '{first}' outside a module")
        elif first_kind == "name" and first in DECLARATIONS:
            pass
        else:
            cell_type, count = instances(statement, where(first_offset))
            modules[module][cell_type] += count
        statement = []

    if statement or module is not None:
        raise NetlistError(f"{path}: netlist ends inside a statement or module")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


# HIERARCHY
def flatten(modules, top):
    totals = collections.Counter()

    def visit(name, multiple, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for cell_type, count in modules[name].items():
            if cell_type in modules and not is_macro(cell_type):
                visit(cell_type, multiple * count, path + (name,))
            else:
                totals[cell_type] += multiple * count

    visit(top, 1, ())
    return totals


def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"module {wanted} is not in the netlist")
        return wanted
    used = {cell_type for counts in modules.values() for cell_type in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}, give --top")
    return tops[0]


# COUNTS
def classify(totals):
    flavours = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for cell_type, count in totals.items():
        if is_macro(cell_type):
            macros[cell_type] += count
        elif is_physical(cell_type):
            physical[cell_type] += count
        else:
            match = CELL_NAME.match(cell_type)
            if not match:
                raise NetlistError(f"cell type {cell_type} is neither an ASAP7 standard cell nor a known macro")
            flavours[FLAVOURS[match.group(1)]] += count
    return flavours, physical, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in an ASAP7 netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--top", help="top module, when the netlist holds several")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.netlist):
            raise NetlistError(f"{arguments.netlist}: no such file")
        modules = read_modules(arguments.netlist)
        top = find_top(modules, arguments.top)
        flavours, physical, macros = classify(flatten(modules, top))
        cells = sum(flavours.values())
        if cells == 0:
            raise NetlistError(f"{arguments.netlist}: no standard cells in {top}")
    except (NetlistError, OSError) as error:
        print(f"vt_share: FAIL ({error})")
        return 2

    print(f"netlist  {arguments.netlist}")
    print(f"top      {top}")
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"{flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / cells:6.1f}%")
    print(f"cells    {cells:>8}")
    print(f"physical {sum(physical.values()):>8}")
    print(f"macros   {sum(macros.values()):>8}" + "".join(f"  {name} {count}" for name, count in sorted(macros.items())))

    share = 100.0 * flavours["SLVT"] / cells
    if share > arguments.limit:
        print(f"vt_share: FAIL, SLVT is {share:.1f}% of {cells} cells, above the limit of {arguments.limit:g}%")
        return 1
    print(f"vt_share: PASS, SLVT is {share:.1f}% of {cells} cells, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
