#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of cells per level and flat
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
LANES = 8
LANE_MODULE = "trc_lane"
TOP_MODULE = "trc_top"

# Cells without function: well taps, fillers and decaps
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO = re.compile(r"^fakeram")

DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


class CheckError(Exception):
    pass


def read_modules(path):
    """Instance counts by cell name for every module of a structural netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        if name in modules:
            raise CheckError(f"{path}: module {name} is defined twice")
        statements = body.split(";")
        cells = Counter()
        # The first statement is the port list, the last the text after it
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or DECLARATION.match(statement) or statement.startswith("assign "):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckError(f"{path}: unparsed statement in {name}: {statement[:80]}")
            cells[instance.group(1)] += 1
        if statements[-1].strip():
            raise CheckError(f"{path}: unparsed text at the end of {name}: {statements[-1].strip()[:80]}")
        modules[name] = cells
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def count_level(cells, modules):
    """Logic, physical-only and SLVT cell counts, and child module counts."""
    counts = Counter()
    for cell, number in cells.items():
        if cell in modules:
            counts["module " + cell] += number
        elif MACRO.match(cell):
            counts["macros"] += number
        elif STANDARD_CELL.search(cell):
            kind = "physical" if PHYSICAL_ONLY.match(cell) else "logic"
            counts[kind] += number
            if cell.endswith("_ASAP7_75t_SL"):
                counts[kind + "_slvt"] += number
        else:
            raise CheckError(f"cell {cell} is neither a standard cell, an SRAM nor a module of the netlists")
    return counts


def share(slvt, cells):
    if cells == 0:
        raise CheckError("no cells counted")
    return 100.0 * slvt / cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells per level and flat")
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", "build/trc_top/6_final.v"))
    parser.add_argument("--lane-netlist", default=os.environ.get("LANE_NETLIST", "build/trc_lane/6_final.v"))
    parser.add_argument("--report-dir", default=os.environ.get("CHECK_REPORT_DIR", "build/checks/slvt_share"))
    arguments = parser.parse_args()

    try:
        lane_modules = read_modules(arguments.lane_netlist)
        top_modules = read_modules(arguments.top_netlist)
        for name in set(lane_modules) & set(top_modules):
            raise CheckError(f"module {name} is defined in both netlists")
        modules = {**lane_modules, **top_modules}
        if LANE_MODULE not in lane_modules:
            raise CheckError(f"{arguments.lane_netlist} defines no {LANE_MODULE}")
        if TOP_MODULE not in top_modules:
            raise CheckError(f"{arguments.top_netlist} defines no {TOP_MODULE}")

        lane = count_level(modules[LANE_MODULE], modules)
        top = count_level(modules[TOP_MODULE], modules)
        for counts, name in ((lane, LANE_MODULE), (top, TOP_MODULE)):
            children = [key for key in counts if key.startswith("module ") and key != "module " + LANE_MODULE]
            if children:
                raise CheckError(f"{name} holds other modules ({', '.join(children)}), expected a flat level")
        lanes = top["module " + LANE_MODULE]
        if lanes != LANES:
            raise CheckError(f"{arguments.top_netlist} holds {lanes} {LANE_MODULE} instances, expected {LANES}")

        flat = Counter()
        for key in ("logic", "logic_slvt", "physical", "physical_slvt", "macros"):
            flat[key] = top[key] + lanes * lane[key]

        rows = []
        for level, counts in ((LANE_MODULE, lane), (TOP_MODULE, top), ("flat", flat)):
            logic_share = share(counts["logic_slvt"], counts["logic"])
            all_cells = counts["logic"] + counts["physical"]
            all_slvt = counts["logic_slvt"] + counts["physical_slvt"]
            rows.append((level, counts["logic"], counts["logic_slvt"], logic_share,
                         all_cells, all_slvt, share(all_slvt, all_cells), counts["macros"]))
    except CheckError as error:
        print(f"FAIL slvt share: {error}")
        return 1

    os.makedirs(arguments.report_dir, exist_ok=True)
    report_path = os.path.join(arguments.report_dir, "slvt_share.txt")
    header = f"{'level':<10} {'cells':>8} {'slvt':>7} {'share_%':>8}   {'with_physical':>13} {'slvt':>7} {'share_%':>8}   {'macros':>6}"
    lines = [f"Top netlist  {arguments.top_netlist}",
             f"Lane netlist {arguments.lane_netlist}, {lanes} instances",
             f"Limit {LIMIT_PCT:.0f}% of cells, counted without the physical-only taps, fillers and decaps",
             "The second count adds those of them that the netlists hold",
             "",
             header]
    for level, cells, slvt, logic_share, all_cells, all_slvt, all_share, macros in rows:
        lines.append(f"{level:<10} {cells:>8} {slvt:>7} {logic_share:>8.2f}   {all_cells:>13} {all_slvt:>7} {all_share:>8.2f}   {macros:>6}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[5:]))

    failed = False
    for level, cells, slvt, logic_share, all_cells, all_slvt, all_share, macros in rows:
        verdict = "FAIL" if logic_share > LIMIT_PCT else "PASS"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt share {level:<8} {logic_share:6.2f}% of {cells} cells "
              f"({all_share:.2f}% of {all_cells} with physical-only cells), limit {LIMIT_PCT:.0f}%")
    print(f"report: {report_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
