#!/usr/bin/env python3
"""SLVT share of one level's standard cells, from its Verilog netlist."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 35

VT_SUFFIXES = {
    "_ASAP7_75t_R": "RVT",
    "_ASAP7_75t_L": "LVT",
    "_ASAP7_75t_SL": "SLVT",
    "_ASAP7_75t_SRAM": "SRAM",
}
VT_ORDER = ["RVT", "LVT", "SLVT", "SRAM"]
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
MACRO_PATTERN = re.compile(r"fakeram\w*|fakeregfile\w*")
INSTANCE_NAME = re.compile(r"\s*([A-Za-z_]\w*)\s*\(")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "logic",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
}


class NetlistError(Exception):
    pass


def cell_vt(name):
    for suffix, vt in VT_SUFFIXES.items():
        if name.endswith(suffix):
            return vt
    return None


def statements(text):
    # Escaped identifiers may hold any character, semicolons included, so
    # they become plain names before the text is split. Comments keep their
    # line breaks so that messages give the right line.
    names = {}
    text = re.sub(r"\\\S+", lambda match: names.setdefault(match.group(0), f"escaped_{len(names)}"), text)
    blank = lambda match: "\n" * match.group(0).count("\n") + " "
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^[ \t]*`[^\n]*", " ", text, flags=re.M)

    line = 1
    for chunk in re.split(r"(;|\bendmodule\b)", text):
        body = chunk.strip()
        if body and body != ";":
            yield line + chunk[: len(chunk) - len(chunk.lstrip())].count("\n"), body
        line += chunk.count("\n")


def skip_parens(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise NetlistError("unbalanced parentheses")


def parse_instances(body):
    match = re.match(r"([A-Za-z_]\w*)\s*", body)
    if not match:
        raise NetlistError("not a declaration or an instance")
    cell = match.group(1)
    position = match.end()
    if body.startswith("#", position):
        position = skip_parens(body, body.index("(", position))
    count = 0
    while True:
        match = INSTANCE_NAME.match(body, position)
        if not match:
            raise NetlistError("not a declaration or an instance")
        position = skip_parens(body, match.end() - 1)
        count += 1
        rest = body[position:].lstrip()
        if not rest:
            return cell, count
        if not rest.startswith(","):
            raise NetlistError("text after an instance")
        position = body.index(",", position) + 1


def read_netlist(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}") from None

    modules = {}
    current = None
    for line, body in statements(text):
        try:
            if body == "endmodule":
                if current is None:
                    raise NetlistError("endmodule outside a module")
                current = None
                continue
            keyword = body.split(None, 1)[0]
            if keyword in ("module", "macromodule"):
                if current is not None:
                    raise NetlistError("module inside a module")
                name = re.match(r"\w+\s+([A-Za-z_]\w*)", body)
                if not name:
                    raise NetlistError("module without a name")
                if name.group(1) in modules:
                    raise NetlistError(f"module {name.group(1)} defined twice")
                current = Counter()
                modules[name.group(1)] = current
                continue
            if current is None:
                raise NetlistError("statement outside a module")
            if keyword.split("[")[0] in DECLARATIONS:
                continue
            cell, count = parse_instances(body)
            current[cell] += count
        except NetlistError as error:
            raise NetlistError(f"{path}:{line}: {error}: {body[:60]!r}") from None
    if current is not None:
        raise NetlistError(f"{path}: missing endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def find_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        return top
    used = {cell for cells in modules.values() for cell in cells}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top among {', '.join(sorted(roots)) or 'none'}; give --top")
    return roots[0]


def count_level(modules, top, macro_names):
    standard = Counter()
    physical = Counter()
    macros = Counter()

    def walk(module, factor, path):
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        for cell, count in modules[module].items():
            number = count * factor
            vt = cell_vt(cell)
            if cell in macro_names or (vt is None and MACRO_PATTERN.fullmatch(cell)):
                macros[cell] += number
            elif vt and cell.startswith(PHYSICAL_PREFIXES):
                physical[vt] += number
            elif vt:
                standard[vt] += number
            elif cell in modules:
                walk(cell, number, path | {module})
            else:
                raise NetlistError(f"cell {cell} in {module} is neither a kit cell, a macro nor a module")

    walk(top, 1, frozenset())
    return standard, physical, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="the level's module (default: the one module no other instantiates)")
    parser.add_argument("--macro", action="append", default=[],
                        help="a module that counts as one macro, such as a hardened partition")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        top = find_top(modules, args.top)
        standard, physical, macros = count_level(modules, top, set(args.macro))
    except NetlistError as error:
        print(f"vt share: cannot run: {error}")
        print("vt share: FAIL")
        return 2

    total = sum(standard.values())
    print(f"level {top}, {args.netlist}")
    print(f"{'Vt':<8}{'cells':>10}{'share %':>10}")
    for vt in VT_ORDER:
        share = 100.0 * standard[vt] / total if total else 0.0
        print(f"{vt:<8}{standard[vt]:>10}{share:>10.2f}")
    print(f"{'total':<8}{total:>10}")
    print(f"fill, tap and decap cells left out: {sum(physical.values())}"
          + "".join(f", {vt} {physical[vt]}" for vt in VT_ORDER if physical[vt]))
    print("macros: " + (", ".join(f"{name} {count}" for name, count in sorted(macros.items())) or "none"))

    if total == 0:
        print("vt share: cannot run: no standard cells")
        print("vt share: FAIL")
        return 2
    slvt_share = 100.0 * standard["SLVT"] / total
    passed = standard["SLVT"] * 100 <= LIMIT_PERCENT * total
    print(f"SLVT share {slvt_share:.2f}%, limit {LIMIT_PERCENT}%")
    print(f"vt share: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
