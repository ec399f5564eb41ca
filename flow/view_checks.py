#!/usr/bin/env python3
# ============================================================================
# view_checks.py : measured input checks in a block's timing view
# ============================================================================
"""Replace the scalar setup and hold values that write_timing_model gives each
data input of a block's Liberty view with tables of the constrained pin's
slew, measured in the block's own session (flow/timing_model.tcl writes them
as a table: port, slew, setup rise and fall, hold rise and fall, in ps).

With --outputs, each output's arc from the clock is moved onto its early
arrival measured without derates (flow/timing_model.tcl: port, kind, load,
rise, fall), so that the top's early derate gives the slice's own early
arrival, and the late arrival measured with derates is held against the late
derate that the top's SDC gives the slices (slice_late_derate).

Every check group of the view must find its measured values, and every
measured port its check groups; a missing, unparsed or unmeasured value stops
the script."""

import argparse
import math
import re
import sys

TEMPLATE = "check_template"
COLUMNS = ["port", "slew", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]


class CheckError(Exception):
    pass


def read_checks(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}: unexpected header {header}")
        checks = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            port = fields[0]
            values = []
            for field in fields[1:]:
                if field == "-":
                    values.append(None)
                    continue
                try:
                    value = float(field)
                except ValueError:
                    raise CheckError(f"{path}:{number}: not a number: {field}")
                if not math.isfinite(value):
                    raise CheckError(f"{path}:{number}: not a finite number: {field}")
                values.append(value)
            slew = values[0]
            if slew is None:
                raise CheckError(f"{path}:{number}: no slew")
            checks.setdefault(port, {})[slew] = values[1:]
    if not checks:
        raise CheckError(f"{path}: no measured port")
    slews = None
    for port, table in checks.items():
        if slews is None:
            slews = sorted(table)
        elif sorted(table) != slews:
            raise CheckError(f"{path}: {port} is measured at slews {sorted(table)}, not {slews}")
    if len(slews) < 2:
        raise CheckError(f"{path}: a table needs two slews at least")
    return checks, slews


def table_text(indent, kind, slews, values):
    index = ", ".join(f"{slew:.5f}" for slew in slews)
    cells = ", ".join(f"{value:.5f}" for value in values)
    return [f"{indent}{kind}({TEMPLATE}) {{",
            f'{indent}  index_1("{index}");',
            f'{indent}  values("{cells}");',
            f"{indent}}}"]


def patch(lines, checks, slews):
    result = []
    pin = None
    timing_type = None
    in_timing = False
    patched = {}
    changes = []
    template_done = False
    position = 0
    while position < len(lines):
        line = lines[position]
        opened = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if opened:
            pin = opened.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            in_timing = True
            timing_type = None
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if in_timing and kind:
            timing_type = kind.group(1)
        constraint = re.match(r"(\s*)(rise|fall)_constraint\((\w+)\)\s*\{\s*$", line)
        if in_timing and constraint and timing_type in ("setup_rising", "hold_rising"):
            indent, edge, template = constraint.groups()
            if template != "scalar":
                raise CheckError(f"{pin}: {timing_type} {edge} is already a table ({template})")
            if position + 2 >= len(lines):
                raise CheckError(f"{pin}: {timing_type} {edge} ends the file")
            value = re.match(r'\s*values\("([-0-9.eE+]+)"\)\s*;\s*$', lines[position + 1])
            if not value or not re.match(r"\s*\}\s*$", lines[position + 2]):
                raise CheckError(f"{pin}: {timing_type} {edge} is not a single value")
            if pin not in checks:
                raise CheckError(f"{pin}: {timing_type} in the view, but the port was not measured")
            column = ("setup" if timing_type == "setup_rising" else "hold") + "_" + edge
            offset = COLUMNS.index(column) - 2
            values = [checks[pin][slew][offset] for slew in slews]
            if any(entry is None for entry in values):
                raise CheckError(f"{pin}: {column} has no measured value at some slew")
            changes.append((values[0] - float(value.group(1)), pin, column))
            result.extend(table_text(indent, f"{edge}_constraint", slews, values))
            patched.setdefault(pin, set()).add(column)
            position += 3
            continue
        if in_timing and re.match(r"\s{6}\}\s*$", line):
            in_timing = False
        result.append(line)
        if not template_done and re.match(r"\s*lu_table_template\(", line):
            # The new template goes after the first template's closing brace.
            while not re.match(r"\s*\}\s*$", lines[position + 1]):
                position += 1
                result.append(lines[position])
            position += 1
            result.append(lines[position])
            index = ", ".join(f"{slew:.5f}" for slew in slews)
            result.extend([f"  lu_table_template({TEMPLATE}) {{",
                           "    variable_1 : constrained_pin_transition;",
                           f'    index_1("{index}");',
                           "  }"])
            template_done = True
        position += 1
    if not template_done:
        raise CheckError("the view has no lu_table_template to put the check template after")
    full = {"setup_rise", "setup_fall", "hold_rise", "hold_fall"}
    for port in checks:
        if patched.get(port) != full:
            found = sorted(patched.get(port, set()))
            if all(all(entry is None for entry in row) for row in checks[port].values()):
                # An input timed to no register, such as a tied or unused
                # port, has no check in the view either.
                if not found:
                    continue
            raise CheckError(f"{port}: measured, but the view's check groups were {found or 'none'}")
    return result, patched, changes


