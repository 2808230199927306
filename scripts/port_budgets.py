#!/usr/bin/env python3
# ============================================================================
# port_budgets.py  Slice port budgets against flat timing
# ============================================================================
"""Time that the top takes at each slice pin against the slice's own port delays."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


def slice_orientations(def_path):
    """Orientation of each slice instance from the top's DEF, as R0 or MY."""
    names = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
    text = read_text(def_path)
    found = {}
    for statement in text.split(";"):
        match = re.match(r"\s*-\s+(u_slice\d+)\s+qsf_slice\b", statement)
        if not match:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*\S+\s+\S+\s*\)\s*(\w+)", statement)
        if not place:
            raise InputError(f"{def_path}: {match.group(1)} is not placed")
        found[match.group(1)] = names.get(place.group(1), place.group(1))
    if not found:
        raise InputError(f"{def_path}: no slice instance")
    return found


def slice_budgets(sdc_path):
    """Clock periods, uncertainties and each port's delays from write_sdc."""
    clocks = {}
    ports = {}
    for line in read_text(sdc_path).splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            clocks.setdefault(match.group(1), {})["period"] = float(match.group(2))
            continue
        match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (.*)$", line)
        if match:
            for clock in re.findall(r"[\w\[\]]+", match.group(3).replace("get_clocks", "")):
                clocks.setdefault(clock, {})[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set_(input|output)_delay (-?[\d.]+) (.*)\[get_ports \{(.+?)\}\]\s*$", line)
        if not match:
            continue
        direction, value, options, names = match.groups()
        clock = re.search(r"-clock \[get_clocks \{(\S+?)\}\]", options)
        if not clock:
            raise InputError(f"{sdc_path}: port delay without a clock: {line}")
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        for name in names.split():
            entry = ports.setdefault(name, {"direction": direction, "clock": clock.group(1)})
            for side in sides:
                pick = max if side == "max" else min
                entry[side] = pick(entry.get(side, float(value)), float(value))
    if not ports:
        raise InputError(f"{sdc_path}: no port delay")
    return clocks, ports


def read_table(path):
    rows = read_text(path).splitlines()
    header = rows[0].split("\t")
    return [dict(zip(header, row.split("\t"))) for row in rows[1:] if row]


def read_summary(path):
    values = {}
    for line in read_text(path).splitlines():
        parts = line.split(None, 1)
        if len(parts) == 2:
            values[parts[0]] = parts[1].strip()
    return values


def number(text):
    return None if text in ("-", "", None) else float(text)


# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

def port_group(port):
    for prefix, group in (("req_", "req_*"), ("rsp_", "rsp_*"), ("snp_", "snp_*"), ("cmp_", "cmp_*"),
                          ("ring_", "ring"), ("scan_", "scan"), ("core_rst", "reset"),
                          ("slice_id", "slice_id")):
        if port.startswith(prefix):
            return group
    return port


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# ----------------------------------------------------------------------------
# Use of each budget
# ----------------------------------------------------------------------------
# The slice's timer counts a port delay from the clock arrival of a register
# at its mean: an input's from the late arrival on setup and the early one
# on hold, an output's from the early arrival on setup and the late one on
# hold, as a capturing clock. Here each copy's mean early and late arrivals
# stand in for that register. An input uses the time from there to its
# latest or earliest arrival at the pin. An output uses the time from the
# latest or earliest moment at which the top lets the pin switch to the
# capturing edge there, with the clock's uncertainty taken off as the slice
# takes it.

def port_uses(row, budget, clocks, arrival):
    clock = clocks[budget["clock"]]
    if row["direction"] == "input":
        late, early = number(row["arrival_max"]), number(row["arrival_min"])
        setup = None if late is None else late - arrival["late"]
        hold = None if early is None else early - arrival["early"]
    else:
        late, early = number(row["required_max"]), number(row["required_min"])
        setup = None if late is None else clock["period"] + arrival["early"] - clock.get("setup", 0.0) - late
        hold = None if early is None else arrival["late"] + clock.get("hold", 0.0) - early
    return setup, hold


def reduce_mode(mode, corners, reports, budgets_path, orientations):
    clocks, budgets = slice_budgets(budgets_path)
    rows = {}
    for corner in corners:
        name = f"{mode}_{corner.lower()}"
        means = {(entry["place"], entry["clock"]): {"early": float(entry["early"]), "late": float(entry["late"])}
                 for entry in read_table(reports / f"{name}_clocks.tsv")}
        for row in read_table(reports / f"{name}_ports.tsv"):
            budget = budgets.get(row["port"])
            if budget is None:
                continue
            if budget["direction"] != row["direction"]:
                raise InputError(f"{row['port']}: {row['direction']} in the netlist, "
                                 f"{budget['direction']} in the budgets")
            if (row["slice"], budget["clock"]) not in means:
                raise InputError(f"{name}: no {budget['clock']} arrival for {row['slice']}")
            orientation = orientations.get(row["slice"])
            if orientation is None:
                raise InputError(f"{row['slice']} is not in the top's DEF")
            setup, hold = port_uses(row, budget, clocks, means[(row["slice"], budget["clock"])])
            key = (port_group(row["port"]), row["direction"], budget["clock"],
                   budget.get("max"), budget.get("min"))
            entry = rows.setdefault(key, {"ports": set(), "untimed": set(), "setup": {}, "hold": {}})
            entry["ports"].add(base_name(row["port"]))
            where = (row["port"], row["slice"], corner)
            if setup is None and hold is None:
                entry["untimed"].add(base_name(row["port"]))
            if setup is not None:
                worst = entry["setup"].get(orientation)
                if worst is None or setup > worst[0]:
                    entry["setup"][orientation] = (setup, where)
            if hold is not None:
                least = entry["hold"].get(orientation)
                if least is None or hold < least[0]:
                    entry["hold"][orientation] = (hold, where)
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in body]
    lines += [rule, ""]
    return "\n".join(lines)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def where_text(found):
    port, slice_name, corner = found
    return f"{slice_name}/{port} {corner}"


