#!/usr/bin/env python3
import argparse
import math
import sys

STAGES = {"placement": "cts", "global_route": "global_route", "extraction": "eco"}
COLUMNS = ["endpoint", "check", "kind", "slack", "arrival", "required", "launch_clock", "capture_clock", "crpr",
           "hold_time"]
NUMBERS = COLUMNS[3:]
KINDS = ["scan", "data", "sram", "port", "other"]


class InputError(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    header = {}
    rows = {}
    ended = None
    columns_seen = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended is not None:
            raise InputError(f"{where}: text after the end line")
        if line.startswith("# "):
            words = line[2:].split()
            if len(words) != 2:
                raise InputError(f"{where}: cannot read '{line}'")
            if words[0] == "end":
                if not words[1].isdigit():
                    raise InputError(f"{where}: cannot read '{line}'")
                ended = int(words[1])
            elif words[0] in ("view", "mode", "role", "stage") and not columns_seen:
                header[words[0]] = words[1]
            else:
                raise InputError(f"{where}: cannot read '{line}'")
            continue
        fields = line.split("\t")
        if not columns_seen:
            if fields != COLUMNS:
                raise InputError(f"{where}: columns are not {' '.join(COLUMNS)}")
            columns_seen = True
            continue
        if len(fields) != len(COLUMNS):
            raise InputError(f"{where}: {len(fields)} fields where {len(COLUMNS)} belong")
        row = dict(zip(COLUMNS, fields))
        if row["kind"] not in KINDS:
            raise InputError(f"{where}: unknown endpoint kind '{row['kind']}'")
        for name in NUMBERS:
            if name == "launch_clock" and row[name] == "-":
                row[name] = None
                continue
            try:
                row[name] = float(row[name])
            except ValueError:
                raise InputError(f"{where}: {name} '{row[name]}' is not a number")
            if not math.isfinite(row[name]):
                raise InputError(f"{where}: {name} is not finite")
        key = (row["endpoint"], row["check"])
        if key in rows:
            raise InputError(f"{where}: {key[0]} ({key[1]}) is listed twice")
        rows[key] = row
    for name in ("view", "mode", "role", "stage"):
        if name not in header:
            raise InputError(f"{path}: no '# {name}' line")
    if header["view"] not in list(STAGES) + ["signoff"]:
        raise InputError(f"{path}: unknown view {header['view']}")
    if ended is None:
        raise InputError(f"{path}: no end line, so the file is cut short")
    if ended != len(rows):
        raise InputError(f"{path}: the end line counts {ended} endpoints, the file holds {len(rows)}")
    if not rows:
        raise InputError(f"{path}: no endpoints")
    return header, rows


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share / 100.0 * len(ordered)))
    return ordered[rank - 1]


def margin_of(errors, cover, short_tail, step):
    covered = percentile(errors, cover)
    largest = max(errors)
    chosen = largest if largest - covered <= short_tail else covered
    rule = "maximum" if chosen == largest else f"{cover:g}%"
    return math.ceil(round(chosen / step, 6)) * step, rule


def joined(estimate, signoff, label, below):
    keys = [key for key, row in signoff.items() if row["slack"] < below]
    missing = [key for key in signoff if key not in estimate]
    if len(missing) > 0.01 * len(signoff):
        raise InputError(f"{label}: {len(missing)} of {len(signoff)} sign-off endpoints are not in the estimate "
                         f"(first: {missing[0][0]})")
    if abs(len(estimate) - len(signoff)) > 0.1 * len(signoff):
        raise InputError(f"{label}: {len(estimate)} endpoints against {len(signoff)} in sign-off")
    keys = [key for key in keys if key in estimate]
    if not keys:
        raise InputError(f"{label}: no endpoint below {below} ns in sign-off")
    return keys


