#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_slvt_share.py    standard cells of a netlist by threshold flavor
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.28

SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Statements that declare nets or connect them, never cells.
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign"}

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<symbol>[()\[\]{},.:;=#+\-~])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"slvt-share: {message}")
    print("slvt-share: FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cell classes from the kit LEF
# ------------------------------------------------------------------------------

# The LEF class decides what is counted. CORE cells, ties included, are counted.
# WELLTAP (taps) and SPACER (fillers and decaps) are physical only, and BLOCK
# cells are macros.
def read_lef_classes(lef_dir):
    classes = {}
    for path in sorted(Path(lef_dir).glob("*.lef")):
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and macro not in classes and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:])
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return classes


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: unexpected text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield match.group()


def statements(text):
    statement = []
    for token in tokens(text):
        if token == "endmodule" and not statement:
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError("text after the last statement")


# Returns the cell master of each instance, module by module, and the order in
# which modules were defined.
def read_netlist(path):
    modules = {}
    order = []
    current = None
    for statement in statements(path.read_text()):
        head = statement[0] if statement else ""
        if head == "module":
            if current is not None or len(statement) < 2:
                raise NetlistError(f"bad module statement {' '.join(statement[:3])}")
            current = statement[1]
            modules[current] = Counter()
            order.append(current)
        elif head == "endmodule":
            if current is None:
                raise NetlistError("endmodule outside a module")
            current = None
        elif current is None:
            raise NetlistError(f"statement outside a module: {' '.join(statement[:3])}")
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 3 and re.fullmatch(r"\\?\S+", head) and \
                (statement[1] == "#" or statement[2] == "("):
            modules[current][head] += 1
        else:
            raise NetlistError(f"unparsed statement in {current}: {' '.join(statement[:4])}")
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError("no module")
    return modules, order


# Flattens the cell count from the one module that no other module instantiates.
def flatten(modules, order):
    used = {cell for counts in modules.values() for cell in counts if cell in modules}
    tops = [name for name in order if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {len(tops)}")

    def cells(module, path):
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        total = Counter()
        for cell, count in modules[module].items():
            if cell in modules:
                for child, child_count in cells(cell, path + [module]).items():
                    total[child] += count * child_count
            else:
                total[cell] += count
        return total

    return tops[0], cells(tops[0], [])


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--lef-dir", help="kit LEF folder (default: the asap7 platform of FLOW_HOME)")
    args = parser.parse_args()

    lef_dir = args.lef_dir
    if lef_dir is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("FLOW_HOME is not set and no --lef-dir given")
        lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    classes = read_lef_classes(lef_dir)
    if not classes:
        fail(f"no LEF macros in {lef_dir}")

    path = Path(args.netlist)
    try:
        modules, order = read_netlist(path)
        top, cells = flatten(modules, order)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    except NetlistError as error:
        fail(f"{path}: {error}")

    flavors = Counter()
    excluded = Counter()
    unknown = []
    for cell, count in sorted(cells.items()):
        lef_class = classes.get(cell)
        suffix = SUFFIX.search(cell)
        if lef_class is None:
            unknown.append(f"{cell} (not in the kit LEF)")
        elif lef_class.startswith("BLOCK"):
            excluded["macro"] += count
        elif lef_class in ("CORE WELLTAP", "CORE SPACER"):
            excluded["physical"] += count
        elif not lef_class.startswith("CORE"):
            unknown.append(f"{cell} (LEF class {lef_class})")
        elif suffix is None:
            unknown.append(f"{cell} (no threshold suffix)")
        else:
            flavors[suffix.group(1)] += count
    if unknown:
        for entry in unknown:
            print(f"slvt-share: cannot classify {entry}")
        fail(f"{len(unknown)} cell types not classified")

    total = sum(flavors.values())
    if total == 0:
        fail(f"{path}: no standard cells in {top}")

    # ------------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------------
    print(f"slvt-share: {path} (top {top})")
    print(f"  {'flavor':8} {'cells':>8} {'share':>7}")
    for suffix in ("L", "SL", "R"):
        print(f"  {FLAVOR_NAMES[suffix]:8} {flavors[suffix]:8d} {100.0 * flavors[suffix] / total:6.2f}%")
    print(f"  {'total':8} {total:8d}")
    print(f"  excluded: {excluded['macro']} macros, {excluded['physical']} physical-only cells")

    share = flavors["SL"] / total
    if share > LIMIT:
        print(f"slvt-share: SLVT share {100.0 * share:.2f}% is over the limit of {100.0 * LIMIT:.0f}%")
        print("slvt-share: FAIL")
        sys.exit(1)
    print(f"slvt-share: SLVT share {100.0 * share:.2f}% is within the limit of {100.0 * LIMIT:.0f}%")
    print("slvt-share: PASS")


if __name__ == "__main__":
    main()