def budget_tables(mode, rows):
    failures = []
    setup_body, hold_body = [], []
    for key in sorted(rows, key=lambda key: (key[0], key[1] != "input", key[2])):
        group, direction, clock, budget_max, budget_min = key
        entry = rows[key]
        label = f"{group} {'in' if direction == 'input' else 'out'}"
        if entry["untimed"] == entry["ports"] and not entry["setup"] and not entry["hold"]:
            setup_body.append([label, clock, ps(budget_max), "not timed", "not timed", "-", ""])
            hold_body.append([label, clock, ps(budget_min), "not timed", "not timed", "-", ""])
            continue
        uses = [entry["setup"].get(side) for side in ("R0", "MY")]
        worst = max((use for use in uses if use), default=None, key=lambda use: use[0])
        margin = None if worst is None or budget_max is None else budget_max - worst[0]
        setup_body.append([label, clock, ps(budget_max)] + [ps(use[0]) if use else "-" for use in uses]
                          + [ps(margin), where_text(worst[1]) if worst else ""])
        if margin is not None and margin < 0:
            failures.append(f"{mode} setup {label}: the top takes {worst[0]:.1f} ps of {budget_max:.1f} "
                            f"at {where_text(worst[1])}")
        uses = [entry["hold"].get(side) for side in ("R0", "MY")]
        least = min((use for use in uses if use), default=None, key=lambda use: use[0])
        margin = None if least is None or budget_min is None else least[0] - budget_min
        hold_body.append([label, clock, ps(budget_min)] + [ps(use[0]) if use else "-" for use in uses]
                         + [ps(margin), where_text(least[1]) if least else ""])
        if margin is not None and margin < 0:
            failures.append(f"{mode} hold {label}: the top leaves {least[0]:.1f} ps against {budget_min:.1f} "
                            f"at {where_text(least[1])}")
    header = ["ports", "clock", "budget", "worst R0", "worst MY", "margin", "worst pin"]
    text = table(f"Setup budgets, {mode} mode (ps)", header, setup_body)
    text += "\n" + table(f"Hold budgets, {mode} mode (ps)", header, hold_body)
    return text, failures