def parts(estimate, signoff):
    launch = None
    data = estimate["arrival"] - signoff["arrival"]
    if estimate["launch_clock"] is not None and signoff["launch_clock"] is not None:
        launch = estimate["launch_clock"] - signoff["launch_clock"]
        data -= launch
    return {
        "launch clock": launch,
        "data path": data,
        "capture clock": -(estimate["capture_clock"] - signoff["capture_clock"]),
        "common path": -(estimate["crpr"] - signoff["crpr"]),
        "hold time": -(estimate["hold_time"] - signoff["hold_time"]),
    }


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description="hold slack of the flow's estimates against sign-off, by endpoint")
    parser.add_argument("tables", nargs="+", help="TSV files of scripts/hold_estimate_error.tcl")
    parser.add_argument("--below", type=float, default=0.3, help="sign-off hold slack under which endpoints count (ns)")
    parser.add_argument("--cover", type=float, default=99.9, help="share of those endpoints that the margin covers (%%)")
    parser.add_argument("--short-tail", type=float, default=0.01,
                        help="the maximum is taken where it lies within this of the covering error (ns)")
    parser.add_argument("--step", type=float, default=0.005, help="margins are rounded up to this (ns)")
    parser.add_argument("--flow-role", default="slow", help="derate role that the flow's sessions read")
    parser.add_argument("--worst", type=int, default=5, help="endpoints listed with their parts for each stage")
    arguments = parser.parse_args()

    signoff = {}
    estimates = {}
    for path in arguments.tables:
        header, rows = read_table(path)
        if header["view"] == "signoff":
            if header["mode"] in signoff:
                raise InputError(f"{path}: a second sign-off table of mode {header['mode']}")
            signoff[header["mode"]] = (path, rows)
        else:
            key = (STAGES[header["view"]], header["mode"], header["role"])
            if key in estimates:
                raise InputError(f"{path}: a second table of {' '.join(key)}")
            estimates[key] = (path, rows)
    if not signoff:
        raise InputError("no sign-off table")
    stages = [stage for stage in STAGES.values() if (stage, "flow", arguments.flow_role) in estimates]
    if not stages:
        raise InputError(f"no table of the flow's own session (mode flow, {arguments.flow_role} derate)")

    print(f"Endpoints below {arguments.below} ns of sign-off hold slack at ff")
    for mode, (path, rows) in sorted(signoff.items()):
        count = sum(1 for row in rows.values() if row["slack"] < arguments.below)
        worst = min(row["slack"] for row in rows.values())
        print(f"  {mode}: {count} of {len(rows)}, worst {worst:+.3f} ns ({path})")

    # an endpoint timed in several modes counts with its worst sign-off slack
    worst = {}
    for mode, (path, rows) in sorted(signoff.items()):
        for key, row in rows.items():
            if key not in worst or row["slack"] < worst[key]["slack"]:
                worst[key] = row
    modes = sorted(signoff.items()) + ([("all", ("the sign-off tables", worst))] if len(signoff) > 1 else [])

    errors = {}
    print()
    print(f"Error = estimated slack - sign-off slack (ns), {arguments.flow_role} derate as the flow reads it")
    print(f"{'stage':<13}{'mode':<7}{'count':>7}{'p50':>8}{'p90':>8}{'p99':>8}{'p99.9':>8}{'max':>8}{'min':>8}")
    for stage in stages:
        path, rows = estimates[(stage, "flow", arguments.flow_role)]
        for mode, (signoff_path, signoff_rows) in modes:
            keys = joined(rows, signoff_rows, f"{path} against {signoff_path}", arguments.below)
            values = [rows[key]["slack"] - signoff_rows[key]["slack"] for key in keys]
            errors[stage] = values
            print(f"{stage:<13}{mode:<7}{len(values):>7}" +
                  "".join(f"{percentile(values, share):>+8.3f}" for share in (50, 90, 99, 99.9)) +
                  f"{max(values):>+8.3f}{min(values):>+8.3f}")

    print()
    print(f"By endpoint kind, worst mode: count, {arguments.cover:g}% and maximum (ns)")
    print(f"{'stage':<13}" + "".join(f"{kind:>22}" for kind in KINDS))
    for stage in stages:
        path, rows = estimates[(stage, "flow", arguments.flow_role)]
        keys = joined(rows, worst, path, arguments.below)
        cells = []
        for kind in KINDS:
            values = [rows[key]["slack"] - worst[key]["slack"] for key in keys if worst[key]["kind"] == kind]
            cells.append(f"{len(values):>6} {percentile(values, arguments.cover):+.3f} {max(values):+.3f}"
                         if values else f"{'-':>22}")
        print(f"{stage:<13}" + "".join(f"{cell:>22}" for cell in cells))

    other_roles = sorted({role for (stage, mode, role) in estimates if role != arguments.flow_role})
    if other_roles or any(mode != "flow" for (stage, mode, role) in estimates):
        print()
        print("Parts of the error, mean over all endpoints and over the 1% with the largest error (ns)")
        print("  derate: the flow's derate role against the sign-off role's, on the flow's own constraints")
        print("  constraints: scan_en free against the sign-off mode's constraints")
        print("  wires: what is left, split into its timing parts")
        for stage in stages:
            path, rows = estimates[(stage, "flow", arguments.flow_role)]
            for mode, (signoff_path, signoff_rows) in sorted(signoff.items()):
                same_role = estimates.get((stage, "flow", "fast"))
                same_mode = estimates.get((stage, mode, "fast"))
                if same_role is None or same_mode is None:
                    continue
                keys = joined(rows, signoff_rows, path, arguments.below)
                keys = [key for key in keys if key in same_role[1] and key in same_mode[1]]
                keys.sort(key=lambda key: rows[key]["slack"] - signoff_rows[key]["slack"], reverse=True)
                top = keys[:max(1, len(keys) // 100)]
                print(f"  {stage} against {mode}")
                for label, group in (("all", keys), ("top 1%", top)):
                    total = [rows[key]["slack"] - signoff_rows[key]["slack"] for key in group]
                    derate = [rows[key]["slack"] - same_role[1][key]["slack"] for key in group]
                    constraints = [same_role[1][key]["slack"] - same_mode[1][key]["slack"] for key in group]
                    split = [parts(same_mode[1][key], signoff_rows[key]) for key in group]
                    wires = [same_mode[1][key]["slack"] - signoff_rows[key]["slack"] for key in group]
                    print(f"    {label:<7} total {mean(total):+.3f}  derate {mean(derate):+.3f}  "
                          f"constraints {mean(constraints):+.3f}  wires {mean(wires):+.3f} = " +
                          "  ".join(f"{name} {mean([item[name] for item in split]):+.3f}" for name in split[0]))
                wires = [same_mode[1][key]["slack"] - signoff_rows[key]["slack"] for key in keys]
                print(f"    with the sign-off role's derate: {arguments.cover:g}% {percentile(wires, arguments.cover):+.3f}"
                      f"  max {max(wires):+.3f}")

    if arguments.worst > 0:
        print()
        print("Largest errors against func, with their parts (ns)")
        mode = "func" if "func" in signoff else sorted(signoff)[0]
        signoff_rows = signoff[mode][1]
        for stage in stages:
            path, rows = estimates[(stage, "flow", arguments.flow_role)]
            keys = joined(rows, signoff_rows, path, arguments.below)
            keys.sort(key=lambda key: rows[key]["slack"] - signoff_rows[key]["slack"], reverse=True)
            print(f"  {stage}")
            for key in keys[:arguments.worst]:
                split = parts(rows[key], signoff_rows[key])
                print(f"    {key[0]} ({key[1]}) sign-off {signoff_rows[key]['slack']:+.3f} estimate "
                      f"{rows[key]['slack']:+.3f} error {rows[key]['slack'] - signoff_rows[key]['slack']:+.3f}: " +
                      "  ".join(f"{name} {'-' if value is None else format(value, '+.3f')}"
                                for name, value in split.items()))

    print()
    print(f"Margins: the error that covers {arguments.cover:g}% of the endpoints, or the maximum where it lies within "
          f"{arguments.short_tail} ns of that, rounded up to {arguments.step} ns")
    for stage in stages:
        margin, rule = margin_of(errors[stage], arguments.cover, arguments.short_tail, arguments.step)
        note = "  (the estimate is pessimistic there)" if margin <= 0 else ""
        print(f"  {stage:<13} {margin:.3f} ns ({rule}){note}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"hold_estimate_error: {error}", file=sys.stderr)
        sys.exit(1)
