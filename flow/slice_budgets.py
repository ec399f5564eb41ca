#!/usr/bin/env python3
# ============================================================================
# slice_budgets.py : slice port budgets against flat timing
# ============================================================================

import argparse
import math
import os
import re
import sys

MODES   = ("func", "shift")
CORNERS = ("SS", "FF")
SIDES   = ("max", "min")

DELAY_LINE = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] "
                        r"-(min|max) -add_delay(?: -reference_pin \[get_pins \{\S+\}\])? "
                        r"\[get_ports \{(\S+)\}\]$")
PERIOD_LINE = re.compile(r"^create_clock -name (\S+) -period (\S+) ")


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_budgets(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    budgets = {}
    periods = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            period = PERIOD_LINE.match(line)
            if period:
                periods[period.group(1)] = float(period.group(2))
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed delay line: {line}")
            direction, value, clock, side, port = match.groups()
            key = (port, direction, side)
            if key in budgets:
                raise CheckError(f"{path}:{number}: second {side} {direction} delay on {port}")
            budgets[key] = float(value)
    # The sessions time in ps, and a period under 100 would mean ns.
    if "clk" not in periods or periods["clk"] < 100:
        raise CheckError(f"{path}: no clk period in ps")
    if not budgets:
        raise CheckError(f"{path}: no port delays")
    return budgets


def number(text, path):
    if text in ("INF", "-INF", "inf", "-inf"):
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}: unparsed value {text}")


