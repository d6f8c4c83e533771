#!/usr/bin/env python3
# ==============================================================================
# size_by_unit.py   Partition cells and flip-flops by unit
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

TOP = "rdu_part"

# units in data-flow order; all else is the rest
UNITS = [
    ("u_part_in",   "rdu_part_in"),
    ("u_tracker",   "rdu_tracker"),
    ("u_wb_table",  "rdu_wb_table"),
    ("u_data_buf",  "rdu_data_buf"),
    ("u_core_out",  "rdu_core_out"),
    ("u_ring_node", "rdu_ring_node"),
    ("u_regs",      "rdu_part_regs"),
]
REST = "rest"

HEADER_LINE  = re.compile(r"^\s*(\+-+Local Count|\|\s+\+-Local Area|\|\s+\|\s*$|\+-+Count including|\|\s+\+-Area including)")
COUNT_LINE   = re.compile(r"^\s+(\d+|-)\s+(\S+)\s+(\S.*)$")
CHIP_AREA    = re.compile(r"^\s+Chip area for (top )?module '\\?(.+)': [0-9.]+$")
SEQUENTIAL   = re.compile(r"^\s+of which used for sequential elements")
SECTION      = re.compile(r"^=== (.+) ===$")


class ReportError(Exception):
    pass


def cell_kind(cell_type):
    if "_ASAP7_75t_" not in cell_type:
        return "sram"
    if cell_type.startswith("DFF") or cell_type.startswith("SDF"):
        return "flop"
    if cell_type.startswith("BUF") or cell_type.startswith("TIE"):
        return "buffer"
    return "logic"


# ------------------------------------------------------------------------------
# Report sections
# ------------------------------------------------------------------------------

def read_sections(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    starts = [number for number, line in enumerate(lines) if line.strip().endswith("Printing statistics.")]
    if len(starts) != 1:
        raise ReportError(f"{path}: expected one 'Printing statistics.' heading, found {len(starts)}")

    sections = []
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        match = SECTION.match(line)
        if match:
            sections.append((match.group(1), []))
        elif sections:
            sections[-1][1].append((number + 1, line))
        elif line.strip():
            raise ReportError(f"{path}:{number + 1}: unparsed line before the first module: {line.strip()}")
    if not sections:
        raise ReportError(f"{path}: no module statistics after 'Printing statistics.'")
    return sections


# Local cells of one module by type. Submodule instances listed after the
# types are left out here, since each has a section of its own.
def read_module(path, name, body, top=False):
    cells = None
    types = Counter()
    state = "before"
    ended = False
    for number, line in body:
        if not line.strip() or HEADER_LINE.match(line) or SEQUENTIAL.match(line):
            continue
        chip = CHIP_AREA.match(line)
        if chip:
            if bool(chip.group(1)) != top:
                raise ReportError(f"{path}:{number}: chip area line of the wrong kind in section {name}")
            ended = True
            continue
        match = COUNT_LINE.match(line)
        if not match or ended:
            raise ReportError(f"{path}:{number}: unparsed line in section {name}: {line.strip()}")
        count, label = match.group(1), match.group(3).strip()
        if count == "-":
            if state != "before":
                raise ReportError(f"{path}:{number}: row without a count among the cells of section {name}")
            continue
        count = int(count)
        if label == "cells" and state == "before":
            cells = count
            state = "types"
        elif label == "submodules" and state == "types":
            state = "submodules"
        elif state == "types":
            types[label] += count
        elif state == "before" and not top and match.group(2) != "-":
            raise ReportError(f"{path}:{number}: unexpected row in section {name}: {line.strip()}")
    if not ended:
        raise ReportError(f"{path}: section {name} ends before its chip area line (report truncated?)")
    if cells is None:
        raise ReportError(f"{path}: section {name} has no cell count")
    if sum(types.values()) != cells:
        raise ReportError(f"{path}: section {name} lists {sum(types.values())} cells by type against {cells} in all")
    return types


def unit_of(module):
    if module == TOP:
        return REST
    if "$" not in module:
        raise ReportError(f"module {module} carries no instance path; was the synthesis hierarchical?")
    path = module.split("$", 1)[1].split(".")
    if path[0] != TOP or len(path) < 2:
        raise ReportError(f"module {module} is not inside {TOP}")
    instance = path[1]
    return instance if instance in dict(UNITS) else REST


# ------------------------------------------------------------------------------
# Count by unit
# ------------------------------------------------------------------------------

def count_units(path):
    sections = read_sections(path)
    hierarchy = [body for name, body in sections if name == "design hierarchy"]
    if len(hierarchy) != 1:
        raise ReportError(f"{path}: expected one design hierarchy section, found {len(hierarchy)} (report truncated?)")

    by_unit = {instance: Counter() for instance, _ in UNITS}
    by_unit[REST] = Counter()
    for name, body in sections:
        if name == "design hierarchy":
            continue
        by_unit[unit_of(name)].update(read_module(path, name, body))

    # hierarchy totals against the module sections
    totals = read_module(path, "design hierarchy", hierarchy[0], top=True)
    summed = sum(by_unit.values(), Counter())
    if totals != summed:
        differing = sorted(set(totals) | set(summed), key=lambda cell: totals[cell] != summed[cell], reverse=True)[:3]
        raise ReportError(f"{path}: module sections add up to {sum(summed.values())} cells, the hierarchy gives "
                          f"{sum(totals.values())}; first differences in {', '.join(differing)}")
    return by_unit


def row_of(types):
    kinds = Counter()
    for cell_type, count in types.items():
        kinds[cell_kind(cell_type)] += count
    return [kinds["flop"], kinds["flop"] + kinds["logic"], kinds["buffer"], kinds["sram"], sum(kinds.values())]


# size-check cells: all but buffers, ties and SRAMs
def print_table(by_unit):
    heading = ["Unit", "Flip-flops", "Cells", "Buffers, ties", "SRAMs", "All cells"]
    rows = []
    for instance, module in UNITS:
        rows.append([f"``{module}``"] + row_of(by_unit[instance]))
    rows.append(["Rest"] + row_of(by_unit[REST]))
    rows.append(["Total"] + row_of(sum(by_unit.values(), Counter())))

    text = [[row[0]] + [f"{value:,}" for value in row[1:]] for row in rows]
    widths = [max(len(heading[column]), *(len(row[column]) for row in text)) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        first = cells[0].ljust(widths[0])
        rest = [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return " ".join([first] + rest).rstrip()

    print(rule)
    print(line(heading))
    print(rule)
    for row in text:
        print(line(row))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Cells and flip-flops of each partition unit from a "
                                                 "hierarchical Yosys statistics report.")
    parser.add_argument("report", help="synthesis statistics, e.g. build/flow/rdu_part/reports/1_synth_stat.txt")
    arguments = parser.parse_args()
    try:
        by_unit = count_units(arguments.report)
    except ReportError as error:
        sys.exit(f"size_by_unit: error: {error}")
    print_table(by_unit)


if __name__ == "__main__":
    main()