def results_table(reports, runs):
    body = []
    for mode, corner in runs:
        values = read_summary(reports / f"{mode}_{corner.lower()}.txt")
        body.append([mode, corner] + [values.get(key, "-").replace(" ps", "") for key in
                                      ("setup_wns", "setup_tns", "setup_fails", "hold_wns", "hold_tns",
                                       "hold_fails", "pulse_width_fails", "unannotated_drivers", "result")])
    header = ["mode", "corner", "setup WNS", "setup TNS", "fails", "hold WNS", "hold TNS", "fails",
              "pulse", "unannotated", "result"]
    return table("Flat timing (ps)", header, body)


def slack_of(values, key):
    text = values.get(key)
    return None if text in (None, "none") else float(text.replace(" ps", ""))


def inside_table(reports, runs, slices, slice_reports, slice_stage, signoff, slice_def):
    figures, same_layout = {}, None
    if signoff and Path(signoff).is_file():
        record = json.loads(read_text(signoff))
        figures = record.get("figures", {})
        recorded = record.get("inputs", {}).get(str(slice_def))
        if recorded and Path(slice_def).is_file():
            same_layout = hashlib.sha256(Path(slice_def).read_bytes()).hexdigest() == recorded
    body = []
    for mode, corner in runs:
        values = read_summary(reports / f"{mode}_{corner.lower()}.txt")
        row = [mode, corner]
        for side in ("setup", "hold"):
            within = [slack_of(values, f"{side}_{name}_within") for name in slices]
            into = [slack_of(values, f"{side}_{name}_into") for name in slices]
            row += [ps(min((value for value in within if value is not None), default=None)),
                    ps(min((value for value in into if value is not None), default=None))]
            own = None
            report = Path(slice_reports) / f"{slice_stage}_{mode}_{corner.lower()}.txt" if slice_reports else None
            if report and report.is_file():
                own = slack_of(read_summary(report), f"{side}_wns")
            row.append(ps(own))
            figure = figures.get(f"{side}_slack_{mode}_{corner}_ns")
            row.append(ps(None if figure is None else figure * 1000.0))
        body.append(row)
    header = ["mode", "corner", "setup within", "setup into", "own flow", "own sign-off",
              "hold within", "hold into", "own flow", "own sign-off"]
    note = {None: "the sign-off record names no slice DEF or is missing",
            True: "the sign-off record is of the same slice DEF",
            False: "the sign-off record is of another slice DEF"}[same_layout]
    return table(f"Slack at the slices' endpoints (ps); {note}", header, body)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="flat timing reports")
    parser.add_argument("--runs", nargs="+", required=True, help="MODE:CORNER of each flat run")
    parser.add_argument("--budgets", nargs="+", required=True, help="MODE=SDC written from the slice")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--slice-reports", help="the slice's own timing reports")
    parser.add_argument("--slice-stage", default="11_final", help="the stage those reports are of")
    parser.add_argument("--slice-signoff", help="the slice's sign-off report.json")
    parser.add_argument("--slice-def", help="the slice DEF that the sign-off record names")
    parser.add_argument("--out", type=Path, help="file for the tables")
    args = parser.parse_args()

    try:
        runs = [tuple(run.split(":")) for run in args.runs]
        budget_files = dict(item.split("=", 1) for item in args.budgets)
        orientations = slice_orientations(args.def_path)
        odd = {name: side for name, side in orientations.items() if side not in ("R0", "MY")}
        if odd:
            raise InputError(f"slices neither R0 nor MY: {odd}")
        slices = sorted(orientations, key=lambda name: int(name[7:]))
        text = results_table(args.reports, runs) + "\n"
        text += table("Slice orientations", ["slice", "orientation"],
                      [[name, orientations[name]] for name in slices]) + "\n"
        failures = []
        for mode in dict.fromkeys(mode for mode, _ in runs):
            if mode not in budget_files:
                raise InputError(f"no budgets for mode {mode}")
            corners = [corner for run_mode, corner in runs if run_mode == mode]
            rows = reduce_mode(mode, corners, args.reports, budget_files[mode], orientations)
            mode_text, mode_failures = budget_tables(mode, rows)
            text += mode_text + "\n"
            failures += mode_failures
        text += inside_table(args.reports, runs, slices, args.slice_reports, args.slice_stage, args.slice_signoff, args.slice_def)
    # An input that cannot be read ends with 2, apart from an overrun budget.
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        return 2

    text += "\n" + ("\n".join(f"over budget: {line}" for line in failures) if failures else "every budget holds")
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