def read_model(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    reference = None
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                early, late = (number(field, path) for field in fields[2:4])
                if early is None or late is None:
                    raise CheckError(f"{path}: reference register {fields[1]} has no arrival")
                reference = (fields[1], (early + late) / 2)
            elif fields[0] in ("input", "output") and len(fields) == 4 and fields[3] == "none":
                rows[(fields[1], "-")] = (fields[0], "none", None)
            elif fields[0] in ("input", "output") and len(fields) == 8 and fields[3] == "timed":
                rows[(fields[1], fields[2])] = (fields[0], "timed",
                                                [number(field, path) for field in fields[4:8]])
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if reference is None:
        raise CheckError(f"{path}: no reference register")
    return reference, rows


def read_flat(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    references = {}
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[1] == "reference":
                early, late = (number(field, path) for field in fields[3:5])
                if early is None or late is None:
                    raise CheckError(f"{path}: {fields[0]}/{fields[2]} has no arrival")
                references[fields[0]] = (early + late) / 2
            elif len(fields) == 8 and fields[1] in ("input", "output"):
                rows[(fields[0], fields[2], fields[3])] = [number(field, path) for field in fields[4:8]]
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not references:
        raise CheckError(f"{path}: no slice instance")
    return references, rows


# ============================================================================
# Flat figures
# ============================================================================

def session_figures(flat_dir, mode, corner):
    # Each figure is the budget that the slice session was timed with, moved
    # by the difference between flat and slice timing at the same leaf pin.
    # Both are taken against the midpoint of the early and late arrival at the
    # slice's reference register, which is how the slice SDC measures its mean.
    # An input's figure is its arrival after that clock, an output's the delay
    # that the outside needs after it, in the terms of set_input_delay and
    # set_output_delay.
    run_dir = os.path.join(flat_dir, f"{mode}_{corner.lower()}")
    used = read_budgets(os.path.join(run_dir, "slice_budgets.sdc"))
    (reference, model_mid), model = read_model(os.path.join(run_dir, "slice_model.tsv"))
    flat_mids, flat = read_flat(os.path.join(run_dir, "slice_ports.tsv"))

    figures = {}
    notes = {}
    for (port, leaf), (direction, state, model_values) in sorted(model.items()):
        if state == "none":
            notes.setdefault((mode, corner, group_of(port), "-", "no leaf pin on the net"), set()).add(port)
            continue
        for instance, flat_mid in sorted(flat_mids.items()):
            key = (instance, port, leaf)
            if key not in flat:
                raise CheckError(f"{run_dir}: no flat figure for {instance}/{leaf} ({port})")
            flat_values = flat[key]
            for index, side in ((0, "max"), (2, "min")):
                moves = []
                for edge in (index, index + 1):
                    model_value, flat_value = model_values[edge], flat_values[edge]
                    if model_value is None and flat_value is None:
                        continue
                    if model_value is None:
                        notes.setdefault((mode, corner, group_of(port), side,
                                          "untimed in the slice session, timed flat"),
                                         set()).add(f"{instance}/{port}")
                        continue
                    if flat_value is None:
                        notes.setdefault((mode, corner, group_of(port), side, "untimed flat"),
                                         set()).add(f"{instance}/{port}")
                        continue
                    if direction == "input":
                        moves.append((flat_value - flat_mid) - (model_value - model_mid))
                    else:
                        moves.append((model_value - model_mid) - (flat_value - flat_mid))
                if not moves:
                    continue
                if (port, direction, side) not in used:
                    raise CheckError(f"{run_dir}: {port} has no {side} {direction} delay in "
                                     "slice_budgets.sdc")
                move = max(moves) if side == "max" else min(moves)
                figure = used[(port, direction, side)] + move
                old = figures.get((instance, port, direction, side))
                if old is None or (side == "max" and figure > old) or (side == "min" and figure < old):
                    figures[(instance, port, direction, side)] = figure
    if not figures:
        raise CheckError(f"{run_dir}: no timed slice port")
    return used, figures, notes


def all_figures(flat_dir):
    sessions = {}
    notes = []
    for mode in MODES:
        for corner in CORNERS:
            used, figures, session_notes = session_figures(flat_dir, mode, corner)
            sessions[(mode, corner)] = (used, figures)
            for (_, _, group, side, reason), pins in sorted(session_notes.items()):
                notes.append(f"{mode} {corner} {group} {side}: {reason}, {len(pins)} pins")
    return sessions, notes


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def worse(side, figure, other):
    return other is None or (figure > other[0] if side == "max" else figure < other[0])


# ============================================================================
# Table
# ============================================================================

def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def budget_text(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"


def table(flat_dir, margin, name):
    sessions, notes = all_figures(flat_dir)
    rule = ".. " + "=" * 76
    lines = [rule, f".. {name} : slice port budgets against flat timing", rule, "",
             f"Generated by flow/slice_budgets.py from {flat_dir}, margin {margin:.1f} ps.", ""]
    proposals = {mode: {} for mode in MODES}
    for mode in MODES:
        for side in SIDES:
            groups = {}
            for corner in CORNERS:
                used, figures = sessions[(mode, corner)]
                for (instance, port, direction, figure_side), figure in figures.items():
                    if figure_side != side:
                        continue
                    entry = groups.setdefault((group_of(port), direction),
                                              {"budgets": set(), "ports": set(), "SS": None, "FF": None})
                    entry["budgets"].add(used[(port, direction, side)])
                    entry["ports"].add(port)
                    if worse(side, figure, entry[corner]):
                        entry[corner] = (figure, instance, port)
            rows = []
            for (group, direction), entry in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
                worst = [entry[corner] for corner in CORNERS if entry[corner] is not None]
                if side == "max":
                    value = max(figure for figure, _, _ in worst) + margin
                    proposed = math.ceil(value * 10 - 1e-6) / 10
                else:
                    value = min(figure for figure, _, _ in worst) - margin
                    proposed = math.floor(value * 10 + 1e-6) / 10
                for port in entry["ports"]:
                    proposals[mode][(port, direction, side)] = proposed
                cells = [group, direction, budget_text(entry["budgets"])]
                for corner in CORNERS:
                    if entry[corner] is None:
                        cells.append("untimed")
                    else:
                        figure, instance, port = entry[corner]
                        cells.append(f"{figure:.1f} {port} {instance}")
                cells.append(f"{proposed:.1f}")
                rows.append(cells)
            title = f"Slice {'setup' if side == 'max' else 'hold'} budgets, {mode} mode (ps)"
            header = ["Port group", "Dir", f"Budget -{side}", "Worst at SS", "Worst at FF", "Proposed"]
            lines.extend(rst_table(title, header, rows))
            lines.append("")
    if notes:
        lines.append("These port pins have no figure in one of the two sessions:")
        lines.append("")
        lines.extend(f"- {note}" for note in notes)
    return "\n".join(lines).rstrip() + "\n", proposals


def proposal_sdc(flat_dir, mode, proposals):
    # Ports without a flat figure keep the budget that the slice was timed with.
    run_dir = os.path.join(flat_dir, f"{mode}_{CORNERS[0].lower()}")
    used = read_budgets(os.path.join(run_dir, "slice_budgets.sdc"))
    period = None
    with open(os.path.join(run_dir, "slice_budgets.sdc")) as sdc:
        for line in sdc:
            if PERIOD_LINE.match(line.strip()):
                period = line.strip()
                break
    lines = [f"# Generated by flow/slice_budgets.py from {flat_dir}", period]
    for (port, direction, side), budget in sorted(used.items()):
        value = proposals.get((port, direction, side), budget)
        lines.append(f"set_{direction}_delay {value:.4f} -clock [get_clocks {{clk}}] -{side} -add_delay "
                     f"[get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


# ============================================================================
# Check
# ============================================================================

def check(flat_dir, overrides, report):
    sessions, notes = all_figures(flat_dir)
    failures = []
    checked = 0
    for (mode, corner), (used, figures) in sorted(sessions.items()):
        budgets = read_budgets(overrides[mode]) if mode in overrides else used
        for (instance, port, direction, side), figure in sorted(figures.items()):
            key = (port, direction, side)
            if key not in budgets:
                raise CheckError(f"{mode}: {port} has no {side} {direction} budget")
            budget = budgets[key]
            checked += 1
            over = figure - budget if side == "max" else budget - figure
            if over > 0.05:
                failures.append((mode, corner, group_of(port), direction, side, over, figure, budget,
                                 instance, port))

    # One line for each port group, with its worst pin, and every pin in the report
    lines = [f"note: {note}" for note in notes]
    worst = {}
    for failure in failures:
        key = failure[:5]
        count, first = worst.get(key, (0, None))
        worst[key] = (count + 1, failure if first is None or failure[5] > first[5] else first)
    for (mode, corner, group, direction, side), (count, failure) in sorted(worst.items()):
        figure, budget, instance, port = failure[6:]
        relation = "over" if side == "max" else "under"
        pins = "1 pin" if count == 1 else f"{count} pins"
        lines.append(f"FAIL  {mode} {corner} {group} {direction} -{side}: {pins} {relation} the "
                     f"budget, worst {instance} {port} {figure:.1f} ps against {budget:.1f} ps")
    lines.append(f"checked {checked} figures, {len(failures)} outside the slice budgets")
    print("\n".join(lines))
    if report:
        with open(report, "w") as output:
            for mode, corner, _, direction, side, _, figure, budget, instance, port in sorted(failures):
                output.write(f"{mode}\t{corner}\t{instance}\t{port}\t{direction}\t-{side}\t"
                             f"{figure:.1f}\t{budget:.1f}\n")
    return not failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table_command = commands.add_parser("table")
    table_command.add_argument("--flat-dir", required=True)
    table_command.add_argument("--margin", type=float, required=True)
    table_command.add_argument("--output", required=True)
    table_command.add_argument("--proposal", metavar="DIR",
                               help="write the proposed budgets as DIR/slice_budgets_MODE.sdc")
    check_command = commands.add_parser("check")
    check_command.add_argument("--flat-dir", required=True)
    check_command.add_argument("--budgets", action="append", default=[], metavar="MODE=SDC")
    check_command.add_argument("--report", help="every pin outside its budget, one a line")
    arguments = parser.parse_args()

    try:
        if arguments.command == "table":
            text, proposals = table(arguments.flat_dir, arguments.margin,
                                    os.path.basename(arguments.output))
            with open(arguments.output, "w") as output:
                output.write(text)
            print(f"wrote {arguments.output}")
            if arguments.proposal:
                os.makedirs(arguments.proposal, exist_ok=True)
                for mode in MODES:
                    path = os.path.join(arguments.proposal, f"slice_budgets_{mode}.sdc")
                    with open(path, "w") as output:
                        output.write(proposal_sdc(arguments.flat_dir, mode, proposals[mode]))
                    print(f"wrote {path}")
            return 0
        overrides = {}
        for item in arguments.budgets:
            mode, _, path = item.partition("=")
            if mode not in MODES or not path:
                raise CheckError(f"--budgets {item}: expected func=FILE or shift=FILE")
            overrides[mode] = path
        passed = check(arguments.flat_dir, overrides, arguments.report)
        print(f"SLICE BUDGETS {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1
    except CheckError as error:
        print(f"FAIL  {error}")
        print("SLICE BUDGETS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