def read_outputs(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "kind", "load", "rise", "fall"]:
            raise CheckError(f"{path}: unexpected header {header}")
        outputs = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("late", "early_nominal"):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                load = float(fields[2])
                rise = None if fields[3] == "-" else float(fields[3])
                fall = None if fields[4] == "-" else float(fields[4])
            except ValueError:
                raise CheckError(f"{path}:{number}: not a number: {line.strip()}")
            outputs.setdefault(fields[0], {})[(fields[1], load)] = (rise, fall)
    if not outputs:
        raise CheckError(f"{path}: no measured output")
    return outputs


def read_late_derate(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = re.findall(r"^set slice_late_derate\s+([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{path}: expected one 'set slice_late_derate', found {len(found)}")
    return float(found[0])


def row_values(line):
    found = re.match(r'(\s*values\(")([-0-9.eE+, ]+)("\)\s*;\s*)$', line)
    if not found:
        return None
    return found, [float(value) for value in found.group(2).split(",")]


def patch_outputs(lines, outputs, late_derate):
    result = list(lines)
    pin = None
    timing_type = None
    moved = {}
    ratios = []
    misses = []
    slopes = []
    for position, line in enumerate(lines):
        opened = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if opened:
            pin = opened.group(1)
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if kind:
            timing_type = kind.group(1)
        table = re.match(r"\s*cell_(rise|fall)\((\w+)\)\s*\{\s*$", line)
        if not table or timing_type != "rising_edge":
            continue
        edge = 0 if table.group(1) == "rise" else 1
        if pin not in outputs:
            raise CheckError(f"{pin}: an arc in the view, but the output was not measured")
        index = re.match(r'\s*index_1\("([-0-9.eE+, ]+)"\)\s*;', lines[position + 1])
        parsed = row_values(lines[position + 2])
        if not index or not parsed:
            raise CheckError(f"{pin}: cell_{table.group(1)} is not an index and a row")
        loads = [float(value) for value in index.group(1).split(",")]
        found, values = parsed
        measured = outputs[pin]
        points = sorted(load for kind, load in measured if kind == "early_nominal")
        if len(points) != 2:
            raise CheckError(f"{pin}: measured at loads {points}, not at two")
        early = []
        for load in points:
            for kind in ("early_nominal", "late"):
                if (kind, load) not in measured or measured[(kind, load)][edge] is None:
                    raise CheckError(f"{pin}: no {kind} {table.group(1)} arrival at {load:g} fF")
            early.append(measured[("early_nominal", load)][edge])
            ratios.append((measured[("late", load)][edge] / measured[("early_nominal", load)][edge],
                           pin, table.group(1), load))
        def at(row, load):
            for low, high, low_value, high_value in zip(loads, loads[1:], row, row[1:]):
                if low <= load <= high:
                    return low_value + (high_value - low_value) * (load - low) / (high - low)
            raise CheckError(f"{pin}: {load:g} fF lies outside the table")
        # The table is moved onto the first measured load and its slope
        # scaled to meet the second, so that its shape (the output buffer's
        # load dependence) stays.
        base = at(values, points[0])
        rise = at(values, points[1]) - base
        if rise <= 0:
            raise CheckError(f"{pin}: cell_{table.group(1)} does not grow with the load")
        slope = (early[1] - early[0]) / rise
        # A placed slice's outputs may lack their port buffer, and scan_out[0]
        # of make signoff 10's placement grew 2.45 times as fast as the table:
        # the bounds catch only a table that no longer fits at all.
        if not 0.2 <= slope <= 5.0:
            misses.append(f"{pin} {table.group(1)}: the measured arrivals grow {slope:.2f} "
                          f"times as fast as the table between {points[0]:g} and {points[1]:g} fF")
        new = [max(early[0] + (value - base) * slope, 0.0) for value in values]
        shift = early[0] - base
        slopes.append(slope)
        cells = ", ".join(f"{value:.5f}" for value in new)
        result[position + 2] = f"{found.group(1)}{cells}{found.group(3)}"
        moved.setdefault(pin, []).append(shift)
    if misses:
        raise CheckError("the moved arcs miss the measured arrival:\n  " + "\n  ".join(misses[:10]))
    for port in outputs:
        if len(moved.get(port, [])) != 2:
            raise CheckError(f"{port}: measured, but the view has {len(moved.get(port, []))} of its 2 arcs")
    worst = max(ratios)
    if worst[0] > late_derate:
        raise CheckError(f"{worst[1]} {worst[2]} at {worst[3]:g} fF: the late arrival is {worst[0]:.4f} "
                         f"times the early one, over the top's slice_late_derate of {late_derate:g}")
    shifts = sorted(shift for values in moved.values() for shift in values)
    return result, len(moved), shifts, worst, (min(slopes), max(slopes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("checks")
    parser.add_argument("--outputs", help="output arrivals measured by flow/timing_model.tcl")
    parser.add_argument("--late-derate-sdc", help="the top's SDC, which sets slice_late_derate")
    args = parser.parse_args()
    if bool(args.outputs) != bool(args.late_derate_sdc):
        sys.exit("view_checks: --outputs and --late-derate-sdc go together")
    try:
        checks, slews = read_checks(args.checks)
        try:
            with open(args.view) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            raise CheckError(f"cannot read {args.view}: {error}")
        if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
            raise CheckError(f"{args.view} has no time unit of 1ps")
        result, patched, changes = patch(lines, checks, slews)
        if args.outputs:
            late_derate = read_late_derate(args.late_derate_sdc)
            result, arcs, shifts, worst, slopes = patch_outputs(result, read_outputs(args.outputs),
                                                        late_derate)
    except CheckError as error:
        sys.exit(f"view_checks: {error}")
    with open(args.view, "w") as handle:
        handle.write("\n".join(result))
    changes.sort()
    print(f"view_checks: {len(patched)} inputs of {args.view} given measured checks at "
          f"{len(slews)} slews from {slews[0]:g} to {slews[-1]:g} ps")
    for change, pin, column in (changes[:3] + changes[-3:]):
        print(f"view_checks: {pin} {column} at {slews[0]:g} ps moved by {change:+.1f} ps")
    if args.outputs:
        print(f"view_checks: {arcs} outputs moved onto their early arrival, by {shifts[0]:+.1f} to "
              f"{shifts[-1]:+.1f} ps; late over early at most {worst[0]:.4f} ({worst[1]} {worst[2]}), "
              f"slice_late_derate {late_derate:g}; slopes scaled by {slopes[0]:.2f} to {slopes[1]:.2f}")


if __name__ == "__main__":
    main()
